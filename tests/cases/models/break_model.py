import os
import re
import shutil
import sys

source, folder = sys.argv[1:3]
with open(source) as file:
    lines = file.readlines()
os.makedirs(folder, exist_ok=True)


def write(name, text_lines, note):
    with open(os.path.join(folder, name), "w") as file:
        file.writelines(text_lines)
    print(f"{name}: {note}")


def group_end(text_lines, start):
    depth = 0
    for number in range(start, len(text_lines)):
        depth += text_lines[number].count("{") - text_lines[number].count("}")
        if depth == 0:
            return number
    raise SystemExit(f"group at line {start + 1} of {source} never closes")


def find_pin(pin):
    for number, line in enumerate(lines):
        if re.match(rf'\s*pin\("{re.escape(pin)}"\)\s*\{{', line):
            return number, group_end(lines, number)
    raise SystemExit(f"{source} has no pin {pin}")


def find_timing(pin, timing_type):
    start, end = find_pin(pin)
    for number in range(start, end):
        if re.match(r"\s*timing\(\)", lines[number]):
            last = group_end(lines, number)
            if any(re.match(rf"\s*timing_type\s*:\s*{timing_type}\s*;", line) for line in lines[number:last]):
                return number, last
    raise SystemExit(f"{source} has no {timing_type} arc on {pin}")


def find_table(pin, timing_type, table):
    start, end = find_timing(pin, timing_type)
    for number in range(start, end):
        if re.match(rf"\s*{table}\(", lines[number]):
            return number, group_end(lines, number)
    raise SystemExit(f"{source} has no {table} table in the {timing_type} arc of {pin}")


def find_line(start, end, keyword):
    return next(number for number in range(start, end) if lines[number].strip().startswith(keyword))


def split_list(line):
    match = re.match(r'(\s*\w+\(")([^"]*)("\);\s*)$', line)
    return match[1], [float(item) for item in match[2].split(",")], match[3]


def join_list(prefix, items, suffix):
    return f"{prefix}{','.join(f'{item:.5f}' for item in items)}{suffix}"


# PASSING COPIES
shutil.copyfile(source, os.path.join(folder, "good.lib"))
print("good.lib: unchanged copy")

POINTS = {0: "first", -1: "last"}

# The self-test looks for the rst_n edit and for the +4.00 ps on meta_out_tdata[5] as the largest change,
# so a change to those two needs its patterns changed too.
edits = [("clk", "max_clock_tree_path", "cell_rise", 0, +2.0),
         ("rst_n", "setup_rising", "rise_constraint", 0, -3.0),
         ("pix_in_tdata[7]", "hold_rising", "fall_constraint", 0, -0.75),
         ("meta_out_tdata[5]", "rising_edge", "cell_rise", 0, +1.5),
         ("meta_out_tdata[5]", "rising_edge", "cell_rise", -1, +4.0)]
edited = list(lines)
for pin, timing_type, table, point, change in edits:
    start, end = find_table(pin, timing_type, table)
    number = find_line(start, end, "values")
    prefix, items, suffix = split_list(edited[number])
    items[point] += change
    edited[number] = join_list(prefix, items, suffix)
write("edited.lib", edited, "; ".join(f"{pin} {timing_type} {table} {POINTS[point]} point {change:+.2f}"
                                       for pin, timing_type, table, point, change in edits))

# FAILING COPIES
missing = os.path.join(folder, "missing.lib")
if os.path.exists(missing):
    os.remove(missing)
print("missing.lib: not written")

write("empty.lib", [], "no content")

start, end = find_table("meta_out_tvalid", "rising_edge", "cell_rise")
number = find_line(start, end, "values")
broken = list(lines)
broken[number] = broken[number][:len(broken[number]) // 2] + "\n"
write("corrupt_values.lib", broken, f"values line {number + 1} cut in half")

start, _ = find_pin("scan_out[0]")
write("truncated.lib", lines[:start], f"ends before line {start + 1}, pin scan_out[0]")

library = next(number for number, line in enumerate(lines) if line.startswith("library"))
corners = {"slow": "fast", "fast": "slow"}
renamed = list(lines)
renamed[library] = re.sub(r"_(slow|fast)\b", lambda match: "_" + corners[match[1]], lines[library])
if renamed[library] == lines[library]:
    raise SystemExit(f"{source} names no slow or fast library: {lines[library].strip()}")
write("renamed.lib", renamed, f"library line reads {renamed[library].strip()}")

start, end = find_pin("pix_in_tdata[0]")
write("lost_pin.lib", lines[:start] + lines[end + 1:], "pin pix_in_tdata[0] deleted")

start, end = find_timing("rst_n", "setup_rising")
write("lost_arc.lib", lines[:start] + lines[end + 1:], "setup_rising arc of rst_n deleted")

start, end = find_table("meta_out_tvalid", "rising_edge", "cell_rise")
number = find_line(start, end, "index_1")
moved = list(lines)
prefix, items, suffix = split_list(moved[number])
moved[number] = join_list(prefix, [items[0] + 0.1] + items[1:], suffix)
write("moved_index.lib", moved, "meta_out_tvalid rising_edge cell_rise index_1 point 1 raised by 0.1")

# The shorter table stays consistent in itself, so only the comparison can find it.
start, end = find_table("meta_out_tvalid", "rising_edge", "fall_transition")
short = list(lines)
for keyword in ("index_1", "values"):
    number = find_line(start, end, keyword)
    prefix, items, suffix = split_list(short[number])
    short[number] = join_list(prefix, items[:-1], suffix)
write("short_table.lib", short, "meta_out_tvalid rising_edge fall_transition loses its last point")

# Both sides of this case are the same copy without timing, so pins and arcs agree and nothing is compared.
bare = []
skip_until = -1
for number, line in enumerate(lines):
    if number <= skip_until:
        continue
    if re.match(r"\s*timing\(\)", line):
        skip_until = group_end(lines, number)
        continue
    bare.append(line)
write("no_timing.lib", bare, "every timing group deleted")
