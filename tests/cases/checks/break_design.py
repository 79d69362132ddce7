import os
import re

import odb

env = os.environ
broken = env["BROKEN_DIR"]


def read():
    db = odb.dbDatabase.create()
    odb.read_db(db, env["PLACED_DB"])
    return db, db.getChip().getBlock()


def tie_low(db, block):
    tie = odb.dbInst.create(block, db.findMaster("TIELOx1_ASAP7_75t_L"), "broken_tie")
    net = odb.dbNet.create(block, "broken_tie_low")
    tie.findITerm("L").connect(net)
    return net


# SCAN: CLOCK GATE CLOSED IN SHIFT
# The gate with the most registers loses scan_en on its test input.
db, block = read()
gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
gate = max(gates, key=lambda inst: len(inst.findITerm("GCLK").getNet().getITerms()))
gate.findITerm("SE").disconnect()
gate.findITerm("SE").connect(tie_low(db, block))
odb.write_db(db, os.path.join(broken, "scan_gate.odb"))
print(f"scan_gate.odb: test input of {gate.getName()} tied low")

# SCAN: CHAIN 5 CUT AT ITS FIRST FLOP
# The port reaches the flop through the port buffer and any that repair added.
db, block = read()
loads = block.findBTerm("scan_in[5]").getNet().getITerms()
while not any(iterm.getMTerm().getName() == "SI" for iterm in loads):
    buffer = next(iterm.getInst() for iterm in loads if iterm.getInst().getMaster().getName().startswith("BUF"))
    loads = buffer.findITerm("Y").getNet().getITerms()
flop = next(iterm.getInst() for iterm in loads if iterm.getMTerm().getName() == "SI")
flop.findITerm("SI").disconnect()
flop.findITerm("SI").connect(tie_low(db, block))
odb.write_db(db, os.path.join(broken, "scan_cut.odb"))
print(f"scan_cut.odb: scan input of {flop.getName()} tied low")

# VT: TWO FIFTHS OF THE LOGIC IN SLVT
db, block = read()
logic = [inst for inst in block.getInsts() if re.fullmatch(r"(?!TAP)\w+_ASAP7_75t_L", inst.getMaster().getName())]
moved = len(logic) * 2 // 5
for inst in logic[:moved]:
    inst.swapMaster(db.findMaster(inst.getMaster().getName()[:-1] + "SL"))
odb.write_db(db, os.path.join(broken, "slvt.odb"))
print(f"slvt.odb: {moved} of {len(logic)} cells moved to SLVT")
