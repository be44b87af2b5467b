#!/usr/bin/env python3
"""Sources and defines of the top-level testbench, from design.json.

Prints one simulator argument per line: the RTL files of design.json, the
simulation models of the kit's clock gate and of the SRAM (tests/models),
the bench's own files, and one +define+NAME=VALUE for each of the bench's
defines. Nothing under tb/ lists RTL files, so an added RTL file needs an
edit of design.json alone.

  python3 scripts/bench_sources.py [--exclude FILE]...
  python3 scripts/bench_sources.py --defines     (the defines alone, quoted
                                                  for a shell command line,
                                                  as in a make recipe)
"""
import argparse
import glob
import json
import os
import shlex
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--exclude", action="append", default=[], help="leave this file out")
parser.add_argument("--defines", action="store_true", help="print the defines alone")
args = parser.parse_args()

with open(os.path.join(root, "design.json")) as handle:
    design = json.load(handle)
bench = design["bench"]
models = sorted(os.path.relpath(path, root) for path in glob.glob(os.path.join(root, "tests/models/*.sv")))
if not models:
    sys.exit("bench_sources: no simulation models in tests/models")

sources = design["files"] + models + bench["files"]
for name in args.exclude:
    if name not in sources:
        sys.exit(f"bench_sources: {name} is not a source of the bench")
for path in sources:
    if not os.path.isfile(os.path.join(root, path)):
        sys.exit(f"bench_sources: {path} is missing")

defines = dict(design.get("defines") or {})
defines.update(bench.get("defines") or {})
for path in sources:
    if path not in args.exclude and not args.defines:
        print(path)
for name, value in defines.items():
    argument = f"+define+{name}" if value is None else f"+define+{name}={value}"
    print(shlex.quote(argument) if args.defines else argument)
