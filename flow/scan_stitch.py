import os
import re

import odb
from openroad import Design, Tech

env = os.environ
tech = Tech()
design = Design(tech)
design.readDb(env["INPUT_DB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

MAX_CHAIN_LENGTH = 800
BAND_HEIGHT_UM = 5.4                # rows of flops visited in one sweep of the serpentine


def port_bit(name):
    return int(re.fullmatch(r"\w+\[(\d+)\]", name)[1])


scan_in = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in[")),
                 key=lambda bterm: port_bit(bterm.getName()))
scan_out = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_out[")),
                  key=lambda bterm: port_bit(bterm.getName()))
if not scan_in or len(scan_in) != len(scan_out):
    raise SystemExit(f"{len(scan_in)} scan_in and {len(scan_out)} scan_out ports")
chains = len(scan_in)

# ORDER BY LOCATION
# A serpentine over the core in horizontal bands, cut into equal runs, so that each chain covers one
# stretch of the die and every hop goes to a neighbour.
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
unplaced = [inst.getName() for inst in flops if not inst.isPlaced()]
if unplaced:
    raise SystemExit(f"{len(unplaced)} scan flops are not placed, first {unplaced[0]}")
if len(flops) > chains * MAX_CHAIN_LENGTH:
    raise SystemExit(f"{len(flops)} flops need more than {chains} chains of {MAX_CHAIN_LENGTH}")

band = int(BAND_HEIGHT_UM * dbu)


def serpentine(inst):
    x, y = inst.getLocation()
    row = y // band
    return row, x if row % 2 == 0 else -x


flops.sort(key=serpentine)
runs = [flops[len(flops) * k // chains:len(flops) * (k + 1) // chains] for k in range(chains)]

# STITCH
# The chain shifts through QN, which carries the stored bit itself in both SDFH modes. Each scan_in
# gets a port buffer here, since it drove nothing when the ports were buffered.
buffer_master = design.getDb().findMaster("BUFx2_ASAP7_75t_L")
core = block.getCoreArea()


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def add_port_buffer(name, port, input_net, output_net):
    buffer = odb.dbInst.create(block, buffer_master, name)
    buffer.findITerm("A").connect(input_net)
    buffer.findITerm("Y").connect(output_net)
    x, y = port.getBBox().xCenter(), port.getBBox().yCenter()
    buffer.setLocation(min(max(x, core.xMin()), core.xMax()), min(max(y, core.yMin()), core.yMax()))
    buffer.setPlacementStatus("PLACED")


for port_in, port_out, run in zip(scan_in, scan_out, runs):
    bit = port_bit(port_in.getName())
    port_net = port_in.getNet() or odb.dbNet.create(block, port_in.getName())
    if port_in.getNet() is None:
        port_in.connect(port_net)
    net = odb.dbNet.create(block, f"scan_in_buffered_{bit}")
    add_port_buffer(f"scan_in_buffer_{bit}", port_in, port_net, net)

    for flop in run:
        scan_input = flop.findITerm("SI")
        scan_input.disconnect()
        scan_input.connect(net)
        net = flop.findITerm("QN").getNet()

    # A scan_out port whose tie cell drove it straight, with no buffer between, gets a buffer of its own.
    port_buffer = driver_of(port_out.getNet()) if port_out.getNet() else None
    if port_buffer is not None and port_buffer.getMaster().getName().startswith("BUF"):
        port_buffer.findITerm("A").disconnect()
        port_buffer.findITerm("A").connect(net)
    else:
        port_out.disconnect()
        port_net = odb.dbNet.create(block, f"scan_out_port_{bit}")
        port_out.connect(port_net)
        add_port_buffer(f"scan_out_buffer_{bit}", port_out, net, port_net)

# UNUSED TIES
# scan_out was tied low in the RTL, so those tie cells now drive nothing and are removed.
for inst in list(block.getInsts()):
    if not inst.getMaster().getName().startswith("TIE"):
        continue
    output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]
    net = output.getNet()
    if net is None or (len(net.getITerms()) == 1 and not net.getBTerms()):
        odb.dbInst.destroy(inst)
        if net is not None:
            odb.dbNet.destroy(net)

lengths = [len(run) for run in runs]
print(f"scan chains: {chains}, {len(flops)} flops, {min(lengths)} to {max(lengths)} a chain")
design.evalTclString("global_connect")
design.writeDb(env["OUTPUT_DB"])
