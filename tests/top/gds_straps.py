# The macro's supply pins in the LEF against the M9 straps of its GDS: each
# net's straps, traced from its label through M8 and V8, must be exactly the
# rectangles of its LEF pin, and the GDS must hold nothing else on M9.

import os
import re
import sys
import klayout.db as db

lef_file = os.environ["TOP_LEF"]
gds_file = os.environ["TOP_GDS"]

# GDS layers of the platform's map (KLayout/asap7.lyt)
M8, V8, M9, M9_LABEL = (80, 0), (85, 0), (90, 0), (90, 2)

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
if top.name != "kecapi_trg":
    sys.exit(f"FAIL gds: top cell is {top.name}")

# LEF pins
lef_straps = {}
with open(lef_file) as lef:
    text = lef.read()
for net in ("VDD", "VSS"):
    pin = re.search(rf"^\s*PIN {net}\n(.*?)^\s*END {net}\n", text, re.M | re.S)
    if pin is None:
        sys.exit(f"FAIL gds: no pin {net} in {lef_file}")
    region = db.Region()
    layer = None
    for line in pin.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "M9":
            x1, y1, x2, y2 = (round(float(value) / layout.dbu) for value in words[1:5])
            region.insert(db.Box(x1, y1, x2, y2))
    lef_straps[net] = region.merged()
    if lef_straps[net].is_empty():
        sys.exit(f"FAIL gds: pin {net} has no M9 shape in the LEF")

# GDS nets on M8 and M9
extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
m8 = extractor.make_layer(layout.find_layer(*M8), "m8")
v8 = extractor.make_layer(layout.find_layer(*V8), "v8")
m9 = extractor.make_layer(layout.find_layer(*M9), "m9")
labels = extractor.make_text_layer(layout.find_layer(*M9_LABEL), "m9_label")
for layer in (m8, v8, m9):
    extractor.connect(layer)
extractor.connect(m8, v8)
extractor.connect(v8, m9)
extractor.connect(m9, labels)
extractor.extract_netlist()
circuit = extractor.netlist().circuit_by_name(top.name)

failures = 0
gds_supply = db.Region()
for net in ("VDD", "VSS"):
    found = circuit.net_by_name(net)
    if found is None:
        print(f"FAIL gds: no net {net} on M9")
        failures += 1
        continue
    straps = extractor.shapes_of_net(found, m9, True).merged()
    gds_supply += straps
    differ = straps ^ lef_straps[net]
    print(f"gds: {net} {straps.count()} M9 straps in the GDS, {lef_straps[net].count()} in the LEF, "
          f"{differ.area() * layout.dbu ** 2:.3f} um2 differ")
    if not differ.is_empty():
        failures += 1
        print(f"FAIL gds: {net} straps differ between LEF and GDS")

other = db.Region(top.begin_shapes_rec(layout.find_layer(*M9))).merged() - gds_supply
print(f"gds: {other.count()} other M9 shapes")
if not other.is_empty():
    failures += 1
    print("FAIL gds: M9 shapes outside the supply straps")

sys.exit(1 if failures else 0)
