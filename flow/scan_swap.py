import os
import re

import odb
from openroad import Design, Tech

env = os.environ
tech = Tech()
design = Design(tech)
design.readDb(env["INPUT_DB"])
block = design.getBlock()
db = design.getDb()

# SCAN ENABLE
scan_enable = block.findNet("scan_en")
if scan_enable is None:
    raise SystemExit("no scan_en net in the netlist")

# SWAP
# dbInst.swapMaster needs matching pins, and SDFH has two more (SE, SI), so each flop is rebuilt under
# its own name with the same connections, place and fence. Until the chains are stitched after global
# placement, each SI is looped to the flop's own QN rather than to one tie net that would span the die.
twin_name = re.compile(r"DFFHQN(x\d+)_ASAP7_75t_(\w+)")
swapped = {}
for inst in list(block.getInsts()):
    match = twin_name.fullmatch(inst.getMaster().getName())
    if match is None:
        continue
    twin = db.findMaster(f"SDFH{match[1]}_ASAP7_75t_{match[2]}")
    if twin is None:
        raise SystemExit(f"no scan twin for {inst.getMaster().getName()}")
    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    group = inst.getGroup()
    x, y = inst.getLocation()
    orient, status = inst.getOrient(), inst.getPlacementStatus()
    odb.dbInst.destroy(inst)

    flop = odb.dbInst.create(block, twin, name)
    for pin, net in nets.items():
        flop.findITerm(pin).connect(net)
    flop.findITerm("SE").connect(scan_enable)
    output = flop.findITerm("QN")
    if output.getNet() is None:
        output.connect(odb.dbNet.create(block, f"{name}_scan"))
    flop.findITerm("SI").connect(output.getNet())
    if group is not None:
        group.addInst(flop)
    if status != "NONE":
        flop.setOrient(orient)
        flop.setLocation(x, y)
        flop.setPlacementStatus(status)
    swapped[twin.getName()] = swapped.get(twin.getName(), 0) + 1

design.evalTclString("global_connect")

left = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
if left:
    raise SystemExit(f"{len(left)} flops without a scan twin, first {left[0]}")
for master, count in sorted(swapped.items()):
    print(f"swapped {count} flops to {master}")
design.writeDb(env["OUTPUT_DB"])
