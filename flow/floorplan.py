import math
import os
import re

import odb
from openroad import Design, Tech

env = os.environ
design_name = env["DESIGN"]

# TARGETS AND MARGINS
DIE_MARGIN_UM = 2.16                # room for the pins, 8 rows and 40 sites
SCAN_FLOP_EXTRA_UM2 = 0.073         # SDFHx* over DFFHQNx*
SRAM_MASTER = "fakeram_256x128"
TAP_CELL = "TAPCELL_ASAP7_75t_L"
TAP_DISTANCE_UM = 25
MACRO_HALO_UM = 1.08
MACRO_X_GRID_UM = 0.432             # common multiple of the site width and the M5 track pitch
SRAM_CHANNEL_UM = 14.04
ROW_MIN_WIDTH_UM = 2.16
REGION_DENSITY = 0.5
REGION_GAP_UM = 2.16
STATS_REGION_INSET_UM = 8.64        # leaves the pixel port registers a strip beside their pins

# READ THE NETLIST
tech = Tech()
for lef in [env["TECH_LEF"], *env["CELL_LEFS"].split(), env["SRAM_LEF"]]:
    tech.readLef(lef)
design = Design(tech)
design.readVerilog(env["SYNTH_NETLIST"])
design.link(design_name)
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()


def tcl(command):
    return design.evalTclString(command)


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def snap(value, grid, up=False):
    steps = value / grid
    return (math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)) * grid


site = db.findMaster(TAP_CELL).getSite()
site_width = um(site.getWidth())
row_height = um(site.getHeight())

# AREA AT SYNTHESIS
# Scan flops are 0.27 x 0.27 um larger than their DFFHQN originals, so each flop counts 0.073 um2 more.
srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER),
               key=lambda inst: inst.getName())
cells = [inst for inst in block.getInsts() if inst.getMaster().isCore()]
flops = [inst for inst in cells if inst.getMaster().getName().startswith("DFFHQN")]
cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in cells)
sram_width = um(db.findMaster(SRAM_MASTER).getWidth())
sram_height = um(db.findMaster(SRAM_MASTER).getHeight())
sram_area = len(srams) * sram_width * sram_height
scan_area = len(flops) * SCAN_FLOP_EXTRA_UM2

# OUTLINE
# Fixed at RTL freeze from the route-3 netlist by the 52% rule that the plan derives. The core sits inside
# the die by a margin for the pins, on whole rows and sites.
DIE_WIDTH_UM = 186.786
DIE_HEIGHT_UM = 143.640
KEEPOUT_SIDE_UM = 29.160
SRAM_ROW_X_UM = 32.400

die_width, die_height = DIE_WIDTH_UM, DIE_HEIGHT_UM
core_width = die_width - 2 * DIE_MARGIN_UM
core_height = die_height - 2 * DIE_MARGIN_UM
core_x0, core_y0 = DIE_MARGIN_UM, DIE_MARGIN_UM
core_x1, core_y1 = DIE_MARGIN_UM + core_width, DIE_MARGIN_UM + core_height
if abs(snap(core_width, site_width) - core_width) > 1e-6 or abs(snap(core_height, 2 * row_height) - core_height) > 1e-6:
    raise SystemExit(f"core {core_width:.3f} x {core_height:.3f} um is off the site and row grid")

print(f"area at synthesis: cells {cell_area:.1f} um2 ({len(cells)} cells, {len(flops)} flops), "
      f"SRAMs {sram_area:.1f} um2 ({len(srams)} x {sram_width} x {sram_height}), "
      f"scan flops +{scan_area:.1f} um2")
print(f"core {core_width:.3f} x {core_height:.3f} um = {core_width * core_height:.1f} um2, "
      f"{(cell_area + sram_area + scan_area) / (core_width * core_height):.1%} filled at synthesis before taps; "
      f"die {die_width:.3f} x {die_height:.3f} um, ratio {die_width / die_height:.3f}")

tcl(f"initialize_floorplan -site {site.getName()} "
    f"-die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}}}")
tcl(f"source {env['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

# KEEP-OUT
# Reserved for the chip's process monitor. Blockages run out to the die edges so that no wire on
# M1 to M3 passes between the keep-out and the die boundary either.
keepout_side = KEEPOUT_SIDE_UM
keepout = (core_x0, core_y0, core_x0 + keepout_side, core_y0 + keepout_side)
blocked = (0.0, 0.0, keepout[2], keepout[3])
odb.dbBlockage.create(block, *map(to_dbu, blocked))
for layer_name in ("M1", "M2", "M3"):
    odb.dbObstruction.create(block, db.getTech().findLayer(layer_name), *map(to_dbu, blocked))
print(f"keep-out: {keepout_side:.3f} um square at ({keepout[0]:.3f}, {keepout[1]:.3f})")

# SRAM ROW
# Two facing pairs against the south edge of the core. The left SRAM of each pair is mirrored so that
# both pin edges face the shared channel, where the pack and unpack registers and the hold buffers sit.
x = SRAM_ROW_X_UM
y = core_y0
sram_boxes = []
for index, inst in enumerate(srams):
    mirrored = index % 2 == 0
    inst.setOrient("MY" if mirrored else "R0")
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    sram_boxes.append((x, y, x + sram_width, y + sram_height))
    print(f"{inst.getName()}: ({x:.3f}, {y:.3f}) {'MY' if mirrored else 'R0'}")
    step = SRAM_CHANNEL_UM if mirrored else 2 * MACRO_HALO_UM
    x = snap(x + sram_width + step, MACRO_X_GRID_UM, up=True)
sram_row_east = sram_boxes[-1][2]

# ROWS
# Rows stop a halo short of each SRAM and are left out of the keep-out. Pieces narrower than the
# shortest useful row are dropped, so every remaining row holds taps at both ends.
# Rows also keep one row height clear of the keep-out: a rail on its edge overlaps the M1 and M2
# blockage, pdngen trims it, and the row above is left without that supply.
keepout_rows = (keepout[0], keepout[1], keepout[2] + row_height, keepout[3] + row_height)
obstacles = [keepout_rows] + [(x0 - MACRO_HALO_UM, y0 - MACRO_HALO_UM, x1 + MACRO_HALO_UM, y1 + MACRO_HALO_UM)
                              for x0, y0, x1, y1 in sram_boxes]
minimum_row = ROW_MIN_WIDTH_UM
for row in list(block.getRows()):
    box = row.getBBox()
    row_x0, row_y0, row_x1, row_y1 = um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())
    cuts = sorted((x0, x1) for x0, y0, x1, y1 in obstacles if y0 < row_y1 and y1 > row_y0)
    if not cuts:
        continue
    pieces = []
    start = row_x0
    for x0, x1 in cuts:
        if x0 > start:
            pieces.append((start, min(x0, row_x1)))
        start = max(start, x1)
    if start < row_x1:
        pieces.append((start, row_x1))
    name, orient, row_site = row.getName(), row.getOrient(), row.getSite()
    odb.dbRow.destroy(row)
    for number, (x0, x1) in enumerate(pieces):
        first = snap(x0 - row_x0, site_width, up=True)
        count = int(round((snap(x1 - row_x0, site_width) - first) / site_width))
        if count * site_width < minimum_row:
            continue
        odb.dbRow.create(block, f"{name}_{number}", row_site, to_dbu(row_x0 + first), to_dbu(row_y0),
                         orient, "HORIZONTAL", count, site.getWidth())

# REGISTER-FILE REGIONS
# The curve tables and the histogram bins each get a fence. Members are found by name under their unit,
# and for the histogram also the adders, which are the combinational fan-in of each register that feeds
# back on itself.


def area_of(inst):
    master = inst.getMaster()
    extra = SCAN_FLOP_EXTRA_UM2 if master.getName().startswith("DFFHQN") else 0.0
    return um(master.getWidth()) * um(master.getHeight()) + extra


def is_register(inst):
    return inst.getMaster().isSequential() or inst.getMaster().getName().startswith(("DFF", "ICG"))


def feedback_cone(flop):
    cone = set()
    found_self = False
    pending = [flop.findITerm("D").getNet()]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen or net.getSigType() in ("POWER", "GROUND"):
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            driver = iterm.getInst()
            if driver.getId() == flop.getId():
                found_self = True
            elif not is_register(driver) and driver.getMaster().isCore() and driver.getId() not in cone:
                cone.add(driver.getId())
                pending.extend(other.getNet() for other in driver.getITerms()
                               if other.isInputSignal() and other.getNet() is not None)
    return cone if found_self else set()


def unit_registers(unit):
    prefix = re.compile(rf"^{unit}\.")
    return [inst for inst in block.getInsts() if prefix.match(inst.getName()) and is_register(inst)]


fences = []


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def make_region(name, members, x0, y0, width, height):
    outline = (x0, y0, x0 + width, y0 + height)
    for other in fences + obstacles:
        if overlaps(outline, other):
            raise SystemExit(f"region {name} at {outline} overlaps {other}")
    fences.append(outline)
    box = tuple(map(to_dbu, outline))
    region = odb.dbRegion.create(block, name)
    region.setRegionType("EXCLUSIVE")
    odb.dbBox.create(region, *box)
    group = odb.dbGroup.create(region, name)
    for inst in members:
        group.addInst(inst)
    fill = sum(area_of(inst) for inst in members) / (width * height)
    print(f"region {name}: {len(members)} cells in {width:.2f} x {height:.2f} um at ({x0:.2f}, {y0:.2f}), "
          f"{width * height / (core_width * core_height):.1%} of the core, fill {fill:.0%}")


def region_size(members, aspect_ratio, height_limit):
    area = sum(area_of(inst) for inst in members) / REGION_DENSITY
    height = min(snap(math.sqrt(area / aspect_ratio), row_height, up=True), snap(height_limit, row_height))
    width = snap(area / height, site_width, up=True)
    return width, height


by_id = {inst.getId(): inst for inst in block.getInsts()}

above_srams = snap(core_y0 + sram_height + MACRO_HALO_UM + REGION_GAP_UM, row_height, up=True)

curve_members = unit_registers("u_curve_file")
width, height = region_size(curve_members, 1.5, core_y1 - above_srams)
x0 = snap((core_x0 + core_x1 - width) / 2, site_width)
y0 = above_srams
make_region("curve_file", curve_members, x0, y0, width, height)

stats_registers = unit_registers("u_stats")
adders = set()
for register in stats_registers:
    if register.findITerm("D") is not None:
        adders |= feedback_cone(register)
stats_members = stats_registers + [by_id[number] for number in sorted(adders)]
width, height = region_size(stats_members, 1.0, core_y1 - above_srams)
x0 = snap(core_x0 + STATS_REGION_INSET_UM, site_width, up=True)
y0 = snap(core_y1 - height, row_height)
make_region("histogram", stats_members, x0, y0, width, height)

# PINS
# Each interface is spread over the stretch of its edge that faces its logic. West and east pins are
# on M4, north and south pins on M5, and place_pin puts each on the nearest track.
bus_order = re.compile(r"^(.*?)(?:\[(\d+)\])?$")


def port_key(name):
    base, bit = bus_order.match(name).groups()
    return base, int(bit) if bit is not None else -1


def ports(*patterns):
    names = [bterm.getName() for bterm in block.getBTerms()
             if any(re.fullmatch(pattern, bterm.getName()) for pattern in patterns)]
    return sorted(names, key=port_key)


def spread(names, edge, start, end):
    layer = "M4" if edge in ("west", "east") else "M5"
    pitch = (end - start) / len(names)
    for index, name in enumerate(names):
        along = start + pitch * (index + 0.5)
        x, y = {"west": (0, along), "east": (die_width, along),
                "south": (along, 0), "north": (along, die_height)}[edge]
        tcl(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
            f"-force_to_die_boundary")
    print(f"pins {edge}: {len(names)} from {start:.2f} to {end:.2f} um on {layer}")


spread(ports(r"pix_in_.*"), "west", max(keepout[3], core_y0 + 0.4 * core_height), core_y1)
spread(ports(r"sdr_out_.*"), "east", core_y0 + 0.25 * core_height, core_y0 + 0.85 * core_height)
spread(ports(r"meta_out_.*"), "north", core_x0 + 0.30 * core_width, core_x0 + 0.75 * core_width)
south = ports(r"scan_in.*") + ports(r"rst_n", r"clk", r"scan_en") + ports(r"scan_out.*")
spread(south, "south", sram_row_east + MACRO_HALO_UM + 2.0, core_x1 - 2.0)

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    raise SystemExit(f"ports without a pin: {' '.join(unplaced)}")

# TAPS
tcl(f"tapcell -distance {TAP_DISTANCE_UM} -tapcell_master {TAP_CELL} -endcap_master {TAP_CELL}")

# POWER GRID
tcl(f"source {env['PDN_TCL']}")

# SUMMARY
placed_area = (sum(area_of(inst) for inst in block.getInsts() if inst.getMaster().isCore())
               + sram_area)
print(f"utilization at floorplan: {placed_area / (core_width * core_height):.1%} "
      f"(cells, taps and SRAMs, scan flops counted at their swapped size)")
design.writeDb(env["FLOORPLAN_DB"])
