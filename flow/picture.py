# Layout picture of the routed block for the README and the run records:
# the cell area, the SRAMs, one routing layer, the scripted slice registers
# and, where PICTURE_SPARES is 1, the spare cells, those in use in green

import os
import re
import klayout.db as db
import klayout.lay as lay

gds = os.environ["PICTURE_GDS"]
def_file = os.environ["PICTURE_DEF"]
macro_lef = os.environ["PICTURE_MACRO_LEF"]
slices = os.environ["PICTURE_SLICES"]
wire_layer = int(os.environ.get("PICTURE_WIRE_LAYER", "70"))
out = os.environ["PICTURE_OUT"]
width = int(os.environ.get("PICTURE_WIDTH", "480"))
mark_spares = os.environ.get("PICTURE_SPARES", "0") == "1"

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
boundary = layout.find_layer(100, 0)

cell_area = layout.layer(1000, 0)
slice_area = layout.layer(1001, 0)
macro_area = layout.layer(1002, 0)
spare_area = layout.layer(1003, 0)
used_area = layout.layer(1004, 0)

# Slice registers are found by the lower-left corner of their outline.
sites = set()
with open(slices) as listing:
    for line in listing:
        fields = line.split()
        sites.add((round(float(fields[1]) / layout.dbu), round(float(fields[2]) / layout.dbu)))

# Spare cells are found by their origin in the DEF (the GDS has no names),
# and a spare is in use where a net of the DEF holds its output pin.
spare_sites = {}
used_spares = set()
if mark_spares:
    with open(def_file) as placed:
        text = placed.read()
    for found in re.finditer(r"^\s*- (spare_\S+) \S+ \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text, re.M):
        site = (round(int(found.group(2)) / 1000 / layout.dbu), round(int(found.group(3)) / 1000 / layout.dbu))
        spare_sites[site] = found.group(1)
    if not spare_sites:
        raise SystemExit("no spare cell in " + def_file)
    nets = text[text.find("\nNETS "):]
    used_spares = set(re.findall(r"\( (spare_\d+_(?!tie)\w+) (?:Y|QN) \)", nets))

# Fill, decap and tap cells fill every row, so they are left out of the cell area.
spare = re.compile(r"^(FILLER|DECAP|TAPCELL)")
for inst in top.each_inst():
    if spare.match(inst.cell.name):
        continue
    outline = inst.cell.bbox_per_layer(boundary).transformed(inst.cplx_trans)
    if outline.empty():
        continue
    if (outline.left, outline.bottom) in sites:
        top.shapes(slice_area).insert(outline)
    elif (outline.left, outline.bottom) in spare_sites:
        used = spare_sites[(outline.left, outline.bottom)] in used_spares
        top.shapes(used_area if used else spare_area).insert(outline.enlarged(0.6 / layout.dbu))
    else:
        top.shapes(cell_area).insert(outline)

# The SRAMs are empty cells in the GDS, so their outlines come from the DEF.
for inst in list(top.each_inst()):
    if inst.cell.name.startswith("fakeram"):
        inst.delete()
with open(macro_lef) as lef:
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
macro_width, macro_height = float(size.group(1)), float(size.group(2))
with open(def_file) as placed:
    for line in placed:
        found = re.match(r"\s*- \S+ fakeram\S* \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", line)
        if found:
            x, y = int(found.group(1)) / 1000, int(found.group(2)) / 1000
            top.shapes(macro_area).insert(db.DBox(x, y, x + macro_width, y + macro_height))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()

def show(layer, fill, frame, pattern, line_width=1):
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/0@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    props.width = line_width
    view.insert_layer(view.end_layers(), props)

view.clear_layers()
show(235, 0xffffff, 0x000000, 1)
show(1000, 0xbcbcbc, 0xbcbcbc, 0)
show(1002, 0xe8e8f0, 0x303030, 0, 2)
show(wire_layer, 0x2a5bbf, 0x2a5bbf, 0)
show(1001, 0xe09a00, 0xe09a00, 0)
show(1003, 0xd0106a, 0xd0106a, 0)
show(1004, 0x10a040, 0x10a040, 0)
view.zoom_fit()
height = int(width * top.dbbox().height() / top.dbbox().width())
view.save_image(out, width, height)
