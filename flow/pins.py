# Yaupon-PKT pin placement
import os
import re
import sys

import odb
import openroad

USAGE = """usage: openroad -python -exit flow/pins.py [INPUT_ODB OUTPUT_ODB]
  INPUT_ODB   floorplanned database (default $BUILD_DIR/2_floorplan.odb)
  OUTPUT_ODB  database with placed pins (default: INPUT_ODB, rewritten)
  environment: BUILD_DIR, MACRO_NAME"""

# Pin rules of the specification
WEST_REACH = 300.0

# Pin field of this floorplan
PIN_LAYER = "Metal3"
PIN_PITCH = 5.04
GROUP_GAP = 2
PIN_SIZE = (1.0, 0.2)
# Reach of placement in a side strip beyond the strip's first and last pin
STRIP_MARGIN = 250.0


def fail(message):
    print(f"pins: ERROR {message}")
    sys.exit(1)


def environment(name):
    if name not in os.environ:
        print(USAGE)
        fail(f"environment variable {name} is not set")
    return os.environ[name]


def bus_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


def sort_bits(names):
    return sorted(names, key=lambda name: (bus_bit(name)[0], bus_bit(name)[1]))


def take(names, pattern):
    chosen = [name for name in names if re.fullmatch(pattern, name)]
    for name in chosen:
        names.remove(name)
    return sort_bits(chosen)


def place_edge(order, x, center, anchor):
    # Space the pins evenly and put the anchor pin on the mid channel
    layer = tech.getDB().getTech().findLayer(PIN_LAYER)
    grid = block.findTrackGrid(layer)
    origin, count, step = grid.getGridPatternY(0)
    pitch = round(PIN_PITCH * dbu / step) * step
    index = order.index(anchor) if anchor in order else len(order) // 2
    placed = []
    for position, name in enumerate(order):
        if name is None:
            continue
        y = center * dbu + (position - index) * pitch
        y = origin + round((y - origin) / step) * step
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} -location {{{x:.3f} {y / dbu:.3f}}} "
            f"-pin_size {{{PIN_SIZE[0]} {PIN_SIZE[1]}}} -force_to_die_boundary")
        placed.append(y / dbu)
    return min(placed), max(placed)


build_dir = environment("BUILD_DIR")
macro_name = environment("MACRO_NAME")
if len(sys.argv) == 3:
    input_odb, output_odb = sys.argv[1:]
elif len(sys.argv) == 1:
    input_odb = output_odb = f"{build_dir}/2_floorplan.odb"
else:
    print(USAGE)
    fail("expected no argument or two")

# Read the floorplan
print(f"pins: reading {input_odb}")
if not os.path.exists(input_odb):
    fail(f"{input_odb} does not exist")
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(input_odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# Find the mid channel between the north and south macros
macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == macro_name]
if not macros or any(not inst.isPlaced() for inst in macros):
    fail(f"the instances of {macro_name} are missing or not placed")
core = block.getCoreArea()
south = [inst.getBBox().yMax() for inst in macros if inst.getBBox().yMax() < core.yCenter()]
north = [inst.getBBox().yMin() for inst in macros if inst.getBBox().yMin() > core.yCenter()]
if not south or not north:
    fail("the macros do not stand in a north and a south half")
channel_low = max(south) / dbu
channel_high = min(north) / dbu
channel_center = (channel_low + channel_high) / 2
print(f"pins: mid channel from {channel_low:.2f} to {channel_high:.2f} um")

# Sort the timestamp ports by lane
names = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
lanes = len(take(list(names), r"ts_valid\[\d+\]"))
if lanes == 0:
    fail("no ts_valid port")
widths = {}
for name in names:
    base, bit = bus_bit(name)
    widths[base] = max(widths.get(base, 0), bit + 1)
west_lanes = []
for lane in range(lanes):
    group = []
    for base in ("ts_valid", "ts_pixel", "ts_bin"):
        per_lane = widths[base] // lanes
        group += [f"{base}[{bit}]" for bit in range(lane * per_lane, (lane + 1) * per_lane)]
    for name in group:
        if name not in names:
            fail(f"port {name} is missing")
        names.remove(name)
    west_lanes.append(group)
west_middle = take(names, r"ts_ctrl") + take(names, r"core_clk") + take(names, r"core_rst_n") + take(names, r"ts_stall")

# Centre the result clock and reset in the result port
data = take(names, r"m_axis_tdata\[\d+\]")
east_result = (data[:len(data) // 2] + take(names, r"m_axis_tuser\[\d+\]") + take(names, r"m_axis_tvalid")
               + take(names, r"result_clk") + take(names, r"result_rst_n") + take(names, r"m_axis_tready")
               + take(names, r"m_axis_tlast") + data[len(data) // 2:])

# Put the chains of scan groups 0 and 1 south of the result port and those of groups 2 and 3 north
scan_in = take(names, r"scan_in\[\d+\]")
scan_out = take(names, r"scan_out\[\d+\]")
half = len(scan_in) // 2
test_south = ([n for n in scan_in if bus_bit(n)[1] < half] + [n for n in scan_out if bus_bit(n)[1] < half]
              + take(names, r"bist_\w+"))
test_north = ([n for n in scan_in if bus_bit(n)[1] >= half] + [n for n in scan_out if bus_bit(n)[1] >= half]
              + take(names, r"scan_phase\[\d+\]") + take(names, r"scan_clk") + take(names, r"scan_en")
              + take(names, r"test_mode"))
if names:
    fail("no edge for ports " + " ".join(sort_bits(names)))

# Order each edge from south to north
west = []
for lane, group in enumerate(west_lanes):
    if lane == lanes // 2:
        west += [None] * GROUP_GAP + west_middle + [None] * GROUP_GAP
    elif lane > 0:
        west += [None] * GROUP_GAP
    west += sorted(group, key=lambda name: (name != f"ts_valid[{lane}]", bus_bit(name)))
east = test_south + [None] * GROUP_GAP + east_result + [None] * GROUP_GAP + test_north


west_span = place_edge(west, die.xMin() / dbu + PIN_SIZE[0] / 2, channel_center, "core_clk")
east_span = place_edge(east, die.xMax() / dbu - PIN_SIZE[0] / 2, channel_center, "result_clk")
print(f"pins: west edge {len([n for n in west if n])} pins from {west_span[0]:.2f} to {west_span[1]:.2f} um")
print(f"pins: east edge {len([n for n in east if n])} pins from {east_span[0]:.2f} to {east_span[1]:.2f} um")
if west_span[0] < channel_low - WEST_REACH or west_span[1] > channel_high + WEST_REACH:
    fail(f"west pins reach beyond {WEST_REACH:.0f} um of the mid channel")

# Open the side strips to placement only along their pins
# Global placement spreads a lane's logic into the strip beside it: run M put 653 cells of lane 3 into the east
# strip, across the lane's east macro column from the macro pins they serve, and 495 of that run's 772 router
# markers lay over that column, whose Metal5 tracks those nets had to share with the supply pin rows. The strips'
# own logic (ingress and dispatch in the west, readout, FIFO and test control in the east) serves the pins, which
# lie within the reach of the mid channel; the rest of each strip is blocked.
macro_west = min(inst.getBBox().xMin() for inst in macros)
macro_east = max(inst.getBBox().xMax() for inst in macros)
strips = [("west", core.xMin(), macro_west, west_span), ("east", macro_east, core.xMax(), east_span)]
for side, x_low, x_high, span in strips:
    low = max(core.yMin(), round((span[0] - STRIP_MARGIN) * dbu))
    high = min(core.yMax(), round((span[1] + STRIP_MARGIN) * dbu))
    odb.dbBlockage_create(block, x_low, core.yMin(), x_high, low)
    odb.dbBlockage_create(block, x_low, high, x_high, core.yMax())
    print(f"pins: {side} strip open to placement from {low / dbu:.2f} to {high / dbu:.2f} um, blocked north and south")

# Check that every signal port is placed
unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND")
            and bterm.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED")]
if unplaced:
    fail("ports left unplaced: " + " ".join(unplaced))

design.writeDb(output_odb)
print(f"pins: wrote {output_odb}")
