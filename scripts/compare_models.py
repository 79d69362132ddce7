import argparse
import os
import re
import sys
from itertools import product

TABLE_ORDER = ["cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"]
TYPE_ORDER = ["min_clock_tree_path", "max_clock_tree_path", "setup_rising", "hold_rising", "rising_edge"]
HEADER_FIELDS = ["name", "time_unit", "capacitive_load_unit"]

NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")
GROUP = re.compile(r"\s*(\w+)\s*\(\s*([^()]*?)\s*\)\s*\{\s*$")
ATTRIBUTE = re.compile(r'\s*(related_pin|timing_type|timing_sense)\s*:\s*"?([^";\s]+)"?\s*;\s*$')
INDEX = re.compile(r'\s*index_(\d)\s*\(\s*"([^"]*)"\s*\)\s*;\s*$')
VALUES = re.compile(r'\s*values\s*\(\s*("[^"]*"(\s*,\s*"[^"]*")*)\s*\)\s*;\s*$')
UNIT = re.compile(r"\s*(time_unit|capacitive_load_unit)\b\s*(.*?)\s*;")
BIT = re.compile(r"\[\d+\]$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def unreadable(path, number, line):
    fail(f"parse: unreadable line {number} of {path}: {line.strip()}")


def numbers(text, path, number, line):
    items = [item.strip() for item in text.split(",")]
    if not all(NUMBER.fullmatch(item) for item in items):
        unreadable(path, number, line)
    return [float(item) for item in items]


class Group:
    def __init__(self, kind, name, line):
        self.kind, self.name, self.line = kind, name, line
        self.related, self.type, self.tables = "-", "combinational", []
        self.index, self.values = {}, None


class Model:
    def __init__(self):
        self.header = {}
        self.pins = set()
        self.arcs = {}


# READING
# Only the timing groups are read strictly. Any other group is followed by its braces alone, because the
# writer leaves lines such as the cell area without their semicolon.
def read(path):
    if not os.path.isfile(path):
        fail(f"read: no file {path}")
    if os.path.getsize(path) == 0:
        fail(f"read: empty file {path}")
    model = Model()
    stack = []
    cells = 0
    with open(path) as file:
        for number, line in enumerate(file, 1):
            top = stack[-1] if stack else None
            inside_timing = top is not None and top.kind in ("timing", "table")

            match = GROUP.match(line)
            if match:
                kind, name = match[1], match[2].strip('"')
                if top is not None and top.kind == "table":
                    unreadable(path, number, line)
                if kind == "library" and not stack:
                    model.header["name"] = name
                elif kind == "cell":
                    cells += 1
                    if cells > 1:
                        fail(f"parse: more than one cell in {path}, the second at line {number}")
                elif kind == "pin" and any(group.kind == "cell" for group in stack):
                    model.pins.add(name)
                elif kind == "timing" and top is not None and top.kind in ("pin", "bus"):
                    stack.append(Group("timing", top.name, number))
                    continue
                elif top is not None and top.kind == "timing":
                    stack.append(Group("table", kind, number))
                    continue
                stack.append(Group(kind, name, number))
                continue

            if line.strip() == "}":
                if not stack:
                    unreadable(path, number, line)
                group = stack.pop()
                if group.kind == "table":
                    close_table(path, group)
                    stack[-1].tables.append(group)
                elif group.kind == "timing":
                    for table in group.tables:
                        key = (group.name, group.related, group.type, table.name)
                        if key in model.arcs:
                            fail(f"parse: {' '.join(key)} appears twice in {path}, again at line {table.line}")
                        model.arcs[key] = table
                continue

            if "{" in line or "}" in line:
                unreadable(path, number, line)

            if not inside_timing:
                match = UNIT.match(line)
                if match and len(stack) == 1:
                    model.header[match[1]] = re.sub(r"[\s:]", "", match[2])
                continue

            if not line.strip():
                continue
            if top.kind == "timing":
                match = ATTRIBUTE.match(line)
                if not match:
                    unreadable(path, number, line)
                if match[1] == "related_pin":
                    top.related = match[2]
                elif match[1] == "timing_type":
                    top.type = match[2]
                continue
            match = INDEX.match(line)
            if match:
                top.index[int(match[1])] = numbers(match[2], path, number, line)
                continue
            match = VALUES.match(line)
            if match and top.values is None:
                top.values = [value for row in re.findall(r'"([^"]*)"', match[1])
                              for value in numbers(row, path, number, line)]
                continue
            unreadable(path, number, line)

    if stack:
        fail(f"parse: file ends inside {len(stack)} groups ({', '.join(group.kind for group in stack)}): {path}")
    return model


def close_table(path, table):
    if table.values is None:
        fail(f"parse: table {table.name} at line {table.line} of {path} has no values")
    if sorted(table.index) != list(range(1, len(table.index) + 1)):
        fail(f"parse: table {table.name} at line {table.line} of {path} skips an index")
    table.index = [table.index[dimension] for dimension in sorted(table.index)]
    table.shape = tuple(len(index) for index in table.index)
    points = 1
    for size in table.shape:
        points *= size
    if len(table.values) != points:
        fail(f"parse: table {table.name} at line {table.line} of {path} has {len(table.values)} values"
             f" for {points} index points")


# FORMATTING
def shape_text(shape):
    return "x".join(str(size) for size in shape) or "scalar"


def change_text(change):
    change = round(change, 2) + 0.0
    return "0.00" if change == 0 else f"{change:+.2f}"


def span_text(values, show):
    low, high = min(values), max(values)
    return show(low) if show(low) == show(high) else f"{show(low)}..{show(high)}"


def point_text(table, point):
    if not table.shape:
        return ""
    return "/".join(f"{value:g}" for value in list(product(*table.index))[point])


def sort_key(row):
    port, related, timing_type, table = row
    type_rank = TYPE_ORDER.index(timing_type) if timing_type in TYPE_ORDER else len(TYPE_ORDER)
    table_rank = TABLE_ORDER.index(table) if table in TABLE_ORDER else len(TABLE_ORDER)
    return port, related, type_rank, timing_type, table_rank, table


parser = argparse.ArgumentParser()
parser.add_argument("old", help="Liberty view of the earlier release")
parser.add_argument("new", help="Liberty view of the later release, same corner")
args = parser.parse_args()

old = read(args.old)
new = read(args.new)
problems = []

# LIBRARY AND CORNER
# The view's library name carries its corner (hdrp_slow, hdrp_fast), so a slow view against a fast one
# fails here rather than showing every arc moved.
for field in HEADER_FIELDS:
    if old.header.get(field) != new.header.get(field):
        problems.append(f"library: {field} is {old.header.get(field)} in the old model"
                        f" and {new.header.get(field)} in the new")
unit = re.sub(r"^1(?=[a-z])", "", old.header.get("time_unit", "").strip('"'))

# PINS AND ARCS
for pins, role in ((old.pins - new.pins, "old"), (new.pins - old.pins, "new")):
    if pins:
        problems.append(f"pins: only in the {role} model: {', '.join(sorted(pins))}")
shared_pins = old.pins & new.pins
for arcs, role in ((set(old.arcs) - set(new.arcs), "old"), (set(new.arcs) - set(old.arcs), "new")):
    arcs = sorted((arc for arc in arcs if arc[0] in shared_pins), key=sort_key)
    if arcs:
        problems.append(f"arcs: only in the {role} model: {', '.join(' '.join(arc) for arc in arcs)}")

# TABLES
# Values are compared point by point only where both tables share their shape and index, since a moved
# load point would otherwise read as a moved delay.
rows = {}
for key in sorted(set(old.arcs) & set(new.arcs)):
    before, after = old.arcs[key], new.arcs[key]
    name = " ".join(key)
    if before.shape != after.shape:
        problems.append(f"tables: {name} shape differs ({shape_text(before.shape)} in the old model,"
                        f" {shape_text(after.shape)} in the new)")
        continue
    moved = [(dimension, point) for dimension, (first, second) in enumerate(zip(before.index, after.index), 1)
             for point, (a, b) in enumerate(zip(first, second), 1) if a != b]
    if moved:
        dimension, point = moved[0]
        problems.append(f"tables: {name} index_{dimension} differs at point {point}"
                        f" ({before.index[dimension - 1][point - 1]:g} in the old model,"
                        f" {after.index[dimension - 1][point - 1]:g} in the new)")
        continue
    row = (BIT.sub("[*]", key[0]),) + key[1:]
    rows.setdefault(row, []).append((key[0], before, after))

# REPORT
port_width = max([len(row[0]) for row in rows] + [4]) + 2
layout = f"{{:<{port_width}}}{{:<6}}{{:<21}}{{:<17}}{{:>18}}{{:>18}}{{:>16}}{{:>10}}  {{}}"
print(layout.format("port", "from", "type", "table", f"old first {unit}", f"new first {unit}",
                    "change", "largest", "at"))
largest = (0.0, None, None, None, None)
compared = 0
for row in sorted(rows, key=sort_key):
    bits = rows[row]
    compared += len(bits)
    worst = (0.0, None, None, None)
    for pin, before, after in bits:
        for point, (a, b) in enumerate(zip(before.values, after.values)):
            if abs(b - a) > abs(worst[0]):
                worst = (b - a, pin, point, before)
    if abs(worst[0]) > abs(largest[0]):
        largest = worst + (row,)
    change, pin, point, table = worst
    if round(change, 2) == 0:
        where = "-"
    else:
        bit = pin[len(row[0]) - 3:] if row[0].endswith("[*]") else ""
        where = " ".join(part for part in (bit, point_text(table, point)) if part)
    print(layout.format(*row, span_text([before.values[0] for _, before, _ in bits], lambda value: f"{value:.2f}"),
                        span_text([after.values[0] for _, _, after in bits], lambda value: f"{value:.2f}"),
                        span_text([after.values[0] - before.values[0] for _, before, after in bits], change_text),
                        change_text(change), where).rstrip())

pins = len({pin for bits in rows.values() for pin, _, _ in bits})
if compared == 0:
    problems.append("compared: no arc is in both models with the same tables")
    summary = "compared no arc"
elif round(largest[0], 2) == 0:
    summary = f"compared {compared} arcs of {pins} pins in {len(rows)} lines, largest change 0.00 {unit}"
else:
    change, pin, point, table, row = largest
    summary = (f"compared {compared} arcs of {pins} pins in {len(rows)} lines, largest change"
               f" {change_text(change)} {unit} at {pin} {' '.join(row[1:])} {point_text(table, point)}").rstrip()
print(summary)
for problem in problems:
    print(f"FAIL {problem}")
if problems:
    sys.exit(1)
