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
"""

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


def main():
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


main()
