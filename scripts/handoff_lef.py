import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")

parser = argparse.ArgumentParser()
parser.add_argument("--bloated", required=True)
parser.add_argument("--plain", required=True)
parser.add_argument("--keepout", required=True)
parser.add_argument("--layers", required=True, nargs="+")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"FAIL lef: {message}")
    sys.exit(1)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def cut(rect, hole):
    if not overlaps(rect, hole):
        return [rect]
    x0, y0, x1, y1 = rect
    pieces = []
    if hole[1] > y0:
        pieces.append((x0, y0, x1, hole[1]))
    if hole[3] < y1:
        pieces.append((x0, hole[3], x1, y1))
    low, high = max(y0, hole[1]), min(y1, hole[3])
    if hole[0] > x0:
        pieces.append((x0, low, hole[0], high))
    if hole[2] < x1:
        pieces.append((hole[2], low, x1, high))
    return pieces


def shapes(lines):
    # section, layer and rectangle of every shape, with None for a polygon
    section, layer = None, None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            section = "PIN " + words[1]
        elif words[:1] == ["OBS"]:
            section = "OBS"
        match = LAYER.match(line)
        if match:
            layer = match[1]
        match = RECT.match(line)
        if match:
            yield section, layer, tuple(float(value) for value in match.groups()[1:])
        elif words[:1] == ["POLYGON"]:
            yield section, layer, None


# KEEP-OUT
boxes = set()
with open(args.keepout) as file:
    for line in file:
        if line.strip():
            boxes.add(tuple(float(value) for value in line.split()[1:]))
if len(boxes) != 1:
    fail(f"{args.keepout} holds {len(boxes)} different boxes on M1 to M3, not one")
keepout = boxes.pop()

# SHAPES OF THE BLOCK IN THE KEEP-OUT
# The plain abstract holds the block's own shapes, with the floorplan's keep-out obstructions removed.
with open(args.plain) as file:
    for section, layer, rect in shapes(file.readlines()):
        if layer in args.layers and (rect is None or overlaps(rect, keepout)):
            fail(f"{section} has a shape on {layer} in the keep-out: {rect or 'polygon'}")

# CUT
with open(args.bloated) as file:
    lines = file.readlines()
out = []
section, layer = None, None
cut_layers, kept_layers, pins = set(), set(), 0
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        section = "PIN"
        pins += 1
    elif words[:1] == ["OBS"]:
        section = "OBS"
    match = LAYER.match(line)
    if match:
        layer = match[1]
    match = RECT.match(line)
    if section == "PIN" and match and layer in args.layers:
        rect = tuple(float(value) for value in match.groups()[1:])
        if overlaps(rect, keepout):
            fail(f"a pin shape on {layer} lies in the keep-out: {rect}")
    if section == "OBS" and layer in args.layers:
        if words[:1] == ["POLYGON"]:
            fail(f"OBS on {layer} holds a polygon, which this script does not cut")
        if match:
            indent = match[1]
            rect = tuple(float(value) for value in match.groups()[1:])
            for piece in cut(rect, keepout):
                out.append(f"{indent}RECT  {piece[0]:.3f} {piece[1]:.3f} {piece[2]:.3f} {piece[3]:.3f} ;\n")
            cut_layers.add(layer)
            continue
    elif section == "OBS" and match:
        kept_layers.add(layer)
    out.append(line)

missing = {"M1", "M2", "M3"} - cut_layers
if missing:
    fail(f"the abstract has no obstruction on {' '.join(sorted(missing))} to cut")
with open(args.out, "w") as file:
    file.writelines(out)
print("lef: keep-out {:.3f} {:.3f} {:.3f} {:.3f} um left free on {}".format(*keepout, " ".join(sorted(cut_layers))))
print(f"lef: covered over the whole block on {' '.join(sorted(kept_layers))}")
print(f"lef: {pins} pins written to {args.out}")
