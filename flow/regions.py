# Module regions of the floorplan
import collections
import os
import re
import sys

import odb

# Nets above this many pins (clocks, resets, scan enable, broadcasts) carry no module
MAX_NET_PINS = 16

# Room left between a region and a macro edge, as the macro halo
MACRO_CLEARANCE = 5.0

# The last lane's chain stage sits in the mid channel over its east macro column and this far into the east strip
LAST_HOP_REACH = 60.0

# A lane's core reaches this far north and south of the mid channel
# Each macro's data pins run the whole 703 um of its edge (bit 0 toward the mid channel, bit 31 at the core's
# edge) and its address and control pins lie at its centre. With one fence over the whole channel, run R's lane
# logic spread evenly over its 1.6 mm, and its worst path ran 2.4 mm up and down the channel: wires cost it
# 2.05 ns (placed slack +1.19 ns without wires, -0.861 ns with them). The core fence keeps the lane's logic
# within reach of the macros' centres, and only the cells wired to a data pin beyond it sit at that pin.
LANE_CORE_REACH = 520.0

WEST_MODULES = ("u_ingress", "u_control", "u_mbist", "u_core_reset_sync", "u_core_reset_clock_mux")
EAST_MODULES = ("u_readout", "u_result_fifo", "u_scan_stagger", "u_result_reset_sync", "u_result_reset_clock_mux")


def module_of_name(name):
    # Tell a named cell's module from its instance path
    path = name.replace("\\", "")
    top = path.split(".")[0]
    lane = re.fullmatch(r"g_lane\[(\d+)\]", top)
    if lane:
        if ".g_chain_slot[" in path or path.endswith("chain_out_valid_reg") or ".chain_out_valid" in path:
            return f"chain{lane.group(1)}"
        return f"lane{lane.group(1)}"
    if top in WEST_MODULES:
        return "west"
    if top in EAST_MODULES:
        return "east"
    if re.fullmatch(r"scan_(in|out)_?\d*.*", top):
        return "east"
    return None


def spread(block, labels, max_pins):
    # Label the unlabelled cells ring by ring outward from the labelled ones
    neighbours = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        iterms = list(net.getITerms())
        if len(iterms) < 2 or (max_pins and len(iterms) > max_pins):
            continue
        names = [iterm.getInst().getName() for iterm in iterms]
        drivers = {iterm.getInst().getName() for iterm in iterms if iterm.isOutputSignal()}
        open_names = names if max_pins else [name for name in names if name not in labels]
        for name in names:
            for other in open_names:
                if other != name:
                    neighbours[name].append((other, 2 if other in drivers else 1))
    frontier = sorted(labels)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for other, weight in neighbours[name]:
                if other not in labels:
                    votes[other][labels[name]] += weight
        for name, counter in votes.items():
            labels[name] = max(sorted(counter.items()), key=lambda item: item[1])[0]
        frontier = sorted(votes)


def assign_modules(block):
    # Give every cell a module: named cells by their path, the rest by their nearest named neighbours
    # Synthesis flattens the design before mapping, so combinational cells carry no path. A breadth-first
    # search from the named cells over nets of a few pins gives each one the module that most of its nearest
    # labelled neighbours belong to, counting the cells it drives twice.
    labels = {}
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    for inst in block.getInsts():
        module = module_of_name(inst.getName())
        if module:
            labels[inst.getName()] = module
    spread(block, labels, MAX_NET_PINS)
    spread(block, labels, None)

    # Keep a chain stage to its registers and the cells that feed them, and give the rest of its cone to the lane
    # Deep cones of the sweep and read logic reach a chain register as soon as a lane register, and placed in the
    # chain region they sent the lane's own paths across its east macro column and back.
    feeders = set()
    for inst in block.getInsts():
        if not (labels.get(inst.getName()) or "").startswith("chain") or not module_of_name(inst.getName()):
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isInputSignal() and net is not None and net.getSigType() not in ("CLOCK", "POWER", "GROUND"):
                feeders.update(driver.getInst().getName() for driver in net.getITerms() if driver.isOutputSignal())
    # The cone from the last chain stage into the readout belongs to the east strip, not to the lane
    loads = collections.defaultdict(set)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        iterms = list(net.getITerms())
        drivers = [iterm.getInst().getName() for iterm in iterms if iterm.isOutputSignal()]
        for driver in drivers:
            loads[driver].update(iterm.getInst().getName() for iterm in iterms if iterm.isInputSignal())
    downstream = set()
    changed = True
    while changed:
        changed = False
        for name, module in labels.items():
            if (module.startswith("chain") and not module_of_name(name) and name not in feeders
                    and name not in downstream
                    and any(labels.get(load) == "east" or load in downstream for load in loads[name])):
                downstream.add(name)
                changed = True
    for name in downstream:
        labels[name] = "east"
    for name, module in labels.items():
        if module.startswith("chain") and not module_of_name(name) and name not in feeders:
            labels[name] = "lane" + module[5:]
    unassigned = [inst.getName() for inst in cells if inst.getName() not in labels]
    return labels, unassigned


def split_lane_cores(block, labels, macro_name):
    # Put each lane's cells in its core, except those wired to macro pins beyond the core's reach
    # A cell on a macro pin's net goes where the mean of its macro pins lies: in the core, or in the lane's
    # edge boxes north and south of it.
    dbu = block.getDbUnitsPerMicron()
    mid_low, mid_high = mid_channel(block, macro_name)
    low = mid_low - round(LANE_CORE_REACH * dbu)
    high = mid_high + round(LANE_CORE_REACH * dbu)
    pin_ys = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        iterms = list(net.getITerms())
        macro_ys = [iterm.getAvgXY()[2] for iterm in iterms
                    if iterm.getInst().getMaster().getName() == macro_name and iterm.getAvgXY()[0]]
        if not macro_ys or len(iterms) > MAX_NET_PINS:
            continue
        for iterm in iterms:
            if iterm.getInst().getMaster().getName() != macro_name:
                pin_ys[iterm.getInst().getName()].extend(macro_ys)
    edge = 0
    for name, module in labels.items():
        if not re.fullmatch(r"lane\d+", module):
            continue
        ys = pin_ys.get(name)
        if ys and not low <= sum(ys) / len(ys) <= high:
            edge += 1
        else:
            labels[name] = module + "_core"
    return edge


def strip_window(block, x_low, x_high):
    # Find the open part of a side strip between its placement blockages
    core = block.getCoreArea()
    low, high = core.yMin(), core.yMax()
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if box.xMax() <= x_low or box.xMin() >= x_high:
            continue
        if box.yMax() <= core.yCenter():
            low = max(low, box.yMax())
        elif box.yMin() >= core.yCenter():
            high = min(high, box.yMin())
    return low, high


def lane_of_macro(name):
    match = re.search(r"g_lane\\?\[(\d+)\\?\]", name)
    return int(match.group(1)) if match else None


def module_regions(block, macro_name):
    # Cut the core into each module's boxes from the macro columns and the strip windows
    dbu = block.getDbUnitsPerMicron()
    clearance = round(MACRO_CLEARANCE * dbu)
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == macro_name]
    columns = collections.defaultdict(list)
    for inst in macros:
        columns[lane_of_macro(inst.getName())].append(inst.getBBox())
    north_low = min(box.yMin() for boxes in columns.values() for box in boxes if box.yMin() > core.yCenter())
    south_high = max(box.yMax() for boxes in columns.values() for box in boxes if box.yMax() < core.yCenter())
    regions = {}
    lanes = sorted(columns)
    spans = []
    for lane in lanes:
        xs = sorted({(box.xMin(), box.xMax()) for box in columns[lane]})
        if len(xs) != 2:
            raise ValueError(f"lane {lane} does not have two macro columns")
        spans.append(xs)
    mid_low, mid_high = mid_channel(block, macro_name)
    core_low = mid_low - round(LANE_CORE_REACH * dbu)
    core_high = mid_high + round(LANE_CORE_REACH * dbu)
    for position, lane in enumerate(lanes):
        (west_low, west_high), (east_low, east_high) = spans[position]
        x_low, x_high = west_high + clearance, east_low - clearance
        regions[f"lane{lane}"] = [(x_low, core.yMin(), x_high, core_low), (x_low, core_high, x_high, core.yMax())]
        regions[f"lane{lane}_core"] = [(x_low, core_low, x_high, core_high)]
        if position + 1 < len(lanes):
            hop_end = spans[position + 1][0][1]
        else:
            hop_end = east_high + round(LAST_HOP_REACH * dbu)
        regions[f"chain{lane}"] = [(east_low, south_high + clearance, hop_end, north_low - clearance)]
    macro_west = min(span[0][0] for span in spans)
    macro_east = max(span[1][1] for span in spans)
    west_bottom, west_top = strip_window(block, core.xMin(), macro_west)
    east_bottom, east_top = strip_window(block, macro_east, core.xMax())
    regions["west"] = [(core.xMin(), west_bottom, macro_west - clearance, west_top)]
    east_start = macro_east + round(LAST_HOP_REACH * dbu) + clearance
    regions["east"] = [(east_start, east_bottom, core.xMax(), east_top)]
    return regions


def mid_channel(block, macro_name):
    # Return the lower and upper edge of the mid channel between the north and south macros
    core = block.getCoreArea()
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == macro_name]
    south_high = max(box.yMax() for box in macros if box.yMax() < core.yCenter())
    north_low = min(box.yMin() for box in macros if box.yMin() > core.yCenter())
    return south_high, north_low


def read_modules(path):
    # Read the module of every cell as the regions stage recorded it
    labels = {}
    with open(path) as table:
        for line in table:
            name, module = line.rstrip("\n").split("\t")
            labels[name] = module
    return labels


def box_area(box, dbu):
    return (box[2] - box[0]) * (box[3] - box[1]) / dbu**2


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def report_modules(block, labels, regions):
    # Print each module's cell area against its region
    dbu = block.getDbUnitsPerMicron()
    area = collections.Counter()
    count = collections.Counter()
    for inst in block.getInsts():
        module = labels.get(inst.getName())
        if module and not inst.getMaster().isBlock():
            master = inst.getMaster()
            area[module] += master.getWidth() * master.getHeight() / dbu**2
            count[module] += 1
    for module in sorted(regions):
        space = sum(box_area(box, dbu) for box in regions[module])
        print(f"regions: {module:7} {count[module]:6} cells {area[module]:9.0f} um2 in {space:9.0f} um2 "
              f"({100 * area[module] / space:5.1f}%)")
    return area


def create_regions(block, labels, regions):
    # Make a fence group for each module
    made = 0
    for module, boxes in sorted(regions.items()):
        region = odb.dbRegion_create(block, f"region_{module}")
        for box in boxes:
            odb.dbBox_create(region, *box)
        group = odb.dbGroup_create(region, f"group_{module}")
        for inst in block.getInsts():
            if labels.get(inst.getName()) == module and not inst.getMaster().isBlock():
                group.addInst(inst)
                made += 1
    return made


def main():
    import openroad
    if len(sys.argv) != 6 or sys.argv[1] != "create":
        print("usage: openroad -python -exit flow/regions.py create INPUT_ODB OUTPUT_ODB BLOCKAGE_TSV MODULE_TSV")
        sys.exit(1)
    action, input_odb, output_odb, blockage_file, module_file = sys.argv[1:]
    print(f"regions: reading {input_odb}")
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(input_odb)
    block = design.getBlock()
    labels, unassigned = assign_modules(block)
    edge = split_lane_cores(block, labels, os.environ["MACRO_NAME"])
    print(f"regions: {len(labels)} cells assigned, {len(unassigned)} without a module, "
          f"{edge} lane cells at macro pins beyond the lane cores")
    if unassigned:
        print("regions: left unfenced: " + " ".join(unassigned[:10]))
    regions = module_regions(block, os.environ["MACRO_NAME"])
    area = report_modules(block, labels, regions)
    dbu = block.getDbUnitsPerMicron()
    for module, boxes in regions.items():
        space = sum(box_area(box, dbu) for box in boxes)
        if area[module] > float(os.environ["REGION_MAX_UTILIZATION"]) * space:
            print(f"regions: ERROR {module} needs {area[module]:.0f} um2 in {space:.0f} um2")
            sys.exit(1)
    print(f"regions: {create_regions(block, labels, regions)} cells fenced in {len(regions)} regions")
    with open(module_file, "w") as out:
        for name in sorted(labels):
            out.write(f"{name}\t{labels[name]}\n")
    print(f"regions: module of every cell written to {module_file}")
    with open(blockage_file, "w") as out:
        for blockage in list(block.getBlockages()):
            box = blockage.getBBox()
            out.write(f"{box.xMin()}\t{box.yMin()}\t{box.xMax()}\t{box.yMax()}\n")
            odb.dbBlockage_destroy(blockage)
    print(f"regions: placement blockages moved to {blockage_file} for global placement")
    design.writeDb(output_odb)
    print(f"regions: wrote {output_odb}")


if __name__ == "__main__":
    main()
