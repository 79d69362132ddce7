import argparse
import gzip
import os
import re

CELLS = ["HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67", "BUFx2", "BUFx3", "BUFx4"]
FLAVOURS = {"LVT": "L", "SLVT": "SL"}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')

parser = argparse.ArgumentParser()
parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
parser.add_argument("--slew", type=float, default=15.0, help="input transition, ps")
parser.add_argument("--load", type=float, default=1.5, help="output load, fF")
args = parser.parse_args()


# LIBERTY READER
# Groups become (name, arguments, attributes, children). Comments and line continuations are dropped
# before tokenizing, and a cell group is only parsed when it is one of ours.
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def parse_group(tokens, position):
    attributes, children = {}, []
    while tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1].strip('"')
            attributes.setdefault(name, value)
            position += 2
            if tokens[position] == ";":
                position += 1
            continue
        position += 1  # "("
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if tokens[position] == "{":
            group_attributes, group_children, position = parse_group(tokens, position + 1)
            children.append((name, arguments, group_attributes, group_children))
        else:
            attributes.setdefault(name, arguments)
            if tokens[position] == ";":
                position += 1
    return attributes, children, position + 1


def read_cells(path, names):
    text = read_text(path)
    cells = {}
    for name in names:
        start = text.find(f"cell ({name})")
        if start < 0:
            continue
        tokens = TOKEN.findall(text[start:start + 200000])
        depth, end = 0, 0
        for end, token in enumerate(tokens):
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
                if depth == 0:
                    break
        attributes, children, _ = parse_group(tokens[:end + 1], 5)
        cells[name] = (attributes, children)
    return cells


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(item) for item in value.replace('"', "").split(",") if item.strip()]


# TABLE LOOKUP
# Bilinear interpolation between the four surrounding grid points. Off the grid, the end interval is
# extended, as OpenSTA does, and the cell is marked.
extrapolated = set()


def lookup(table, slew, load, name):
    slews, loads = numbers(table["index_1"]), numbers(table["index_2"])
    rows = [numbers(row) for row in table["values"]]
    if not (slews[0] <= slew <= slews[-1] and loads[0] <= load <= loads[-1]):
        extrapolated.add(name)
    i = max([0] + [k for k in range(len(slews) - 1) if slews[k] <= slew])
    j = max([0] + [k for k in range(len(loads) - 1) if loads[k] <= load])
    u = (slew - slews[i]) / (slews[i + 1] - slews[i])
    v = (load - loads[j]) / (loads[j + 1] - loads[j])
    return ((1 - u) * (1 - v) * rows[i][j] + (1 - u) * v * rows[i][j + 1]
            + u * (1 - v) * rows[i + 1][j] + u * v * rows[i + 1][j + 1])


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


def arc_delays(cell, slew, load, name):
    for pin in cell[1]:
        if pin[0] != "pin" or pin[1] != ["Y"]:
            continue
        for timing in children(pin, "timing"):
            if timing[2].get("related_pin") != "A":
                continue
            tables = {child[0]: child[2] for child in timing[3]}
            return [lookup(tables[kind], slew, load, name)
                    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")]
    raise SystemExit("no A to Y arc")


def input_cap(cell):
    for pin in cell[1]:
        if pin[0] == "pin" and pin[1] == ["A"]:
            return float(pin[2]["capacitance"])
    raise SystemExit("no pin A")


def leakage(cell):
    # The group without a "when" is the state average. Only the VDD one is nonzero in these files.
    for group in cell[1]:
        if group[0] == "leakage_power" and "when" not in group[2] and group[2].get("related_pg_pin") == "VDD":
            return float(group[2]["value"])
    raise SystemExit("no unconditional leakage")


def library(flavour, corner):
    return os.path.join(args.lib_dir, f"asap7sc7p5t_INVBUF_{flavour}_{corner}_nldm_220122.lib.gz")


# TABLE
print(f"point: input transition {args.slew} ps, load {args.load} fF, bilinear in the NLDM tables")
print("| cell | area um2 | A cap FF fF | FF rise/fall ps | FF mean ps | FF ps/um2 "
      "| SS rise/fall ps | SS mean ps | SS ps/um2 | FF out slew r/f ps | TT leakage nW |")
print("|---|---|---|---|---|---|---|---|---|---|---|")
for flavour, suffix in FLAVOURS.items():
    names = [f"{cell}_ASAP7_75t_{suffix}" for cell in CELLS]
    fast = read_cells(library(flavour, "FF"), names)
    slow = read_cells(library(flavour, "SS"), names)
    typical = read_cells(library(flavour, "TT"), names)
    for name in names:
        area = float(fast[name][0]["area"])
        fast_rise, fast_fall, fast_rise_slew, fast_fall_slew = arc_delays(fast[name], args.slew, args.load, name)
        slow_rise, slow_fall, _, _ = arc_delays(slow[name], args.slew, args.load, name)
        fast_mean = (fast_rise + fast_fall) / 2
        slow_mean = (slow_rise + slow_fall) / 2
        print(f"| {name} | {area:.5f} | {input_cap(fast[name]):.3f} | {fast_rise:.1f} / {fast_fall:.1f} "
              f"| {fast_mean:.1f} | {fast_mean / area:.0f} | {slow_rise:.1f} / {slow_fall:.1f} | {slow_mean:.1f} "
              f"| {slow_mean / area:.0f} | {fast_rise_slew:.1f} / {fast_fall_slew:.1f} "
              f"| {leakage(typical[name]) / 1000:.3f} |")
for name in sorted(extrapolated):
    print(f"{name}: the point lies off its table grid, so its figures are extrapolated")
