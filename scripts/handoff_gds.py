import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description="Reads the hand-off GDS back and compares it with the abstract.")
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()

# sky130 metal layers, with the pin datatype 16, labels on 5 and drawing on 20
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

failures = []

# outline and pins of the abstract
with open(args.lef) as channel:
    lef = channel.read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M)
if not size:
    sys.exit(f"GDS READBACK FAIL {args.gds}: no SIZE in {args.lef}")
width, height = float(size.group(1)), float(size.group(2))
pins = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", lef, re.M | re.S):
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            pins.setdefault(name, []).append((layer, tuple(float(value) for value in words[1:5])))
if not pins:
    sys.exit(f"GDS READBACK FAIL {args.gds}: no pins in {args.lef}")

layout = kdb.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    sys.exit(f"GDS READBACK FAIL {args.gds}: top cells {tops}, expected {args.top} alone")
top = layout.top_cell()

box = top.dbbox()
if (abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or abs(box.right - width) > 1e-6
        or abs(box.top - height) > 1e-6):
    failures.append(f"extent {box} differs from the abstract's {width} by {height}")

empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
if empty:
    failures.append(f"{len(empty)} empty cells, such as {', '.join(empty[:5])}")

# Every pin of the abstract needs its shape on the pin datatype, drawn metal under it and its name
# as a label, or the top's wires end short of it.
def covered(rectangle, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return False
    shapes = kdb.Region()
    for shape in top.shapes(index).each_touching(rectangle):
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            shapes.insert(shape.polygon)
    return (kdb.Region(rectangle) - shapes).is_empty()

labels = {}
for layer, number in METALS.items():
    index = layout.find_layer(number, 5)
    if index is not None:
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            labels.setdefault(layer, []).append((shape.text_string, shape.text_pos))

unit = 1 / layout.dbu
checked = 0
for name, shapes in sorted(pins.items()):
    for layer, (x1, y1, x2, y2) in shapes:
        if layer not in METALS:
            failures.append(f"pin {name} on {layer}, which has no GDS layer here")
            continue
        rectangle = kdb.Box(round(x1 * unit), round(y1 * unit), round(x2 * unit), round(y2 * unit))
        if not covered(rectangle, METALS[layer], 16):
            failures.append(f"pin {name}: no pin shape on {layer} at {rectangle}")
        if not covered(rectangle, METALS[layer], 20):
            failures.append(f"pin {name}: no drawn metal under its shape on {layer}")
        if not any(text == name and rectangle.contains(position) for text, position in labels.get(layer, [])):
            failures.append(f"pin {name}: no label on {layer} inside its shape")
        checked += 1

macros = {}
for instance in top.each_inst():
    if instance.cell.name.startswith("sky130_sram_"):
        macros[instance.cell.name] = macros.get(instance.cell.name, 0) + 1

for failure in failures[:20]:
    print(f"error {failure}")
summary = (f"{args.gds}: top {args.top}, {width} by {height} um, {checked} pin shapes of {len(pins)} pins "
           f"with labels and drawn metal, SRAMs {sum(macros.values())}, {layout.cells()} cells")
if failures:
    print(f"GDS READBACK FAIL {summary}, {len(failures)} faults")
    sys.exit(1)
print(f"GDS READBACK PASS {summary}")
