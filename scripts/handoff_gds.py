#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py : hand-off GDS outline and pin labels against the DEF
# ============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--reference", required=True, help="pins and outline of the routed DEF")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Layer numbers of the kit's map: drawing, pin shapes and labels
LAYERS = {"M5": 50, "M7": 70, "M9": 90}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2

die = None
pins = {}
with open(args.reference) as file:
    for line in file:
        words = line.split()
        if words[0] == "die":
            die = [float(value) for value in words[1:5]]
        elif words[0] == "pin":
            pins[words[1]] = (words[3], [float(value) for value in words[4:8]])

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
unit = layout.dbu
faults = []

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
box = top.bbox()
outline = [box.left * unit, box.bottom * unit, box.right * unit, box.top * unit]
if any(abs(have - want) > unit for have, want in zip(outline, die)):
    faults.append(f"GDS outline {outline} differs from the layout's {die}")

# ----------------------------------------------------------------------------
# Pin shapes and labels
# ----------------------------------------------------------------------------
labels = {}
shapes = {}
for layer, number in LAYERS.items():
    label_index = layout.find_layer(number, LABEL_DATATYPE)
    pin_index = layout.find_layer(number, PIN_DATATYPE)
    if label_index is not None:
        for shape in top.shapes(label_index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((layer, shape.text_pos.x * unit,
                                                                 shape.text_pos.y * unit))
    if pin_index is not None:
        shapes[layer] = db.Region(top.shapes(pin_index))

for name, (layer, (llx, lly, urx, ury)) in pins.items():
    found = [place for place in labels.get(name, []) if place[0] == layer]
    if not found:
        faults.append(f"pin {name} has no label on {layer} in the GDS")
        continue
    _, x, y = found[0]
    if not (llx - unit <= x <= urx + unit and lly - unit <= y <= ury + unit):
        faults.append(f"pin {name} is labelled at ({x:.3f}, {y:.3f}), outside its shape in the layout")
    pin_box = db.Box(round(llx / unit), round(lly / unit), round(urx / unit), round(ury / unit))
    if layer not in shapes or (shapes[layer] & db.Region(pin_box)).area() != pin_box.area():
        faults.append(f"pin {name} has no pin shape on {layer} in the GDS")

for supply in ("VDD", "VSS"):
    if not any(place[0] == "M9" for place in labels.get(supply, [])):
        faults.append(f"supply {supply} has no label on M9 in the GDS")

with open(args.out, "w") as out:
    out.write("gds outline %.3f x %.3f um\n" % (outline[2] - outline[0], outline[3] - outline[1]))
    out.write("gds pins %d labelled\n" % sum(1 for name in pins if name in labels))
    for fault in faults:
        out.write(f"gds fault {fault}\n")
    out.write(f"gds faults {len(faults)}\n")
for fault in faults[:20]:
    print(f"FAULT {fault}")
print(f"handoff gds: {len(faults)} faults" if faults else "handoff gds: pass")
sys.exit(1 if faults else 0)
