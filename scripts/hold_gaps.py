"""Hold slack of each endpoint at one stage against a later stage, per corner."""
import argparse
import sys


def read(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 4 or fields[3] not in ("register", "port"):
                sys.exit(f"FAIL {path}:{number}: unparsed line: {line.rstrip()}")
            corner, endpoint, slack, kind = fields
            slacks[kind, corner, endpoint] = float(slack)
    if not slacks:
        sys.exit(f"FAIL {path}: no endpoints")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("earlier")
parser.add_argument("later")
parser.add_argument("--below", type=float, default=30.0, help="endpoints under this slack at the earlier stage")
parser.add_argument("--show", type=int, default=0, help="list the endpoints with the largest losses")
args = parser.parse_args()

earlier = read(args.earlier)
later = read(args.later)
for kind, corner in sorted({key[:2] for key in earlier}):
    losses = sorted((later[key] - slack, key[2], slack, later[key]) for key, slack in earlier.items()
                    if key[:2] == (kind, corner) and key in later and slack < args.below)
    if not losses:
        print(f"{kind} {corner}: no endpoint under {args.below:g} ps at both stages")
        continue
    gaps = [loss[0] for loss in losses]
    worst_later = min(later[key] for key in earlier if key[:2] == (kind, corner) and key in later)
    print(f"{kind} {corner}: {len(gaps)} endpoints under {args.below:g} ps, gap mean {sum(gaps) / len(gaps):+.1f}, "
          f"1st percentile {gaps[len(gaps) // 100]:+.1f}, worst {gaps[0]:+.1f} ps; least slack later {worst_later:.1f} ps")
    for gap, endpoint, before, after in losses[:args.show]:
        print(f"  {kind} {corner} {endpoint}: {before:.1f} to {after:.1f} ps ({gap:+.1f})")
