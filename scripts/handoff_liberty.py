import argparse
import re
import sys

TOLERANCE_PS = 0.05

parser = argparse.ArgumentParser()
parser.add_argument("model", help="Liberty from write_timing_model, whose check arcs are nominal")
parser.add_argument("checks", help="port, check, edge, nominal and derated margin in ps, one arc a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"FAIL liberty: {message}")
    sys.exit(1)


# MEASURED CHECKS
measured = {}
with open(args.checks) as file:
    for line in file:
        port, check, edge, nominal, derated = line.split()
        measured[(port, check, edge)] = (float(nominal), float(derated))

# REWRITE
# Each setup and hold value of the model must equal the nominal margin measured on the routed database,
# which shows that the two count the same paths. It is then replaced by the derated margin.
pin, check, edge = None, None, None
written = set()
largest = {"setup": 0.0, "hold": 0.0}
out = []
with open(args.model) as file:
    for line in file:
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin, check = match[1], None
        elif re.match(r"\s*timing\(\)", line):
            check = None
        match = re.match(r"\s*timing_type\s*:\s*(setup|hold)_rising\s*;", line)
        if match:
            check = match[1]
        match = re.match(r"\s*(rise|fall)_constraint\(", line)
        if match:
            edge = match[1]
        match = re.match(r'(\s*values\(")([-\d.eE+]+)("\);.*)', line, re.DOTALL)
        if match and check and edge:
            key = (pin, check, edge)
            if key not in measured:
                fail(f"no measured {check} margin for {pin} {edge}")
            nominal, derated = measured[key]
            if abs(float(match[2]) - nominal) > TOLERANCE_PS:
                fail(f"{pin} {check} {edge} is {match[2]} ps in the model and {nominal} ps on the routed database")
            line = f"{match[1]}{derated:.5f}{match[3]}"
            largest[check] = max(largest[check], derated - nominal)
            written.add(key)
            edge = None
        out.append(line)

unused = sorted(set(measured) - written)
if unused:
    fail(f"{len(unused)} measured arcs have no arc in the model, such as {' '.join(unused[0])}")
with open(args.out, "w") as file:
    file.writelines(out)
print(f"liberty: {len(written)} setup and hold values of {args.model} matched the routed database and now carry"
      f" its derates, at most {largest['setup']:.1f} ps more setup and {largest['hold']:.1f} ps more hold")
