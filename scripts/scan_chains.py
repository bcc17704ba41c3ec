"""Scan chain description"""

import argparse
import datetime
import hashlib
import os
import re
import sys

import odb
from openroad import Design, Tech

GROUPS = 4
CHAINS_PER_GROUP = 4
SPREAD_PCT = 5.0
TOP = "yaupon_pkt"
STAGGER_SCOPE = "u_scan_stagger"
TEST_MODE_PORT = "test_mode"

BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_MUX = re.compile(r"sg13g2_mux2_\d+$")
OUTPUT_GATE = re.compile(r"sg13g2_and2_\d+$")
GATE_INDEX = re.compile(r"g_shift_gate\\?\[(\d+)\\?\]")


class ChainError(Exception):
    pass


def log(message):
    print(f"scan_chains: {message}", flush=True)


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    return [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef"),
            os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist.lef")]


LINKED = []


def load_block(path, lefs):
    if not os.path.isfile(path):
        raise ChainError(f"{path} does not exist")

    # Read a database as it is
    if path.endswith(".odb"):
        db = odb.read_db(odb.dbDatabase.create(), path)
        if db is None or db.getChip() is None or db.getChip().getBlock() is None:
            raise ChainError(f"{path} holds no design")
        return db.getChip().getBlock()

    # Link a netlist against the kit's LEF views
    tech = Tech()
    for lef in lefs:
        if not os.path.isfile(lef):
            raise ChainError(f"LEF {lef} does not exist")
        tech.readLef(lef)
    design = Design(tech)
    design.readVerilog(path)
    design.link(TOP)
    block = design.getBlock()
    if block is None:
        raise ChainError(f"{path} does not link as {TOP}")

    # Hold the design, because its block is freed with it
    LINKED.append((tech, design))
    return block


PINS = {}


def pins_of(master):
    name = master.getName()
    if name not in PINS:
        PINS[name] = {mterm.getName() for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")}
    return PINS[name]


def is_scan_flop(master):
    return {"CLK", "Q", "SCD", "SCE"} <= pins_of(master)


def is_flop(master):
    return {"CLK", "Q"} <= pins_of(master)


def passes(master):
    """0 for a buffer or delay cell, 1 for an inverter, None for anything else"""
    name = master.getName()
    if BUFFER.match(name):
        return 0
    if INVERTER.match(name):
        return 1
    return None


def output_of(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    raise ChainError(f"{plain(inst.getName())} has no output")


def pin(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None:
        raise ChainError(f"{plain(inst.getName())} has no pin {name}")
    return iterm


def input_port(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source(iterm):
    """The port or cell pin that drives iterm, through buffers and inverters, and the inversion count"""
    inversions = 0
    net = iterm.getNet()
    for _ in range(512):
        if net is None:
            return None, inversions
        port = input_port(net)
        if port is not None:
            return port, inversions
        drive = driver(net)
        if drive is None:
            return None, inversions
        kind = passes(drive.getInst().getMaster())
        if kind is None:
            return drive, inversions
        inversions += kind
        net = pin(drive.getInst(), "A").getNet()
    raise ChainError(f"the trace back from {plain(iterm.getInst().getName())} does not end")


def loads(net):
    """Cell pins and output ports that a net reaches through buffers and inverters, each with its inversions"""
    found = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        current, inversions = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append((bterm, inversions))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            kind = passes(inst.getMaster())
            if kind is None:
                found.append((iterm, inversions))
                continue
            following = output_of(inst).getNet()
            if following is not None:
                pending.append((following, inversions + kind))
    return found


def is_port(terminal, name):
    return isinstance(terminal, odb.dbBTerm) and terminal.getName() == name


class Clocks:
    """Scan group of every flop, from its clock pin back to a shift gate of the stagger unit"""

    def __init__(self, block):
        self.gates = {}
        for inst in block.getInsts():
            if inst.getName().startswith(STAGGER_SCOPE + ".") and "GCLK" in pins_of(inst.getMaster()):
                match = GATE_INDEX.search(inst.getName())
                if match is None:
                    raise ChainError(f"cannot number the shift gate {plain(inst.getName())}")
                self.gates[inst.getName()] = int(match.group(1))
        if sorted(self.gates.values()) != list(range(GROUPS)):
            raise ChainError(f"{STAGGER_SCOPE} holds shift gates {sorted(self.gates.values())},"
                             f" expected 0 to {GROUPS - 1}")
        self.by_net = {}

    def group_of(self, flop):
        iterm = pin(flop, "CLK")
        visited = []
        inversions = 0
        for _ in range(256):
            net = iterm.getNet()
            if net is None:
                raise ChainError(f"{plain(flop.getName())}/CLK is unconnected")
            if net.getId() in self.by_net:
                group = self.by_net[net.getId()]
                break
            visited.append(net.getId())
            port = input_port(net)
            if port is not None:
                raise ChainError(f"{plain(flop.getName())} is clocked from port {port.getName()} in test mode")
            drive = driver(net)
            if drive is None:
                raise ChainError(f"the clock of {plain(flop.getName())} has no driver")
            inst = drive.getInst()
            master = inst.getMaster()
            kind = passes(master)

            # Stop at a shift gate, pass other clock gates, buffers and inverters
            if inst.getName() in self.gates:
                group = self.gates[inst.getName()]
                break
            if kind is not None:
                inversions += kind
                iterm = pin(inst, "A")
            elif "GCLK" in pins_of(master):
                iterm = pin(inst, "CLK")
            elif CLOCK_MUX.match(master.getName()):
                select, select_inversions = source(pin(inst, "S"))
                if not is_port(select, TEST_MODE_PORT):
                    raise ChainError(f"clock mux {plain(inst.getName())} is not selected by {TEST_MODE_PORT}")
                iterm = pin(inst, "A0" if select_inversions % 2 else "A1")
            else:
                raise ChainError(f"the clock of {plain(flop.getName())} comes from {plain(inst.getName())}"
                                 f" ({master.getName()})")
        else:
            raise ChainError(f"the clock trace of {plain(flop.getName())} does not end")
        if inversions % 2:
            raise ChainError(f"{plain(flop.getName())} is clocked through an odd number of inverters")
        for net_id in visited:
            self.by_net[net_id] = group
        return group


def output_gate(iterm, chain_number):
    """Check that a load is the test_mode gate in front of scan_out[chain_number]"""
    inst = iterm.getInst()
    if not OUTPUT_GATE.match(inst.getMaster().getName()):
        return False
    ports = [terminal for terminal, inversions in loads(output_of(inst).getNet()) if isinstance(terminal, odb.dbBTerm)]
    names = [port.getName() for port in ports]
    if not any(name.startswith("scan_out[") for name in names):
        return False
    expected = f"scan_out[{chain_number}]"
    if names != [expected]:
        raise ChainError(f"chain {chain_number} reaches {', '.join(names)} instead of {expected}")
    other = "B" if iterm.getMTerm().getName() == "A" else "A"
    held, inversions = source(pin(inst, other))
    if not is_port(held, TEST_MODE_PORT) or inversions % 2:
        raise ChainError(f"{expected} is not held low by {TEST_MODE_PORT}")
    return True


def walk(block, chain_number, flops):
    """Follow one chain from its scan_in port and return its flops in order and its inversion count"""
    scan_in = block.findBTerm(f"scan_in[{chain_number}]")
    if scan_in is None or scan_in.getNet() is None:
        raise ChainError(f"scan_in[{chain_number}] is missing or unconnected")
    chain = []
    members = set()
    net = scan_in.getNet()
    inversions = 0
    while True:
        after = plain(chain[-1].getName()) if chain else f"scan_in[{chain_number}]"
        successors = []
        ends = []
        for terminal, count in loads(net):
            if isinstance(terminal, odb.dbBTerm):
                if terminal.getName().startswith("scan_out["):
                    raise ChainError(f"chain {chain_number} reaches {terminal.getName()} with no test_mode gate")
                continue
            if terminal.getMTerm().getName() == "SCD" and terminal.getInst().getName() in flops:
                successors.append((terminal.getInst(), count))
            elif output_gate(terminal, chain_number):
                ends.append(count)
        if len(successors) + len(ends) == 0:
            raise ChainError(f"chain {chain_number} breaks after {after}: nothing takes its data")
        if len(successors) + len(ends) > 1:
            raise ChainError(f"chain {chain_number} forks after {after} into {len(successors) + len(ends)} scan loads")
        if ends:
            return chain, inversions + ends[0]
        flop, count = successors[0]
        if flop.getName() in members:
            raise ChainError(f"chain {chain_number} loops back to {plain(flop.getName())}")
        members.add(flop.getName())
        chain.append(flop)
        inversions += count
        net = pin(flop, "Q").getNet()
        if net is None:
            raise ChainError(f"chain {chain_number} breaks after {plain(flop.getName())}: Q is unconnected")


def describe(block):
    flops = {inst.getName(): inst for inst in block.getInsts() if is_scan_flop(inst.getMaster())}
    if not flops:
        raise ChainError("the design holds no scan flop")
    log(f"{len(flops)} scan flops")
    clocks = Clocks(block)
    rows = []
    problems = []
    placed = set()

    # Trace every chain and the group of each of its flops
    for chain_number in range(GROUPS * CHAINS_PER_GROUP):
        group = chain_number // CHAINS_PER_GROUP
        try:
            chain, inversions = walk(block, chain_number, flops)
            if not chain:
                raise ChainError(f"chain {chain_number} holds no flop")
            if inversions % 2:
                raise ChainError(f"chain {chain_number} inverts its data ({inversions} inverters)")
            strays = [(flop, clocks.group_of(flop)) for flop in chain]
            strays = [(flop, other) for flop, other in strays if other != group]
            if strays:
                flop, other = strays[0]
                raise ChainError(f"chain {chain_number} of group {group} holds {len(strays)} flops of other groups,"
                                 f" first {plain(flop.getName())} of group {other}")
            shared = [flop for flop in chain if flop.getName() in placed]
            if shared:
                raise ChainError(f"chain {chain_number} shares {plain(shared[0].getName())} with another chain")
        except ChainError as error:
            problems.append(str(error))
            log(f"chain {chain_number}: FAIL {error}")
            continue
        placed.update(flop.getName() for flop in chain)
        rows.append((chain_number, group, [plain(flop.getName()) for flop in chain]))
        log(f"chain {chain_number}: group {group}, phase {group}, length {len(chain)}")

    # Check coverage and balance
    missing = sorted(plain(name) for name in set(flops) - placed)
    if missing:
        problems.append(f"{len(missing)} scan flops are in no complete chain, first {missing[0]}")
    others = sorted(plain(inst.getName()) for inst in block.getInsts()
                    if is_flop(inst.getMaster()) and inst.getName() not in flops)
    log(f"{len(others)} flops without scan: {', '.join(others[:6])}{' ...' if len(others) > 6 else ''}")
    unscanned = [name for name in others if not name.startswith(STAGGER_SCOPE + ".")]
    if unscanned:
        problems.append(f"{len(unscanned)} flops outside {STAGGER_SCOPE} have no scan, first {unscanned[0]}")
    if len(rows) == GROUPS * CHAINS_PER_GROUP:
        lengths = [len(chain) for number, group, chain in rows]
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        log(f"lengths {min(lengths)} to {max(lengths)}, spread {spread:.2f}% of the longest")
        if spread > SPREAD_PCT:
            problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by {spread:.2f}%,"
                            f" more than {SPREAD_PCT:g}%")
    return rows, problems


def write_tsv(path, rows, header=None):
    with open(path, "w") as out:
        if header:
            out.write(f"# {header}\n")
        out.write("chain\tgroup\tphase\tscan_in\tscan_out\tposition\tinstance\n")
        for chain_number, group, chain in rows:
            for position, name in enumerate(chain, 1):
                out.write(f"{chain_number}\t{group}\t{group}\tscan_in[{chain_number}]\tscan_out[{chain_number}]"
                          f"\t{position}\t{name}\n")


PROTOCOL = """
Stagger unit
------------

The block divides scan_clk (200 MHz) into four shift clocks, one for each scan group. A two-bit phase counter
in the stagger unit advances on every scan_clk rising edge while test_mode is high, and scan_phase shows its
value, which is the phase of the next rising edge. Group g shifts on the scan_clk rising edge of phase g, so
each group shifts once in every 20 ns frame and the groups shift 5 ns apart. test_mode low clears the counter
and holds scan_phase at 0.

scan_en is retimed on scan_clk. The edge that retimes a changed scan_en clocks no group and sets the phase to
0, and the four edges after it clock no group either. Every change of scan_en is therefore followed by one
idle frame, and the first shift or capture comes on the next phase 0 edge, 25 ns after the edge that took the
change. Because the edge that takes the change gives no shift, scan_en changes only after the last shift edge
that the pattern needs.

With the retimed scan_en low, all four groups capture together on each phase 0 edge after the idle frame.
A pattern is loaded with scan_en high, captured with one phase 0 edge at scan_en low, and unloaded with scan_en
high again, each change followed by its idle frame. Drive scan_in[c] and strobe scan_out[c] against the edge of
the chain's group, with the test pin budget of 40% of the 20 ns shift period.

Capture rules
-------------

In test mode the SRAM wrappers hold every macro enable low, so no macro is read or written during shift or
capture, and the macro read data stays at whatever the macros held. The flops behind the macro outputs (the
read words with their parity folds, and the BIST compare flags) therefore capture an unknown value. Treat the
macro outputs as unknown in pattern generation and mask those flops at unload. The number of such flops
depends on the loaded pattern, which decides how far the unknown spreads.

The BIST write and read strobes of the macros are not gated in test mode, so they toggle with the chain data
during shift. No access results, because the BIST and macro enables stay low. Do not expect these strobes to
be quiet, and count their pin power as part of the shift load.
"""


def write_rst(path, rows, header, table_name):
    lengths = [len(chain) for number, group, chain in rows]
    lines = [
        f".. {header}",
        "",
        "Scan chains",
        "===========",
        "",
        f"The block has {len(rows)} chains with {sum(lengths)} scan flops, {min(lengths)} to {max(lengths)} in a"
        " chain. Chain 4g + i is chain i of scan group g and runs from scan_in[4g + i] to scan_out[4g + i]. Group g"
        " shifts on the scan_clk rising edge for which scan_phase reads g, once in every 20 ns frame. The ordered"
        f" flops of every chain are listed in {table_name}, from position 1 next to scan_in.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Group",
        "     - Chain",
        "     - Scan in",
        "     - Scan out",
        "     - Length",
        "     - Phase",
    ]
    for chain_number, group, chain in rows:
        lines += [
            f"   * - {group}",
            f"     - {chain_number}",
            f"     - scan_in[{chain_number}]",
            f"     - scan_out[{chain_number}]",
            f"     - {len(chain)}",
            f"     - {group}",
        ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n" + PROTOCOL)


def describe_source(path):
    """Name the input with its size, time and digest"""
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return (f"{os.path.abspath(path)} ({os.path.getsize(path)} bytes, written {stamp:%Y-%m-%d %H:%M} UTC,"
            f" sha256 {digest.hexdigest()[:16]})")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched database or netlist")
    parser.add_argument("input", help="stitched database (.odb) or netlist (.v)")
    parser.add_argument("--tsv", required=True, help="ordered flop list of every chain")
    parser.add_argument("--rst", required=True, help="summary table")
    parser.add_argument("--lef", action="append", help="LEF for a netlist (default: the kit's tech, cells and SRAM)")
    parser.add_argument("--header", action="store_true", help="start the table with a comment line naming its source")
    args = parser.parse_args()

    # Remove old results, so that a failed run leaves none behind
    for path in (args.tsv, args.rst):
        if os.path.exists(path):
            os.remove(path)

    try:
        block = load_block(args.input, args.lef or default_lefs())
        log(f"read {args.input}")
        rows, problems = describe(block)
    except ChainError as error:
        log(f"ERROR {error}")
        log("FAIL")
        sys.exit(1)
    for problem in problems:
        log(f"FAIL {problem}")
    if problems:
        log(f"FAIL ({len(problems)} problems, no description written)")
        sys.exit(1)
    header = f"Generated by scripts/scan_chains.py from {describe_source(args.input)}. Do not edit."
    write_tsv(args.tsv, rows, header if args.header else None)
    write_rst(args.rst, rows, header, os.path.basename(args.tsv))
    log(f"wrote {args.tsv} and {args.rst}")
    log("PASS")


if __name__ == "__main__":
    main()
