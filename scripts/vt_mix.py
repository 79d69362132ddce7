import argparse
import os
import re

import odb

SLVT_LIMIT_PCT = 32.0
FLAVOUR = re.compile(r"\w+_ASAP7_75t_(L|SL|R)")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*")
NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

parser = argparse.ArgumentParser()
parser.add_argument("db", nargs="?", default="build/hdrp/6_final.odb")
args = parser.parse_args()

if not os.path.isfile(args.db):
    raise SystemExit(f"FAIL setup: no database at {args.db}")
db = odb.dbDatabase.create()
if odb.read_db(db, args.db) is None or db.getChip() is None:
    raise SystemExit(f"FAIL setup: cannot read {args.db}")
block = db.getChip().getBlock()

# COUNT
# Taps, fill, decap and the SRAMs are left out. Any other master must name its flavour.
counts = {flavour: 0 for flavour in NAMES}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or PHYSICAL.match(master.getName()):
        continue
    match = FLAVOUR.fullmatch(master.getName())
    if match is None:
        raise SystemExit(f"FAIL count: {inst.getName()} is a {master.getName()}, of no known flavour")
    counts[match[1]] += 1

cells = sum(counts.values())
if cells == 0:
    raise SystemExit(f"FAIL count: no standard cells in {args.db}")
for flavour, name in NAMES.items():
    print(f"{name:5} {counts[flavour]:7d} {100.0 * counts[flavour] / cells:5.1f}%")
print(f"cells {cells:7d}")

slvt_pct = 100.0 * counts["SL"] / cells
if slvt_pct > SLVT_LIMIT_PCT:
    raise SystemExit(f"FAIL vt: SLVT is {slvt_pct:.1f}% of cells, above {SLVT_LIMIT_PCT:.0f}%")
print(f"PASS vt: SLVT is {slvt_pct:.1f}% of cells, at most {SLVT_LIMIT_PCT:.0f}%")
