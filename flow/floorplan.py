# Yaupon-PKT floorplan
import math
import os
import re
import sys

import odb
import openroad

USAGE = """usage: openroad -python -exit flow/floorplan.py [INPUT_ODB OUTPUT_ODB]
  INPUT_ODB   linked netlist database (default $BUILD_DIR/2_1_floorplan.odb)
  OUTPUT_ODB  floorplanned database (default $BUILD_DIR/2_floorplan.odb)
  environment: BUILD_DIR, MACRO_NAME"""

# Floorplan rules of the specification
UTILIZATION = 0.53
ASPECT = 1.5
LANES = 4
SLOTS = 4
WEST_STRIP = 110.0
EAST_STRIP_SHARE = 200.0
LANE_CHANNEL_SHARE = 245.0
BACK_TO_BACK = 20.0
MID_CHANNEL = 150.0
EDGE_BAR_WIDTH = 20.0

# Margins of this floorplan
BAR_GAP = 5.0
SIDE_MARGIN = 10.0
MACRO_HALO = 5.0


def fail(message):
    print(f"floorplan: ERROR {message}")
    sys.exit(1)


def environment(name):
    if name not in os.environ:
        print(USAGE)
        fail(f"environment variable {name} is not set")
    return os.environ[name]


def lane_and_slot(name):
    # Take the lane from the first level naming a lane and the slot from the next indexed level
    levels = re.split(r"[./]", name.replace("\\", ""))
    indices = [(level, re.search(r"\d+", level)) for level in levels]
    for position, (level, index) in enumerate(indices):
        if index and "lane" in level.lower():
            slot = next((i for _, i in indices[position + 1:] if i), None)
            return (int(index.group()), int(slot.group())) if slot else None
    return None


def choose_orientation(master, pins_east, bit0_south):
    # Pick the quarter turn that faces the pins and puts bit 0 where asked
    bit0 = master.findMTerm("A_DOUT[0]")
    if bit0 is None:
        fail(f"{master.getName()} has no pin A_DOUT[0]")
    bit0_box = bit0.getBBox()
    for orient in ("R90", "R270", "MXR90", "MYR90"):
        transform = odb.dbTransform(orient)
        corner = odb.Point(master.getWidth(), master.getHeight())
        transform.apply(corner)
        pin = odb.Point(bit0_box.xCenter(), bit0_box.yCenter())
        transform.apply(pin)
        x_low = min(0, corner.x())
        y_low = min(0, corner.y())
        on_east = pin.x() - x_low > abs(corner.x()) / 2
        in_south = pin.y() - y_low < abs(corner.y()) / 2
        if on_east == pins_east and in_south == bit0_south:
            return orient
    fail(f"no quarter turn of {master.getName()} puts its pins as required")


build_dir = environment("BUILD_DIR")
macro_name = environment("MACRO_NAME")
if len(sys.argv) == 3:
    input_odb, output_odb = sys.argv[1:]
elif len(sys.argv) == 1:
    input_odb = f"{build_dir}/2_1_floorplan.odb"
    output_odb = f"{build_dir}/2_floorplan.odb"
else:
    print(USAGE)
    fail("expected no argument or two")

# Read the netlist database
print(f"floorplan: reading {input_odb}")
if not os.path.exists(input_odb):
    fail(f"{input_odb} does not exist")
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(input_odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
site = next((s for lib in tech.getDB().getLibs() for s in lib.getSites() if s.getName() == "CoreSite"), None)
if site is None:
    fail("site CoreSite not found")
site_width = site.getWidth() / dbu
row_height = site.getHeight() / dbu

# Measure cell and macro area
cell_area = 0.0
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu**2
    if master.getName() == macro_name:
        macros.append(inst)
    elif master.isBlock():
        fail(f"unexpected block {inst.getName()} of {master.getName()}")
    elif master.isCore():
        cell_area += area
    else:
        fail(f"{inst.getName()} of {master.getName()} is neither a cell nor the macro")
if len(macros) != LANES * SLOTS:
    fail(f"found {len(macros)} instances of {macro_name}, expected {LANES * SLOTS}")
macro_master = macros[0].getMaster()
macro_long = macro_master.getWidth() / dbu
macro_short = macro_master.getHeight() / dbu
macro_area = len(macros) * macro_long * macro_short
print(f"floorplan: standard-cell area {cell_area:.0f} um2, macro area {macro_area:.0f} um2")

# Assign every macro its lane and slot
placement = {}
for inst in macros:
    key = lane_and_slot(inst.getName())
    if key is None or key[0] >= LANES or key[1] >= SLOTS:
        fail(f"cannot tell the lane and slot of {inst.getName()}")
    if key in placement:
        fail(f"{inst.getName()} and {placement[key].getName()} both claim lane {key[0]} slot {key[1]}")
    placement[key] = inst
print(f"floorplan: {len(placement)} macros assigned to lanes and slots")

# Size the core so that the die, with its margins for the edge bars, is 3 : 2
core_lx = math.ceil(SIDE_MARGIN / site_width) * site_width
core_ly = math.ceil((2 * EDGE_BAR_WIDTH + 4 * BAR_GAP) / row_height) * row_height
core_area = (cell_area + macro_area) / UTILIZATION
offset = 2 * ASPECT * core_ly - 2 * core_lx
height = (-offset + math.sqrt(offset**2 + 4 * ASPECT * core_area)) / (2 * ASPECT)
core_height = round(height / row_height) * row_height
core_width = round(core_area / core_height / site_width) * site_width
print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um, "
      f"utilization {100 * (cell_area + macro_area) / (core_width * core_height):.2f}%")

# Share the width between strips, lanes and channels
turned_width = macro_short
turned_height = macro_long
shared = core_width - WEST_STRIP - LANES * 2 * turned_width - (LANES - 1) * BACK_TO_BACK
lane_channel = shared * LANE_CHANNEL_SHARE / (LANES * LANE_CHANNEL_SHARE + EAST_STRIP_SHARE)
east_strip = shared - LANES * lane_channel
edge_rows = (core_height - 2 * turned_height - MID_CHANNEL) / 2
if lane_channel < 2 * MACRO_HALO or edge_rows < 0:
    least_height = 2 * turned_height + MID_CHANNEL
    least_cells = UTILIZATION * ASPECT * least_height**2 - macro_area
    fail(f"the core is too small for the macro columns (lane channel {lane_channel:.1f} um, "
         f"edge rows {edge_rows:.1f} um): the columns need at least {least_cells:.0f} um2 of cells")
print(f"floorplan: west strip {WEST_STRIP:.1f}, lane channel {lane_channel:.1f}, "
      f"east strip {east_strip:.1f}, mid channel {MID_CHANNEL:.1f}, edge rows {edge_rows:.1f} um")

# Set die and core, with room north and south for two edge bars, their gaps and the jumper vias
die_width = core_width + 2 * core_lx
die_height = core_height + 2 * core_ly
print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um, width : height = {die_width / die_height:.3f}")
design.evalTclString(
    f"initialize_floorplan -site CoreSite -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{core_lx:.3f} {core_ly:.3f} {core_lx + core_width:.3f} {core_ly + core_height:.3f}}}")

# Make routing tracks on the cell grid
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    design.evalTclString(f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
design.evalTclString("make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28")

# Place the macros column by column
core = block.getCoreArea()
orientations = {
    0: choose_orientation(macro_master, pins_east=True, bit0_south=True),
    1: choose_orientation(macro_master, pins_east=False, bit0_south=True),
    2: choose_orientation(macro_master, pins_east=True, bit0_south=False),
    3: choose_orientation(macro_master, pins_east=False, bit0_south=False),
}
south_y = core.yMin() / dbu + edge_rows
north_y = south_y + turned_height + MID_CHANNEL
for lane in range(LANES):
    lane_x = core.xMin() / dbu + WEST_STRIP + lane * (2 * turned_width + lane_channel + BACK_TO_BACK)
    for slot in range(SLOTS):
        x = lane_x if slot % 2 == 0 else lane_x + turned_width + lane_channel
        y = north_y if slot < 2 else south_y
        x_dbu = core.xMin() + round((x - core.xMin() / dbu) / site_width) * site.getWidth()
        y_dbu = core.yMin() + round((y - core.yMin() / dbu) / row_height) * site.getHeight()
        inst = placement[(lane, slot)]
        inst.setOrient(orientations[slot])
        inst.setLocation(x_dbu, y_dbu)
        inst.setPlacementStatus("FIRM")
        halo = round(MACRO_HALO * dbu)
        odb.dbBox_create(inst, halo, halo, halo, halo)
        print(f"floorplan: lane {lane} slot {slot} {orientations[slot]:5} at "
              f"({x_dbu / dbu:.2f}, {y_dbu / dbu:.2f}) {inst.getName()}")

# Block the gaps between back-to-back macros
blockages = 0
for lane in range(LANES - 1):
    for east_slot, west_slot in ((1, 0), (3, 2)):
        west_box = placement[(lane, east_slot)].getBBox()
        east_box = placement[(lane + 1, west_slot)].getBBox()
        odb.dbBlockage_create(block, west_box.xMax(), min(west_box.yMin(), east_box.yMin()),
                              east_box.xMin(), max(west_box.yMax(), east_box.yMax()))
        blockages += 1
print(f"floorplan: {blockages} placement blockages between back-to-back macros")

# Cut rows around the macros and drop slivers in the gaps
rows_before = len(block.getRows())
design.evalTclString(
    f"cut_rows -halo_width_x {MACRO_HALO} -halo_width_y {MACRO_HALO} -row_min_width {BACK_TO_BACK}")
print(f"floorplan: rows cut around the macros, {rows_before} rows became {len(block.getRows())}")

# Check the result
used = cell_area + macro_area
core = block.getCoreArea()
utilization = 100 * used / (core.dx() * core.dy() / dbu**2)
print(f"floorplan: utilization {utilization:.2f}% of the core")
if abs(utilization - 100 * UTILIZATION) > 1.0:
    fail(f"utilization {utilization:.2f}% is off the target {100 * UTILIZATION:.0f}%")

design.writeDb(output_odb)
print(f"floorplan: wrote {output_odb}")
