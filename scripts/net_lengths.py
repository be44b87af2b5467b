#!/usr/bin/env python3
"""Routed length of chosen nets of a DEF, by layer, in um."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--net", action="append", required=True, help="regular expression, matched whole")
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
if not nets_section:
    sys.exit("FAIL net lengths: no NETS section in " + args.def_file)
patterns = [re.compile(pattern) for pattern in args.net]

point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
found = 0
print("net,pins,layers,length_um")
for entry in nets_section.group(1).split(";"):
    head = re.match(r"\s*- (\S+)", entry)
    if not head:
        continue
    name = head.group(1)
    if not any(pattern.fullmatch(name.replace("\\", "")) for pattern in patterns):
        continue
    found += 1
    pins = len(re.findall(r"\( \S+ \S+ \)", entry.split("+")[0]))
    lengths = {}
    # ROUTED and NEW start each wire path: a layer, then points, where * repeats
    # the coordinate of the point before
    for path in re.finditer(r"(?:ROUTED|NEW) (\S+)((?: (?:\( [^)]*\)|\S+))*)", entry):
        layer = path.group(1)
        last = None
        for x, y in point.findall(path.group(2)):
            if last is not None:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                lengths[layer] = lengths.get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
            else:
                x, y = int(x), int(y)
            last = (x, y)
    total = sum(lengths.values()) / units
    layers = " ".join(f"{layer}:{value / units:.1f}" for layer, value in sorted(lengths.items()) if value)
    print(f"{name},{pins},{layers},{total:.1f}")
if found == 0:
    sys.exit("FAIL net lengths: no net matched")
