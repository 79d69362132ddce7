import argparse
import re
import sys

import klayout.db as kdb

METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
ABOVE_M7 = {"V7": 75, "M8": 80, "V8": 85, "M9": 90, "V9": 95}

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
parser.add_argument("--write", help="write a copy without the layers that the kit does not define")
parser.add_argument("--lef", help="the abstract whose size and pins the GDS must match")
parser.add_argument("--top", default="hdrp")
args = parser.parse_args()


def fail(message):
    print(f"FAIL gds: {message}")
    sys.exit(1)


with open(args.layers) as file:
    kit_layers = {(int(layer), int(datatype)) for layer, datatype in re.findall(r"<source>(\d+)/(\d+)@", file.read())}
layout = kdb.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
present = {(layout.get_info(index).layer, layout.get_info(index).datatype): index
           for index in layout.layer_indexes()}

# COPY WITHOUT FOREIGN LAYERS
# The GDS writer puts the DEF's blockages and regions on layers of its own choosing (31/0 and 32/0 here),
# which the kit does not define and the chip's merge would take as drawn layers.
if args.write:
    for (layer, datatype), index in sorted(present.items()):
        if (layer, datatype) not in kit_layers:
            cell = layout.top_cells()[0]
            print(f"gds: dropped layer {layer}/{datatype}, {cell.dbbox_per_layer(index)}")
            layout.delete_layer(index)
    layout.write(args.write)
    print(f"gds: wrote {args.write}")
    sys.exit(0)

# TOP CELL
tops = layout.top_cells()
if [cell.name for cell in tops] != [args.top]:
    fail(f"top cells are {[cell.name for cell in tops]}, not {args.top} alone")
top = tops[0]
box = top.dbbox()
print(f"gds: top cell {top.name}, {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f})")

# LAYERS
used = {key: index for key, index in present.items() if not top.dbbox_per_layer(index).empty()}
foreign = sorted(key for key in used if key not in kit_layers)
if foreign:
    fail(f"layers that the kit does not define: {' '.join(f'{l}/{d}' for l, d in foreign)}")
above = sorted(name for name, layer in ABOVE_M7.items() if any(key[0] == layer for key in used))
if above:
    fail(f"shapes above M7 on {' '.join(above)}")
missing = [name for name, layer in METALS.items() if (layer, 0) not in used]
if missing:
    fail(f"no drawing on {' '.join(missing)}")
print(f"gds: {len(used)} layers, all defined by the kit; metal on {' '.join(METALS)} and nothing above M7")

# CELLS AND FILL
counts = {}
for inst in top.each_inst():
    name = inst.cell.name
    kind = next((prefix for prefix in ("FILLER", "TAPCELL", "fakeram") if name.startswith(prefix)), "other")
    counts[kind] = counts.get(kind, 0) + 1
print(f"gds: {counts.get('FILLER', 0)} fill cells, {counts.get('TAPCELL', 0)} taps, {counts.get('fakeram', 0)} SRAMs")
for cell in layout.each_cell():
    if cell.name.startswith(("FILLER", "TAPCELL", "fakeram")) and cell.is_empty():
        print(f"gds: cell {cell.name} is empty")
    elif cell.name.startswith(("FILLER", "TAPCELL")):
        index = present.get((11, 0))
        active = index is not None and not cell.shapes(index).is_empty()
        print(f"gds: cell {cell.name} {'has' if active else 'has no'} active layer (11/0)")

# SIZE AND PINS
# Every signal pin of the abstract needs its label in the top cell, and the outline must be the same.
if args.lef:
    with open(args.lef) as file:
        lef = file.read()
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef).groups())
    if abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3 or box.left != 0 or box.bottom != 0:
        fail(f"outline {box} differs from the abstract's {width} x {height} um")
    pins = set(re.findall(r"^\s*PIN\s+(\S+)", lef, re.MULTILINE))
    labels = set()
    for index in present.values():
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            labels.add(shape.text_string)
    unlabelled = sorted(pins - labels)
    if unlabelled:
        fail(f"{len(unlabelled)} pins of the abstract have no label: {' '.join(unlabelled[:5])}")
    print(f"gds: outline matches the abstract, and all {len(pins)} of its pins have a label")
