#!/usr/bin/env python3
"""Density and routing by region of a placed or globally routed layout.

The regions follow the layout's own landmarks, so that both outlines are
cut the same way:

  west         core west edge to the first sorter column (track gate and
               sum, jet capture, APB)
  sorter       the five sorter columns
  lanes        from the last sorter column to the SRAM band's halo, up to
               the top of the lane bands
  north        the same columns above the lane bands
  above_band   the rows above the SRAM band and its halo
  band         the SRAM band with its halo and channel (no rows)

For each region it gives the placement density (cell area over row area,
cells counted where their centre lies), the global router's overflow from
its congestion reports (gcells and tracks over capacity, by centre), and
the routing demand of the route guides over the nominal tracks of M2 to M7
(one track for every guide box that covers a gcell on a layer; supply
straps and macro blockages are not taken off the capacity, so the figure is
a comparison between regions and outlines, not the router's usage).

Every input named must be read in full: an unreadable line or a missing
section stops the report with an error.
"""

import argparse
import csv
import re
import sys

PITCHES = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
REGIONS = ["west", "sorter", "lanes", "north", "above_band", "band"]


def fail(message):
    sys.exit(f"region_report: {message}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


def read_def(path):
    units = None
    rows = []
    components = []
    in_components = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                    continue
            if line.startswith("ROW "):
                match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
                if not match:
                    fail(f"unread row line: {line.strip()}")
                x, y, count, _, step, _ = (int(value) for value in match.groups())
                rows.append((x, y, x + count * step))
                continue
            if line.startswith("COMPONENTS "):
                in_components = True
                continue
            if in_components:
                if line.startswith("END COMPONENTS"):
                    in_components = False
                    continue
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    statement = pending.strip()
                    pending = ""
                    match = re.match(r"- (\S+) (\S+)(.*);$", statement)
                    if not match:
                        fail(f"unread component: {statement[:120]}")
                    name, master, rest = match.groups()
                    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
                    if place:
                        components.append((name, master, int(place.group(2)), int(place.group(3)), place.group(4)))
                    elif "+ UNPLACED" not in rest:
                        fail(f"component without a place: {statement[:120]}")
    if units is None or not rows or not components:
        fail(f"{path}: units, rows or components missing")
    return units, rows, components


def read_slices(path):
    sites = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4:
                fail(f"unread slice line: {line.strip()}")
            sites.append((words[0], float(words[1]), float(words[2])))
    if not sites:
        fail(f"{path}: no slice sites")
    return sites


def read_guides(path):
    boxes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5:
                boxes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
            elif len(words) == 1 and words[0] in "()":
                continue
            elif len(words) == 1:
                continue
            elif words:
                fail(f"unread guide line: {line.strip()}")
    if not boxes:
        fail(f"{path}: no guides")
    return boxes


def read_congestion(path):
    markers = []
    usage = None
    with open(path) as handle:
        for line in handle:
            match = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
            if match:
                usage = int(match.group(3))
                continue
            match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if match:
                if usage is None:
                    fail(f"{path}: a marker without its usage")
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                markers.append(((x0 + x1) / 2, (y0 + y1) / 2, usage))
                usage = None
            elif line.strip() and not line.startswith(("violation type", "\tsrcs", "\tcomment")):
                fail(f"{path}: unread line: {line.strip()[:100]}")
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slices", required=True)
    parser.add_argument("--guide")
    parser.add_argument("--congestion", action="append", default=[])
    parser.add_argument("--halo-x", type=float, default=2.7)
    parser.add_argument("--halo-y", type=float, default=2.16)
    parser.add_argument("--label", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    units, rows, components = read_def(args.def_file)
    row_height = None
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), None]

    cells = []
    srams = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            fail(f"no size for {master}")
        width, height = sizes[master]
        if master.startswith("fakeram"):
            srams.append((x / units, y / units, x / units + width, y / units + height))
            continue
        if master.startswith(("FILL", "DECAP")):
            continue
        if row_height is None and master.startswith("TAPCELL"):
            row_height = height
        cells.append((x / units + width / 2, y / units + height / 2, width * height))
    if len(srams) != 6:
        fail(f"{len(srams)} SRAMs in the DEF, not 6")
    if row_height is None:
        row_height = 0.27
    core[3] = max(r[1] for r in rows) / units + row_height
    core = [core[0] / units, core[1] / units, core[2] / units, core[3]]

    band_west = min(box[0] for box in srams) - args.halo_x
    band_top = max(box[3] for box in srams) + args.halo_y

    sites = read_slices(args.slices)
    sorter = [x for name, x, y in sites if re.search(r"stage[1-5]_key_q", name)]
    lanes = [(x, y) for name, x, y in sites if "u_lane" in name]
    if not sorter or not lanes:
        fail("the slices list no sorter or no lane registers")
    sorter_west = min(sorter) - 1.0
    sorter_east = max(sorter) + 2.0
    lane_top = max(y for x, y in lanes) + 3 * row_height

    def region_of(x, y):
        if x >= band_west:
            return "band" if y < band_top else "above_band"
        if x < sorter_west:
            return "west"
        if x < sorter_east:
            return "sorter"
        return "lanes" if y < lane_top else "north"

    # region boxes for row and routing areas: (x0, y0, x1, y1) pieces
    x0, y0, x1, y1 = core
    boxes = {
        "west": [(x0, y0, sorter_west, y1)],
        "sorter": [(sorter_west, y0, sorter_east, y1)],
        "lanes": [(sorter_east, y0, band_west, lane_top)],
        "north": [(sorter_east, lane_top, band_west, y1)],
        "above_band": [(band_west, band_top, x1, y1)],
        "band": [(band_west, y0, x1, band_top)],
    }

    def area(region):
        return sum(max(0.0, b[2] - b[0]) * max(0.0, b[3] - b[1]) for b in boxes[region])

    row_area = dict.fromkeys(REGIONS, 0.0)
    for rx0, ry, rx1 in rows:
        rx0, ry, rx1 = rx0 / units, ry / units, rx1 / units
        cy = ry + row_height / 2
        for region in REGIONS:
            for bx0, by0, bx1, by1 in boxes[region]:
                if by0 <= cy < by1:
                    overlap = min(rx1, bx1) - max(rx0, bx0)
                    if overlap > 0:
                        row_area[region] += overlap * row_height
    cell_area = dict.fromkeys(REGIONS, 0.0)
    cell_count = dict.fromkeys(REGIONS, 0)
    for cx, cy, cell in cells:
        region = region_of(cx, cy)
        cell_area[region] += cell
        cell_count[region] += 1

    overflow_cells = dict.fromkeys(REGIONS, 0)
    overflow_tracks = dict.fromkeys(REGIONS, 0)
    for path in args.congestion:
        for mx, my, usage in read_congestion(path):
            region = region_of(mx, my)
            overflow_cells[region] += 1
            overflow_tracks[region] += usage

    demand = dict.fromkeys(REGIONS, 0.0)
    capacity = dict.fromkeys(REGIONS, 0.0)
    if args.guide:
        guides = read_guides(args.guide)
        gcell = min(min(g[2] - g[0], g[3] - g[1]) for g in guides) / units
        for gx0, gy0, gx1, gy1, layer in guides:
            if layer not in PITCHES:
                continue
            gx0, gy0, gx1, gy1 = gx0 / units, gy0 / units, gx1 / units, gy1 / units
            nx = max(1, round((gx1 - gx0) / gcell))
            ny = max(1, round((gy1 - gy0) / gcell))
            for ix in range(nx):
                for iy in range(ny):
                    region = region_of(gx0 + (ix + 0.5) * gcell, gy0 + (iy + 0.5) * gcell)
                    demand[region] += 1
        for region in REGIONS:
            tracks = sum(gcell / pitch for pitch in PITCHES.values())
            capacity[region] = area(region) / (gcell * gcell) * tracks

    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["layout", "region", "x0_um", "y0_um", "x1_um", "y1_um", "row_area_um2", "cells",
                         "cell_area_um2", "density_pct", "overflow_gcells", "overflow_tracks",
                         "guide_demand_pct"])
        for region in REGIONS:
            bx0, by0, bx1, by1 = boxes[region][0]
            density = 100.0 * cell_area[region] / row_area[region] if row_area[region] else 0.0
            usage = 100.0 * demand[region] / capacity[region] if capacity[region] else ""
            writer.writerow([args.label, region, f"{bx0:.2f}", f"{by0:.2f}", f"{bx1:.2f}", f"{by1:.2f}",
                             f"{row_area[region]:.0f}", cell_count[region], f"{cell_area[region]:.0f}",
                             f"{density:.1f}", overflow_cells[region], overflow_tracks[region],
                             f"{usage:.1f}" if usage != "" else ""])
    with open(args.out) as out:
        sys.stdout.write(out.read())


if __name__ == "__main__":
    main()
