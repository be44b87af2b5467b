"""Which of the die's 10 um DRC windows the sign-off runs have checked.

Each run's drc/ folder holds the GDS of every window that its deck checked.
A window is placed on the die's grid of windows about 10 um on a side (12
x 16 for release 2.0's die, 12 x 15 for the compact derivative's, one
window for each started 10 um) by the median centre of the layers whose
extent is window-sized. The grid is inferred from the die and the window
files (each run's windows fall in distinct cells of it), not read from the
sign-off command. The map prints each window's count of
runs, north at the top, and the script fails if a folder has no window.

  $PYTHON_EXE scripts/drc_windows.py DIE_WIDTH DIE_HEIGHT RUN_FOLDER...
  $PYTHON_EXE scripts/drc_windows.py --spares SPARES.csv DIE_WIDTH ...

With --spares, the spare table of scripts/spares_table.tcl is read too and
the windows that hold a used spare's origin are listed, checked or not; a
table without a used spare fails.
"""

import csv

import glob
import math
import re
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0


def window_cell(path, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    centres_x, centres_y = [], []
    for layer in layout.layer_indexes():
        box = top.dbbox_per_layer(layer)
        if box.empty():
            continue
        if 3 <= box.width() <= 12:
            centres_x.append((box.left + box.right) / 2)
        if 3 <= box.height() <= 12:
            centres_y.append((box.bottom + box.top) / 2)
    if not centres_x or not centres_y:
        raise SystemExit(f"FAIL {path}: no window-sized layer")
    return (int(statistics.median(centres_x) // pitch_x), int(statistics.median(centres_y) // pitch_y))


def used_spares(path):
    with open(path) as table:
        rows = [row for row in csv.DictReader(line for line in table if not line.startswith("#"))]
    used = [row for row in rows if row["state"] == "used"]
    if not used:
        raise SystemExit(f"FAIL {path}: no used spare")
    return used


def main():
    spares = None
    if sys.argv[1] == "--spares":
        spares = used_spares(sys.argv[2])
        del sys.argv[1:3]
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    pitch_x, pitch_y = width / columns, height / rows
    counts = {}
    for folder in sys.argv[3:]:
        files = sorted(glob.glob(f"{folder}/drc/window*.gds"), key=lambda name: int(re.findall(r"window(\d+)\.gds", name)[0]))
        if not files:
            raise SystemExit(f"FAIL {folder}: no window GDS")
        cells = {window_cell(name, pitch_x, pitch_y) for name in files}
        print(f"{folder}: {len(files)} windows, {len(cells)} distinct")
        for cell in cells:
            counts[cell] = counts.get(cell, 0) + 1
    print(f"checked {len(counts)} of {columns * rows} windows in {len(sys.argv) - 3} runs")
    print("row " + " ".join(f"{column:>2}" for column in range(columns)))
    for row in reversed(range(rows)):
        print(f"{row:>3} " + " ".join(f"{counts.get((column, row), 0):>2}" for column in range(columns)))
    missing = [cell for cell in ((c, r) for r in range(rows) for c in range(columns)) if cell not in counts]
    print("never checked (column, row): " + " ".join(f"({c},{r})" for c, r in missing))
    if spares is not None:
        windows = {}
        for row in spares:
            cell = (int(float(row["x_um"]) // pitch_x), int(float(row["y_um"]) // pitch_y))
            windows.setdefault(cell, []).append(row["name"])
        checked = sorted(cell for cell in windows if cell in counts)
        unchecked = sorted(cell for cell in windows if cell not in counts)
        print(f"used spares: {len(spares)} in {len(windows)} windows, {len(checked)} checked")
        for label, cells in (("checked", checked), ("never checked", unchecked)):
            print(f"  {label}: " + " ".join(f"({c},{r}) {len(windows[(c, r)])}" for c, r in cells))


main()
