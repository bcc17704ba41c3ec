# Yaupon-PKT floorplan and scan target check
import argparse
import os
import re
import sys

import odb

USAGE = """openroad -python -exit scripts/check_floorplan.py [options]
  --floorplan ODB  floorplan database (default $BUILD_DIR/2_floorplan.odb)
  --placed ODB     placed database (default $BUILD_DIR/5_2_stitch.odb)
  --settings FILE  flow settings with MIN_ROUTING_LAYER and MAX_ROUTING_LAYER (default flow/settings.mk)
  --chains FILE    chain table from scan stitching (default $BUILD_DIR/chains.txt)
  --modules FILE   module of every cell from the regions stage (default $BUILD_DIR/4_1_modules.tsv)
  --legal ODB      legalized database for the side-strip, region and lane-net checks (skipped without it)
  environment: BUILD_DIR, MACRO_NAME
Exits non-zero when any check fails or any input is missing."""

# Targets of the specification
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
LANES = 4
SLOTS = 4
WEST_REACH = 300.0
BACK_TO_BACK = 20.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = ["Metal1", "Metal5", "TopMetal1"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]
NORTH_PADS = [1 / 6, 1 / 2, 5 / 6]
SOUTH_PADS = [1 / 3, 2 / 3]
CHAIN_GROUPS = 4
CHAINS_PER_GROUP = 4
CHAIN_SPREAD = 0.05

# Distance from its module's region within which a cell counts as placed in it
REGION_REACH = 20.0

# Margin of this floorplan: a side strip is open to placement only this far beyond its first and last pin
STRIP_MARGIN = 250.0

failures = []


def report(name, passed, detail):
    print(f"check {name:24} {'PASS' if passed else 'FAIL'}  {detail}")
    if not passed:
        failures.append(name)


def finish():
    print(f"check_floorplan: {len(failures)} failed" + (": " + ", ".join(failures) if failures else ""))
    sys.exit(1 if failures else 0)


def read_block(path, name):
    if not os.path.exists(path):
        report(name, False, f"{path} does not exist")
        return None
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        report(name, False, f"{path} holds no design")
        return None
    print(f"check_floorplan: read {path}")
    return db.getChip().getBlock()


def lane_and_slot(name):
    # Take the lane from the first level naming a lane and the slot from the next indexed level
    levels = re.split(r"[./]", name.replace("\\", ""))
    indices = [(level, re.search(r"\d+", level)) for level in levels]
    for position, (level, index) in enumerate(indices):
        if index and "lane" in level.lower():
            slot = next((i for _, i in indices[position + 1:] if i), None)
            return (int(index.group()), int(slot.group())) if slot else None
    return None


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def areas(block, macro_name):
    cells = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.getName() == macro_name:
            macros += area
        elif master.isCore():
            cells += area
    return um(um(cells, block), block), um(um(macros, block), block)


def check_outline(block, macro_name):
    # Utilization and outline at the floorplan stage
    cells, macros = areas(block, macro_name)
    core = block.getCoreArea()
    width = um(core.dx(), block)
    height = um(core.dy(), block)
    utilization = 100 * (cells + macros) / (width * height)
    report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{utilization:.2f}% (cells {cells:.0f} um2 and macros {macros:.0f} um2 over core "
           f"{width:.2f} x {height:.2f} um), target {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}%")
    die = block.getDieArea()
    die_width = um(die.dx(), block)
    die_height = um(die.dy(), block)
    aspect = die_width / die_height
    report("outline", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE and die_width > die_height,
           f"die {die_width:.2f} x {die_height:.2f} um ({die_width * die_height:.0f} um2), width : height = "
           f"{aspect:.3f}, target {ASPECT} within {100 * ASPECT_TOLERANCE:.0f}% with the long edges north and south")


def find_macros(block, macro_name):
    placement = {}
    problems = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != macro_name:
            continue
        key = lane_and_slot(inst.getName())
        if key is None or key[0] >= LANES or key[1] >= SLOTS or key in placement:
            problems.append(inst.getName())
        else:
            placement[key] = inst
    passed = not problems and len(placement) == LANES * SLOTS
    report("macro names", passed, f"{len(placement)} of {LANES * SLOTS} macros assigned to a lane and slot"
           + (", unassigned: " + " ".join(problems) if problems else ""))
    return placement if passed else None


def check_macros(block, placement):
    # Placement status, grid and overlaps
    grid = block.getDataBase().getTech().getManufacturingGrid()
    core = block.getCoreArea()
    problems = []
    boxes = {key: inst.getBBox() for key, inst in placement.items()}
    for key, inst in placement.items():
        box = boxes[key]
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"lane {key[0]} slot {key[1]} is {inst.getPlacementStatus()}")
        x, y = inst.getLocation()
        if x % grid or y % grid:
            problems.append(f"lane {key[0]} slot {key[1]} is off the manufacturing grid")
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            problems.append(f"lane {key[0]} slot {key[1]} leaves the core")
        for other, other_box in boxes.items():
            if other > key and box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax() \
                    and box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax():
                problems.append(f"lane {key[0]} slot {key[1]} overlaps lane {other[0]} slot {other[1]}")
    report("macro placement", not problems, "fixed, on grid, inside the core, no overlap" if not problems
           else "; ".join(problems))

    # Columns from west to east and sides within each lane
    problems = []
    middle = (max(boxes[(lane, slot)].yMax() for lane in range(LANES) for slot in (2, 3))
              + min(boxes[(lane, slot)].yMin() for lane in range(LANES) for slot in (0, 1))) / 2
    for lane in range(LANES):
        west = [boxes[(lane, slot)] for slot in (0, 2)]
        east = [boxes[(lane, slot)] for slot in (1, 3)]
        if max(b.xMax() for b in west) > min(b.xMin() for b in east):
            problems.append(f"lane {lane}: slots 0 and 2 are not west of slots 1 and 3")
        if lane + 1 < LANES:
            next_west = min(boxes[(lane + 1, slot)].xMin() for slot in range(SLOTS))
            if max(b.xMax() for b in east) > next_west:
                problems.append(f"lane {lane + 1} does not stand east of lane {lane}")
        for slot in range(SLOTS):
            box = boxes[(lane, slot)]
            north = box.yMin() > middle
            if north != (slot < 2):
                problems.append(f"lane {lane} slot {slot} is in the wrong half")
            if box.getDX() > box.getDY():
                problems.append(f"lane {lane} slot {slot} is not turned a quarter turn")
    report("macro columns", not problems, "lanes 0 to 3 west to east, slots 0 and 1 north, 0 and 2 west"
           if not problems else "; ".join(problems))

    # Pin edge and bit order of each macro
    problems = []
    for (lane, slot), inst in sorted(placement.items()):
        box = boxes[(lane, slot)]
        facing_east = slot % 2 == 0
        edge = box.xMax() if facing_east else box.xMin()
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getBBox()
            if abs((pin.xMax() if facing_east else pin.xMin()) - edge) > block.getDbUnitsPerMicron():
                problems.append(f"lane {lane} slot {slot} pin {iterm.getMTerm().getName()} "
                                f"is not on its {'east' if facing_east else 'west'} edge")
                break
        low = inst.findITerm("A_DOUT[0]").getBBox().yCenter()
        high = inst.findITerm("A_DOUT[31]").getBBox().yCenter()
        if abs(low - middle) > abs(high - middle):
            problems.append(f"lane {lane} slot {slot} turns bit 0 away from the mid channel")
    orients = " ".join(f"{slot}:{placement[(0, slot)].getOrient()}" for slot in range(SLOTS))
    report("macro orientation", not problems, f"pins face the lane channel, bit 0 toward the mid channel "
           f"(lane 0 slots {orients})" if not problems else "; ".join(problems))
    return middle


def check_keepouts(block, placement):
    problems = []
    for key, inst in sorted(placement.items()):
        halo = inst.getHalo()
        if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) <= 0:
            problems.append(f"lane {key[0]} slot {key[1]} has no halo")
    for row in block.getRows():
        box = row.getBBox()
        for key, inst in placement.items():
            macro = inst.getBBox()
            if box.xMin() < macro.xMax() and macro.xMin() < box.xMax() \
                    and box.yMin() < macro.yMax() and macro.yMin() < box.yMax():
                problems.append(f"row {row.getName()} runs under lane {key[0]} slot {key[1]}")
    blockages = [b for b in block.getBlockages() if not b.isSoft()]
    gaps = 0
    for lane in range(LANES - 1):
        for east_slot, west_slot in ((1, 0), (3, 2)):
            left = placement[(lane, east_slot)].getBBox()
            right = placement[(lane + 1, west_slot)].getBBox()
            gap = um(right.xMin() - left.xMax(), block)
            if abs(gap - BACK_TO_BACK) > 1.0:
                problems.append(f"lanes {lane} and {lane + 1} stand {gap:.2f} um apart")
            low = max(left.yMin(), right.yMin())
            high = min(left.yMax(), right.yMax())
            covered = any(b.getBBox().xMin() <= left.xMax() and b.getBBox().xMax() >= right.xMin()
                          and b.getBBox().yMin() <= low and b.getBBox().yMax() >= high for b in blockages)
            if not covered:
                problems.append(f"no placement blockage between lanes {lane} and {lane + 1} (slots {east_slot}, "
                                f"{west_slot})")
            rows = [row.getName() for row in block.getRows()
                    if row.getBBox().xMax() > left.xMax() and row.getBBox().xMin() < right.xMin()
                    and row.getBBox().yMax() > low and row.getBBox().yMin() < high]
            if rows:
                problems.append(f"{len(rows)} rows between lanes {lane} and {lane + 1}, e.g. {rows[0]}")
            gaps += 1
    report("keep-outs", not problems, f"halos on all macros, rows cut around them, {gaps} back-to-back gaps "
           "blocked and without rows" if not problems else "; ".join(problems[:6]))


def check_strips(block, placement):
    # Every standard cell in a side strip, fill aside, lies along that strip's pins, so that no lane's logic sits
    # across the lane's outer macro column from the pins it serves. Global placement reaches a little into the
    # blocked parts, so this reads a legalized database.
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    macro_west = min(inst.getBBox().xMin() for inst in placement.values())
    macro_east = max(inst.getBBox().xMax() for inst in placement.values())
    spans = {"west": [], "east": []}
    for bterm in block.getBTerms():
        box = pin_box(bterm)
        if bterm.getSigType() in ("POWER", "GROUND") or box is None:
            continue
        if box.xMin() == die.xMin():
            spans["west"].append((box.yMin() + box.yMax()) / 2)
        elif box.xMax() == die.xMax():
            spans["east"].append((box.yMin() + box.yMax()) / 2)
    problems = []
    inside = {"west": 0, "east": 0}
    for side in ("west", "east"):
        if not spans[side]:
            problems.append(f"no signal pin on the {side} edge")
    if not problems:
        windows = {side: (min(ys) - STRIP_MARGIN * dbu, max(ys) + STRIP_MARGIN * dbu) for side, ys in spans.items()}
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or inst.getMaster().isFiller() or not inst.isPlaced():
                continue
            box = inst.getBBox()
            x = (box.xMin() + box.xMax()) / 2
            y = (box.yMin() + box.yMax()) / 2
            side = "west" if core.xMin() <= x < macro_west else "east" if macro_east < x <= core.xMax() else None
            if side is None:
                continue
            inside[side] += 1
            low, high = windows[side]
            if not low <= y <= high:
                problems.append(f"{inst.getName()} at ({x / dbu:.1f}, {y / dbu:.1f}) um lies in the {side} strip "
                                f"beyond {STRIP_MARGIN:.0f} um of its pins")
    report("side strips", not problems, f"{inside['west']} cells in the west strip and {inside['east']} in the east "
           f"strip, all within {STRIP_MARGIN:.0f} um of their pins" if not problems
           else f"{len(problems)} problems: " + "; ".join(problems[:4]))


def netlist_driver(net, labels):
    # Follow a net back through added buffers and inverters to the netlist cell that drives it
    for _ in range(64):
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0]
        if inst.getName() in labels:
            return inst.getName()
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        if len(inputs) != 1:
            return None
        net = inputs[0]
    return None


def check_regions(block, macro_name, modules_path):
    # Every cell of the netlist lies in or beside its module's region, and no net of one lane leaves the lane's
    # channel except through the mid channel. Buffers that later stages add belong to no module.
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
    import regions
    dbu = block.getDbUnitsPerMicron()
    if not os.path.exists(modules_path):
        report("module regions", False, f"{modules_path} does not exist")
        report("lane nets", False, f"{modules_path} does not exist")
        return
    labels = regions.read_modules(modules_path)
    boxes = regions.module_regions(block, macro_name)
    # A lane's cells at macro pins beyond its core are fenced north and south of the core, but global placement
    # keeps a fence of two boxes only to their bounding box, so they may lie anywhere in the lane's channel
    allowed = {module: list(areas) + boxes.get(module + "_core", []) for module, areas in boxes.items()}
    reach = REGION_REACH * dbu
    outside = {}
    examples = []
    for inst in block.getInsts():
        module = labels.get(inst.getName())
        master = inst.getMaster()
        if module not in boxes or master.isBlock() or master.isFiller() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        if not any(area[0] - reach <= x <= area[2] + reach and area[1] - reach <= y <= area[3] + reach
                   for area in allowed[module]):
            outside[module] = outside.get(module, 0) + 1
            if len(examples) < 4:
                examples.append(f"{inst.getName()} ({module}) at ({x / dbu:.1f}, {y / dbu:.1f}) um")
    count = sum(outside.values())
    report("module regions", count == 0, f"every cell within {REGION_REACH:.0f} um of its module's region"
           if count == 0 else f"{count} cells farther than {REGION_REACH:.0f} um from their module's region ("
           + ", ".join(f"{module} {number}" for module, number in sorted(outside.items())) + "): "
           + "; ".join(examples))

    # Lane nets
    mid_low, mid_high = regions.mid_channel(block, macro_name)
    leaving = {}
    examples = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        # A lane's core and its edge boxes share the lane's channel
        modules = {re.sub(r"_core$", "", labels[iterm.getInst().getName()]) for iterm in net.getITerms()
                   if iterm.getInst().getName() in labels}
        source = netlist_driver(net, labels)
        if source is not None:
            modules.add(re.sub(r"_core$", "", labels[source]))
        if len(modules) != 1 or net.getBTerms() or source is None:
            continue
        module = modules.pop()
        if not module or not module.startswith("lane"):
            continue
        channel = boxes[module][0]
        for iterm in net.getITerms():
            ok, x, y = iterm.getAvgXY()
            if not ok:
                continue
            if channel[0] - reach <= x <= channel[2] + reach or mid_low <= y <= mid_high:
                continue
            leaving[module] = leaving.get(module, 0) + 1
            if len(examples) < 4:
                examples.append(f"{net.getName()} ({module}) at {iterm.getInst().getName()} "
                                f"({x / dbu:.1f}, {y / dbu:.1f}) um")
            break
    # Lane-to-lane nets that cannot take the mid channel
    columns = sorted({(inst.getBBox().xMin(), inst.getBBox().xMax()) for inst in block.getInsts()
                      if inst.getMaster().getName() == macro_name})
    crossing = 0
    crossing_examples = []
    for net in block.getNets():
        lanes = {int(re.sub(r"\D", "", labels[iterm.getInst().getName()]))
                 for iterm in net.getITerms() if iterm.getInst().getName() in labels
                 and labels[iterm.getInst().getName()].startswith(("lane", "chain"))}
        if len(lanes) < 2:
            continue
        points = [iterm.getAvgXY()[1:] for iterm in net.getITerms() if iterm.getAvgXY()[0]]
        xs = [x for x, _ in points]
        if not (all(y > mid_high for _, y in points) or all(y < mid_low for _, y in points)):
            continue
        if any(min(xs) < low and high < max(xs) for low, high in columns):
            crossing += 1
            if len(crossing_examples) < 4:
                crossing_examples.append(f"{net.getName()} (lanes {sorted(lanes)})")
    report("macro crossings", crossing == 0, "no net between lanes crosses a macro column outside the mid channel"
           if crossing == 0 else f"{crossing} nets between lanes cross a macro column north or south of the mid "
           "channel: " + "; ".join(crossing_examples))

    count = sum(leaving.values())
    report("lane nets", count == 0, "no net of one lane has a pin outside its channel or the mid channel"
           if count == 0 else f"{count} nets of one lane reach outside its channel and the mid channel ("
           + ", ".join(f"{module} {number}" for module, number in sorted(leaving.items())) + "): "
           + "; ".join(examples))


def pin_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    return boxes[0] if boxes else None


def check_pins(block, middle):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    problems = []
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        box = pin_box(bterm)
        if box is None or bterm.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED"):
            problems.append(f"{name} is not placed")
            continue
        layer = box.getTechLayer().getName()
        if layer not in PIN_LAYERS:
            problems.append(f"{name} is on {layer}")
        west = re.match(r"(ts_\w+|core_clk|core_rst_n)(\[\d+\])?$", name)
        east = re.match(r"(m_axis_\w+|result_clk|result_rst_n|scan_\w+|test_mode|bist_\w+)(\[\d+\])?$", name)
        if west:
            if box.xMin() != die.xMin():
                problems.append(f"{name} is not on the west edge")
        elif east:
            if box.xMax() != die.xMax():
                problems.append(f"{name} is not on the east edge")
        else:
            problems.append(f"{name} belongs to no interface")
        places[name] = (box.yMin() + box.yMax()) / 2

    # West edge order and reach
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    channel_low = max(b.yMax() for b in macros if b.yMax() < middle)
    channel_high = min(b.yMin() for b in macros if b.yMin() > middle)
    lanes = len([n for n in places if n.startswith("ts_valid[")])
    spans = []
    for lane in range(lanes):
        ys = []
        for base in ("ts_valid", "ts_pixel", "ts_bin"):
            width = len([n for n in places if n.startswith(base + "[")])
            per_lane = width // lanes if lanes else 0
            ys += [places[f"{base}[{bit}]"] for bit in range(lane * per_lane, (lane + 1) * per_lane)
                   if f"{base}[{bit}]" in places]
        spans.append((min(ys), max(ys)) if ys else None)
    if lanes == 0 or None in spans:
        problems.append("ts_valid, ts_pixel or ts_bin pins are missing")
    else:
        for lane in range(lanes - 1):
            if spans[lane][1] >= spans[lane + 1][0]:
                problems.append(f"lane {lane} pins are not south of lane {lane + 1} pins")
        for name in ("core_clk", "core_rst_n"):
            if name not in places or not spans[lanes // 2 - 1][1] < places[name] < spans[lanes // 2][0]:
                problems.append(f"{name} is not in the middle of the west pins")
    west_ys = [y for n, y in places.items() if re.match(r"ts_|core_", n)]
    reach = max(max(channel_low - min(west_ys), 0), max(max(west_ys) - channel_high, 0)) / dbu if west_ys else 0
    if reach > WEST_REACH:
        problems.append(f"west pins reach {reach:.1f} um beyond the mid channel")

    # East edge: result port at the mid channel, test pins north and south
    result = [y for n, y in places.items() if re.match(r"m_axis_|result_", n)]
    test = [y for n, y in places.items() if re.match(r"scan_|test_mode|bist_", n)]
    if not result or not test:
        problems.append("result or test pins are missing")
    else:
        center = (channel_low + channel_high) / 2
        if not min(result) <= center <= max(result):
            problems.append("the result pins do not straddle the mid channel")
        if any(min(result) <= y <= max(result) for y in test):
            problems.append("test pins lie among the result pins")
        if not (any(y > max(result) for y in test) and any(y < min(result) for y in test)):
            problems.append("test pins are not both north and south of the result pins")
    report("signal pins", not problems, f"{len(places)} pins on their edges and on Metal2 to Metal5, west pins "
           f"within {reach:.0f} um of the mid channel" if not problems else "; ".join(problems[:6]))


def check_supply_pins(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    problems = []
    for net_name in ("VDD", "VSS"):
        bterm = block.findBTerm(net_name)
        if bterm is None:
            problems.append(f"no {net_name} pin")
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        layers = {box.getTechLayer().getName() for box in boxes}
        if layers != {"TopMetal1"}:
            problems.append(f"{net_name} pins on {' '.join(sorted(layers))}")
        north = sorted(um((box.xMin() + box.xMax()) / 2 - die.xMin(), block) / um(die.dx(), block)
                       for box in boxes if box.yMin() >= core.yMax())
        south = sorted(um((box.xMin() + box.xMax()) / 2 - die.xMin(), block) / um(die.dx(), block)
                       for box in boxes if box.yMax() <= core.yMin())
        half = max((box.getDX() for box in boxes), default=0) / 2 / die.dx()
        if len(boxes) != 5 or len(north) != 3 or len(south) != 2 \
                or any(abs(a - b) > half for a, b in zip(north, NORTH_PADS)) \
                or any(abs(a - b) > half for a, b in zip(south, SOUTH_PADS)):
            problems.append(f"{net_name} pads at north {[round(x, 3) for x in north]}, "
                            f"south {[round(x, 3) for x in south]} of the width")
    report("supply pins", not problems, "five TopMetal1 pads a rail, three north and two south"
           if not problems else "; ".join(problems))


def read_settings(path):
    values = {}
    with open(path) as settings:
        for line in settings:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def check_layers(block, settings_path):
    tech = block.getDataBase().getTech()

    # Signal layers in the flow settings
    if not os.path.exists(settings_path):
        report("routing layers", False, f"{settings_path} does not exist")
    else:
        values = read_settings(settings_path)
        low = values.get("MIN_ROUTING_LAYER")
        high = values.get("MAX_ROUTING_LAYER")
        passed = low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1]
        report("routing layers", passed, f"settings give signals {low} to {high}, allowed "
               f"{SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}" if low and high
               else f"{settings_path} sets no MIN_ROUTING_LAYER and MAX_ROUTING_LAYER")
    high_level = block.getMaxRoutingLayer()
    if high_level > 0:
        name = tech.findRoutingLayer(high_level).getName()
        report("database routing layer", name in SIGNAL_LAYERS, f"the database limits signals to {name}")

    # Grid layers and the chip's layers
    problems = []
    used = set()
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    for layer in (via.getTopLayer(), via.getBottomLayer()):
                        if layer.getName() in CHIP_LAYERS:
                            problems.append(f"{net.getName()} has a via to {layer.getName()}")
                    continue
                layer = box.getTechLayer().getName()
                used.add(layer)
                if not net.getSigType() in ("POWER", "GROUND"):
                    problems.append(f"signal net {net.getName()} has a special wire")
                elif layer not in GRID_LAYERS:
                    problems.append(f"{net.getName()} has a strap on {layer}")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() in CHIP_LAYERS:
                    problems.append(f"pin {bterm.getName()} is on {box.getTechLayer().getName()}")
    if not used:
        problems.append("the database has no power grid")
    report("grid layers", not problems, f"grid on {' '.join(sorted(used))}, nothing on TopMetal2"
           if not problems else "; ".join(sorted(set(problems))[:6]))


def read_chains(path):
    # Read the table that scan stitching writes: a header, one row a chain, FAIL rows and a result row
    chains = []
    problems = []
    header = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if not words:
                continue
            if header is None:
                header = [word.lower() for word in words]
                if not {"chain", "group", "length"} <= set(header):
                    raise ValueError(f"{path} line {number} is no header naming chain, group and length")
            elif words[0] == "FAIL":
                problems.append("stitching reports " + " ".join(words[1:]))
            elif words[0] == "result":
                if words[1:] != ["PASS"]:
                    problems.append("stitching result " + " ".join(words[1:]))
            elif len(words) == len(header) and all(re.fullmatch(r"\d+", words[header.index(key)])
                                                   for key in ("chain", "group", "length")):
                row = dict(zip(header, words))
                chains.append((int(row["chain"]), int(row["group"]), int(row["length"])))
            else:
                raise ValueError(f"{path} line {number} cannot be read: {line.strip()}")
    if header is None:
        raise ValueError(f"{path} is empty")
    return chains, problems


def scan_stitched(block):
    # Follow each scan input through buffers to a scan data pin
    nets = [bterm.getNet() for bterm in block.getBTerms()
            if re.fullmatch(r"scan_in\[\d+\]", bterm.getName()) and bterm.getNet() is not None]
    for _ in range(8):
        following = []
        for net in nets:
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                if iterm.getMTerm().getName() in ("SCD", "SI"):
                    return True
                if re.search(r"_(buf|inv|dlygate)\w*_\d+$", iterm.getInst().getMaster().getName()):
                    following += [out.getNet() for out in iterm.getInst().getITerms()
                                  if out.isOutputSignal() and out.getNet() is not None]
        nets = following
    return False


def check_chains(block, chains_path):
    stitched = scan_stitched(block)
    if not os.path.exists(chains_path):
        if stitched:
            report("scan chains", False, f"the scan inputs are stitched but {chains_path} does not exist")
        else:
            print(f"check {'scan chains':24} NOT YET  no scan input drives a register and {chains_path} "
                  "does not exist")
        return
    try:
        chains, problems = read_chains(chains_path)
    except ValueError as error:
        report("scan chains", False, str(error))
        return
    numbers = sorted(chain for chain, _, _ in chains)
    if numbers != list(range(CHAIN_GROUPS * CHAINS_PER_GROUP)):
        problems.append(f"chains {numbers}, expected 0 to {CHAIN_GROUPS * CHAINS_PER_GROUP - 1}")
    for group in range(CHAIN_GROUPS):
        members = [chain for chain, g, _ in chains if g == group]
        if sorted(members) != [group * CHAINS_PER_GROUP + i for i in range(CHAINS_PER_GROUP)]:
            problems.append(f"group {group} holds chains {sorted(members)}")
    lengths = [length for _, _, length in chains]
    spread = (max(lengths) - min(lengths)) / max(lengths) if lengths and min(lengths) > 0 else float("inf")
    if spread > CHAIN_SPREAD:
        problems.append(f"lengths {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} "
                        f"differ by {100 * spread:.1f}%")
    report("scan chains", not problems, f"{len(chains)} chains, 4 in each group, lengths {min(lengths)} to "
           f"{max(lengths)} ({100 * spread:.1f}%)" if not problems else "; ".join(problems))


def main():
    build_dir = os.environ.get("BUILD_DIR", "build/flow")
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("--floorplan", default=f"{build_dir}/2_floorplan.odb")
    parser.add_argument("--placed", default=f"{build_dir}/5_2_stitch.odb")
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--chains", default=f"{build_dir}/chains.txt")
    parser.add_argument("--modules", default=f"{build_dir}/4_1_modules.tsv")
    parser.add_argument("--legal", help="legalized database for the side-strip check, which is skipped without it")
    args = parser.parse_args()
    macro_name = os.environ.get("MACRO_NAME")
    if not macro_name:
        print(USAGE)
        report("environment", False, "MACRO_NAME is not set")
        finish()

    # Floorplan stage
    block = read_block(args.floorplan, "floorplan database")
    if block is not None:
        check_outline(block, macro_name)

    # Placed design
    block = read_block(args.placed, "placed database")
    if block is not None:
        placement = find_macros(block, macro_name)
        if placement is not None:
            middle = check_macros(block, placement)
            check_keepouts(block, placement)
            check_pins(block, middle)
        check_supply_pins(block)
        check_layers(block, args.settings)
        check_chains(block, args.chains)

    # Legalized design
    if args.legal is None:
        for name in ("side strips", "module regions", "macro crossings", "lane nets"):
            print(f"check {name:24} SKIP  no legalized database given (--legal)")
    else:
        block = read_block(args.legal, "legalized database")
        if block is not None:
            placement = find_macros(block, macro_name)
            if placement is not None:
                check_strips(block, placement)
                check_regions(block, macro_name, args.modules)
    finish()


main()
