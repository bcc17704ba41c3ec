"""Scan chain stitching"""

import argparse
import os
import re
import sys

import odb

GROUPS = int(os.environ.get("SCAN_GROUPS", "4"))
CHAINS_PER_GROUP = int(os.environ.get("SCAN_CHAINS_PER_GROUP", "4"))
SPREAD_PCT = float(os.environ.get("SCAN_LENGTH_SPREAD_PCT", "5"))
CLOCK_MUX_MODULE = os.environ.get("CLOCK_MUX_MODULE", "pkt_clock_mux")
STAGGER_MODULE = os.environ.get("STAGGER_MODULE", "pkt_scan_stagger")
SYNC_MODULES = os.environ.get("SYNC_MODULES", "pkt_sync pkt_reset_sync").split()
SCAN_CELL = os.environ.get("SCAN_CELL", "sg13g2_sdfrbpq_1")
OUTPUT_GATE_CELL = "sg13g2_and2_1"
TEST_MODE_PORT = "test_mode"
COLUMN_UM = 60


class ScanError(Exception):
    pass


def log(message):
    print(f"scan: {message}", flush=True)


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_scopes(path):
    scopes = {}
    with open(path) as table:
        for line in table:
            if not line.strip():
                continue
            module, scope = line.rstrip("\n").split("\t")
            if module != "kit_cell":
                scopes.setdefault(module, []).append(escape(scope))
    if not scopes:
        raise ScanError(f"no wrapper instance listed in {path}")
    return scopes


def load_block(path):
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None:
        raise ScanError(f"cannot read {path}")
    return db, db.getChip().getBlock()


PINS = {}


def pins_of(master):
    name = master.getName()
    if name not in PINS:
        PINS[name] = {mterm.getName() for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")}
    return PINS[name]


def is_flop(master):
    return {"CLK", "D", "Q"} <= pins_of(master)


def is_scan_flop(master):
    return {"CLK", "D", "Q", "SCD", "SCE"} <= pins_of(master)


def is_clock_gate(master):
    return "GCLK" in pins_of(master)


def is_buffer(master):
    names = pins_of(master)
    return names == {"A", "X"} and master.getName().startswith("sg13g2_buf")


def in_scope(inst, scope):
    return inst.getName().startswith(scope + ".")


def scope_of(inst, scopes):
    name = inst.getName()
    for scope in scopes:
        if name.startswith(scope + "."):
            return scope
    return None


def pin(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None:
        raise ScanError(f"{inst.getName()} has no pin {name}")
    return iterm


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def root_driver(iterm):
    """The pin that drives iterm, looking through buffers"""
    for _ in range(256):
        net = iterm.getNet()
        source = driver(net) if net is not None else None
        if source is None or not is_buffer(source.getInst().getMaster()):
            return source
        iterm = pin(source.getInst(), "A")
    raise ScanError(f"buffer trace from {iterm.getInst().getName()} does not end")


def cone(iterm):
    """Registers in the combinational fan-in of a pin"""
    registers = set()
    seen = set()
    pending = [iterm]
    while pending:
        current = pending.pop()
        net = current.getNet()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        source = driver(net)
        if source is None:
            continue
        inst = source.getInst()
        master = inst.getMaster()
        if is_flop(master) or master.isBlock() or "GATE" in pins_of(master):
            registers.add(inst.getName())
            continue
        pending.extend(each for each in inst.getITerms() if each.isInputSignal())
    return registers


def fanout(net):
    """Loads of a net and the nets behind its buffers"""
    loads = []
    nets = []
    pending = [net]
    while pending:
        current = pending.pop()
        nets.append(current)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst.getMaster()):
                output = pin(inst, "X").getNet()
                if output is not None:
                    pending.append(output)
            else:
                loads.append(iterm)
    return loads, nets


class Design:
    """Scan structure of the block found by tracing its netlist"""

    def __init__(self, block, scopes):
        self.block = block
        self.scopes = scopes
        staggers = scopes.get(STAGGER_MODULE, [])
        if len(staggers) != 1:
            raise ScanError(f"expected one {STAGGER_MODULE} instance, found {len(staggers)}")
        self.stagger = staggers[0]
        self.muxes = scopes.get(CLOCK_MUX_MODULE, [])
        if not self.muxes:
            raise ScanError(f"no {CLOCK_MUX_MODULE} instance listed")
        self.syncs = [scope for module in SYNC_MODULES for scope in scopes.get(module, [])]
        self.shift_gates = self.find_shift_gates()
        self.mux_group = {}

    def find_shift_gates(self):
        gates = [inst for inst in self.block.getInsts()
                 if in_scope(inst, self.stagger) and is_clock_gate(inst.getMaster())]
        if len(gates) != GROUPS:
            raise ScanError(f"{self.stagger} holds {len(gates)} clock gates, expected {GROUPS}")

        # Number the shift-clock gates in the order of their generate index
        gates.sort(key=lambda inst: natural_key(inst.getName()))
        return {inst.getName(): group for group, inst in enumerate(gates)}

    def trace_back(self, iterm, stop):
        """Follow a clock pin back through buffers and clock gates until stop(inst) holds"""
        seen = 0
        while True:
            net = iterm.getNet()
            if net is None:
                raise ScanError(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} is unconnected")
            source = driver(net)
            if source is None:
                return None
            inst = source.getInst()
            if stop(inst):
                return inst
            master = inst.getMaster()
            if is_buffer(master):
                iterm = pin(inst, "A")
            elif is_clock_gate(master):
                iterm = pin(inst, "CLK")
            else:
                return None
            seen += 1
            if seen > 64:
                raise ScanError(f"clock trace from {iterm.getInst().getName()} does not end")

    def group_of_mux(self, mux):
        if mux.getName() in self.mux_group:
            return self.mux_group[mux.getName()]
        gate = self.trace_back(pin(mux, "A1"), lambda inst: inst.getName() in self.shift_gates)
        if gate is None:
            raise ScanError(f"test clock of {mux.getName()} does not come from a shift-clock gate of {self.stagger}")
        group = self.shift_gates[gate.getName()]
        self.mux_group[mux.getName()] = group
        return group

    def group_of(self, flop):
        mux = self.trace_back(pin(flop, "CLK"), lambda inst: scope_of(inst, self.muxes) is not None)
        if mux is None:
            raise ScanError(f"clock of {flop.getName()} does not come through a {CLOCK_MUX_MODULE}")
        return self.group_of_mux(mux)

    def scan_enable(self):
        """The stagger unit's output that drives the test enables outside it"""
        roots = {}
        for inst in self.block.getInsts():
            if in_scope(inst, self.stagger) or "SCE" not in pins_of(inst.getMaster()):
                continue
            iterm = pin(inst, "SCE")
            if iterm.getNet() is None:
                continue
            source = root_driver(iterm)
            if source is None:
                raise ScanError(f"{inst.getName()}/SCE has no driver")
            roots[source.getNet().getId()] = source.getNet()
        if len(roots) > 1:
            raise ScanError(f"test enables come from {len(roots)} different nets")
        if roots:
            net = next(iter(roots.values()))
            registers = cone(driver(net))
            outside = sorted(name for name in registers if not name.startswith(self.stagger + "."))
            if outside or not registers:
                raise ScanError(f"scan enable {net.getName()} does not come from {self.stagger} alone"
                                f" ({outside[0] if outside else 'no register'})")
            return net

        # Without a test enable yet, take the one output that reaches registers and no port
        candidates = []
        for net in self.block.getNets():
            source = driver(net)
            if net.getSigType() != "SIGNAL" or source is None or not in_scope(source.getInst(), self.stagger):
                continue
            loads, nets = fanout(net)
            outside = [iterm for iterm in loads if not in_scope(iterm.getInst(), self.stagger)]
            if not outside or any(each.getBTerms() for each in nets):
                continue
            if any(scope_of(iterm.getInst(), self.muxes) for iterm in outside):
                continue
            candidates.append(net)
        if len(candidates) != 1:
            names = ", ".join(net.getName() for net in candidates) or "none"
            raise ScanError(f"expected one scan enable leaving {self.stagger}, found: {names}")
        return candidates[0]

    def first_stages(self):
        """Synchronizer flops whose data does not come from a flop of the same synchronizer"""
        firsts = {}
        for inst in self.block.getInsts():
            if not is_flop(inst.getMaster()):
                continue
            scope = scope_of(inst, self.syncs)
            if scope is None:
                continue
            source = root_driver(pin(inst, "D"))
            if source is not None and in_scope(source.getInst(), scope) and is_flop(source.getInst().getMaster()):
                continue
            firsts[inst.getName()] = scope
        return firsts

    def next_stage(self, flop, scope):
        net = pin(flop, "Q").getNet()
        for iterm in fanout(net)[0] if net else []:
            inst = iterm.getInst()
            if (iterm.getMTerm().getName() == "D" and in_scope(inst, scope)
                    and is_flop(inst.getMaster())):
                return inst
        return None


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def build_units(design, flops):
    """Keep each synchronizer's stages together, first stage ahead of its successor"""
    firsts = design.first_stages()
    names = {flop.getName(): flop for flop in flops}
    taken = set()
    units = []
    for flop in flops:
        name = flop.getName()
        if name in taken or name not in firsts:
            continue
        unit = [flop]
        current = flop
        while True:
            successor = design.next_stage(current, firsts[name])
            if successor is None or successor.getName() not in names or successor.getName() in taken:
                break
            unit.append(successor)
            current = successor
        if len(unit) == 1:
            raise ScanError(f"synchronizer stage {name} has no scan successor in its own unit")
        taken.update(inst.getName() for inst in unit)
        units.append(unit)
    for flop in flops:
        if flop.getName() not in taken:
            units.append([flop])
    return units, firsts


def split_units(units, parts):
    """Cut units, sorted along the path, into parts of equal flop count"""
    total = sum(len(unit) for unit in units)
    pieces = []
    current = []
    count = 0
    for unit in units:
        current.append(unit)
        count += len(unit)
        if len(pieces) < parts - 1 and count >= total * (len(pieces) + 1) / parts:
            pieces.append(current)
            current = []
    pieces.append(current)
    while len(pieces) < parts:
        pieces.append([])
    return pieces


def serpentine(units, westward, column):
    """Order units column by column, snaking north and south"""
    def key(unit):
        x, y = location(unit[0])
        index = int(x // column)
        if westward:
            index = -index
        upward = index % 2 == 0
        return (index, y if upward else -y, x)
    return sorted(units, key=key)


def order_chain(units, column):
    """Run from the east edge westward along the southern half, and back along the northern half"""
    if not units:
        return []
    ys = sorted(location(unit[0])[1] for unit in units)
    middle = ys[len(ys) // 2]
    south = [unit for unit in units if location(unit[0])[1] < middle]
    north = [unit for unit in units if location(unit[0])[1] >= middle]
    return serpentine(south, True, column) + serpentine(north, False, column)


def port(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise ScanError(f"port {name} is missing")
    return bterm


def root_net(net):
    """The net ahead of any buffers that drive this one"""
    for _ in range(256):
        source = driver(net) if net is not None else None
        if source is None or not is_buffer(source.getInst().getMaster()):
            return net
        net = pin(source.getInst(), "A").getNet()
    raise ScanError(f"buffer trace to {net.getName()} does not end")


def gated_end(block, scan_out):
    """The data input net of the gate that holds scan_out low outside test mode"""
    net = root_net(scan_out.getNet())
    source = driver(net) if net is not None else None
    if source is None or source.getInst().getMaster().getName() != OUTPUT_GATE_CELL:
        return None
    gate = source.getInst()
    enable = root_net(pin(gate, "B").getNet())
    test_mode = block.findBTerm(TEST_MODE_PORT)
    if enable is None or test_mode is None or test_mode.getNet() is None:
        return None
    if enable.getId() != test_mode.getNet().getId():
        return None
    return pin(gate, "A").getNet()


def port_location(bterm):
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def connect_chain(block, chain, scan_in, scan_out, tie_masters):
    """Wire scan_in through every flop's SCD, and the last flop through a test_mode gate to scan_out"""
    in_net = scan_in.getNet()
    if in_net is None:
        in_net = odb.dbNet_create(block, scan_in.getName())
        scan_in.connect(in_net)
    loads = [iterm for iterm in in_net.getITerms() if iterm.isInputSignal()]
    if loads:
        raise ScanError(f"{scan_in.getName()} already drives {loads[0].getInst().getName()}")
    previous = in_net
    for flop in chain:
        scd = pin(flop, "SCD")
        if scd.getNet() is not None:
            raise ScanError(f"{flop.getName()}/SCD is already connected")
        scd.connect(previous)
        previous = pin(flop, "Q").getNet()
        if previous is None:
            previous = odb.dbNet_create(block, flop.getName() + "_scan_q")
            pin(flop, "Q").connect(previous)

    # Replace the tie that holds scan_out low in functional RTL
    old_net = scan_out.getNet()
    if old_net is not None:
        source = driver(old_net)
        if source is not None:
            if source.getInst().getMaster().getName() not in tie_masters:
                raise ScanError(f"{scan_out.getName()} is driven by {source.getInst().getName()}, not by a tie cell")
            others = [iterm for iterm in old_net.getITerms() if iterm.getId() != source.getId()]
            if others or len(old_net.getBTerms()) > 1:
                raise ScanError(f"the tie of {scan_out.getName()} drives more than the port")
            tie = source.getInst()
            scan_out.disconnect()
            odb.dbInst_destroy(tie)
            odb.dbNet_destroy(old_net)
        else:
            scan_out.disconnect()
            odb.dbNet_destroy(old_net)

    # Hold scan_out low outside test mode, as the port is specified
    test_mode = block.findBTerm(TEST_MODE_PORT)
    if test_mode is None or test_mode.getNet() is None:
        raise ScanError(f"port {TEST_MODE_PORT} is missing or unconnected")
    master = block.getDb().findMaster(OUTPUT_GATE_CELL)
    name = escape(scan_out.getName()).replace("\\[", "_").replace("\\]", "") + "_gate"
    gate = odb.dbInst_create(block, master, name)
    gate.setLocation(*chain[-1].getLocation())
    gate.setPlacementStatus("PLACED")
    pin(gate, "A").connect(previous)
    pin(gate, "B").connect(test_mode.getNet())
    for iterm in gate.getITerms():
        kind = iterm.getMTerm().getSigType()
        if kind in ("POWER", "GROUND"):
            supplies = [net for net in block.getNets() if net.getSigType() == kind]
            if len(supplies) != 1:
                raise ScanError(f"expected one {kind} net, found {len(supplies)}")
            iterm.connect(supplies[0])
    # Name the output net after its port, because a net named like the gate breaks the written netlist
    out_net = odb.dbNet_create(block, scan_out.getName())
    if out_net is None:
        raise ScanError(f"a net named {scan_out.getName()} already exists")
    pin(gate, "X").connect(out_net)
    scan_out.connect(out_net)


def stitch(block, design):
    scan_enable = design.scan_enable()
    log(f"scan enable net {scan_enable.getName()}")
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst.getMaster())]
    if not flops:
        raise ScanError("no scan flop in the design")
    unplaced = [flop.getName() for flop in flops if not flop.isPlaced()]
    if unplaced:
        raise ScanError(f"{len(unplaced)} scan flops are not placed, first {unplaced[0]}")

    # Sort flops into groups by their clock mux
    groups = {group: [] for group in range(GROUPS)}
    for flop in flops:
        source = root_driver(pin(flop, "SCE"))
        if source is None or source.getNet().getId() != scan_enable.getId():
            raise ScanError(f"{flop.getName()}/SCE is not on {scan_enable.getName()}")
        groups[design.group_of(flop)].append(flop)
    for group, members in groups.items():
        log(f"group {group}: {len(members)} scan flops")
        if len(members) < CHAINS_PER_GROUP:
            raise ScanError(f"group {group} has only {len(members)} scan flops")

    # Cut each group into chains by location and wire them
    tie_masters = {"sg13g2_tielo", "sg13g2_tiehi"}
    column = COLUMN_UM * block.getDbUnitsPerMicron()
    rows = []
    for group, members in groups.items():
        units, firsts = build_units(design, members)
        units.sort(key=lambda unit: (location(unit[0])[1], location(unit[0])[0]))
        pieces = split_units(units, CHAINS_PER_GROUP)
        inputs = [port(block, f"scan_in[{CHAINS_PER_GROUP * group + index}]") for index in range(CHAINS_PER_GROUP)]
        inputs.sort(key=lambda bterm: port_location(bterm)[1])
        for piece, scan_in in zip(pieces, inputs):
            chain_number = int(re.search(r"\[(\d+)\]", scan_in.getName()).group(1))
            chain = [flop for unit in order_chain(piece, column) for flop in unit]
            if chain[-1].getName() in firsts:
                raise ScanError(f"chain {chain_number} would end on synchronizer stage {chain[-1].getName()}")
            scan_out = port(block, f"scan_out[{chain_number}]")
            connect_chain(block, chain, scan_in, scan_out, tie_masters)
            rows.append((chain_number, group, chain))
    log(f"stitched {len(rows)} chains")
    return rows


def walk(block, design):
    """Follow every chain from its scan_in port and check it against the targets"""
    flops = {inst.getName(): inst for inst in block.getInsts() if is_scan_flop(inst.getMaster())}
    firsts = design.first_stages()
    scan_enable = design.scan_enable()
    rows = []
    visited = set()
    problems = []
    for chain_number in range(GROUPS * CHAINS_PER_GROUP):
        scan_in = port(block, f"scan_in[{chain_number}]")
        scan_out = port(block, f"scan_out[{chain_number}]")
        chain = []
        net = scan_in.getNet()
        out_net = gated_end(block, scan_out)
        if out_net is None:
            problems.append(f"{scan_out.getName()} is not driven through a {OUTPUT_GATE_CELL} held by {TEST_MODE_PORT}")
            continue
        while net is not None:
            loads, nets = fanout(net)
            if out_net is not None and any(each.getId() == out_net.getId() for each in nets):
                break
            successors = [iterm.getInst() for iterm in loads if iterm.getMTerm().getName() == "SCD"]
            if len(successors) != 1:
                after = chain[-1].getName() if chain else scan_in.getName()
                problems.append(f"chain {chain_number} breaks after {after} ({len(successors)} scan successors)")
                chain = None
                break
            flop = successors[0]
            if flop.getName() in visited:
                problems.append(f"chain {chain_number} loops back to {flop.getName()}")
                chain = None
                break
            visited.add(flop.getName())
            chain.append(flop)
            net = pin(flop, "Q").getNet()
        if chain is None:
            continue
        if net is None or not chain:
            problems.append(f"chain {chain_number} does not reach {scan_out.getName()}")
            continue
        group = chain_number // CHAINS_PER_GROUP
        for flop in chain:
            if design.group_of(flop) != group:
                problems.append(f"chain {chain_number} of group {group} holds {flop.getName()}"
                                f" of group {design.group_of(flop)}")
                break
            source = root_driver(pin(flop, "SCE"))
            if source is None or source.getNet().getId() != scan_enable.getId():
                problems.append(f"{flop.getName()}/SCE is not on the scan enable")
                break
        if chain[-1].getName() in firsts:
            problems.append(f"chain {chain_number} ends on synchronizer first stage {chain[-1].getName()}")
        rows.append((chain_number, group, chain))

    # Check coverage and balance
    missing = sorted(set(flops) - visited, key=natural_key)
    if missing:
        problems.append(f"{len(missing)} scan flops are in no chain, first {missing[0]}")
    for group in range(GROUPS):
        lengths = [len(chain) for number, chain_group, chain in rows if chain_group == group]
        if len(lengths) == CHAINS_PER_GROUP:
            spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
            if spread > SPREAD_PCT:
                problems.append(f"group {group} chain lengths {lengths} differ by {spread:.1f}%")
    return rows, problems


def write_report(path, rows, problems):
    with open(path, "w") as out:
        out.write("chain\tgroup\tlength\tfirst\tlast\n")
        for chain_number, group, chain in sorted(rows):
            out.write(f"{chain_number}\t{group}\t{len(chain)}\t{chain[0].getName()}\t{chain[-1].getName()}\n")
        for problem in problems:
            out.write(f"FAIL\t{problem}\n")
        out.write("result\t" + ("FAIL" if problems else "PASS") + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--scopes", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--output")
    parser.add_argument("--check-only", action="store_true", help="walk the chains of a stitched database")
    args = parser.parse_args()

    try:
        db, block = load_block(args.input)
        design = Design(block, read_scopes(args.scopes))
        log(f"read {args.input}: stagger {design.stagger}, {len(design.muxes)} clock muxes, {len(design.syncs)} synchronizers")
        if not args.check_only:
            stitch(block, design)
        rows, problems = walk(block, design)
        write_report(args.chains, rows, problems)
        for chain_number, group, chain in sorted(rows):
            log(f"chain {chain_number} group {group} length {len(chain)}")
        for problem in problems:
            log(f"FAIL {problem}")
        if problems:
            sys.exit(f"scan: {len(problems)} chain problems, see {args.chains}")
        if args.output:
            odb.write_db(db, args.output)
            log(f"wrote {args.output}")
        log("chains PASS")
    except ScanError as error:
        sys.exit(f"scan: ERROR {error}")


if __name__ == "__main__":
    main()
