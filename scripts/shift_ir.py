#!/usr/bin/env python3
"""Shift-load static IR drop"""

import argparse
import bisect
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
QUARTERS = 4
LOAD_LIMIT_PCT = 1.6
MARGIN_SCALE = 1.25
MARGIN_LIMIT_PCT = 2.0
SUPPLY_V = 1.08
PADS_PER_RAIL = 5
CONTROLS = ("scan_clk", "scan_en", "test_mode", "scan_phase[1]", "scan_phase[0]")
TIME_UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def log(message):
    print(f"shift_ir: {message}", flush=True)


def fail(message):
    log(f"ERROR {message}")
    print("SHIFT IR: FAIL", flush=True)
    sys.exit(1)


# Flow settings

def read_settings():
    """Take each setting from the environment, else from flow/settings.mk"""
    values = {}
    assignment = re.compile(r"^([A-Z_][A-Z0-9_]*)\s*(:=|\?=|=)\s*(.*)$")

    def expand(text):
        def value_of(match):
            return values.get(match.group(1), os.environ.get(match.group(1), ""))

        return re.sub(r"\$\((\w+)\)", value_of, text)

    lines = (ROOT / "flow/settings.mk").read_text().replace("\\\n", " ").splitlines()
    for line in lines:
        match = assignment.match(line.strip())
        if match:
            name, _, value = match.groups()
            values[name] = os.environ.get(name, expand(value.strip()))
    return values


# VCD header

def header_sections(lines):
    section = None
    for _, line in lines:
        for token in line.split():
            if section is None:
                if not token.startswith("$"):
                    raise ValueError(f"unexpected '{token}' in the VCD header")
                section = [token]
            elif token == "$end":
                yield section
                if section[0] == "$enddefinitions":
                    return
                section = None
            else:
                section.append(token)
    raise ValueError("the VCD header has no $enddefinitions")


def bit_names(reference, size, selection):
    name = reference[1:] if reference.startswith("\\") else reference
    if selection is None:
        attached = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
        if attached and size > 1:
            name, selection = attached.group(1), f"[{attached.group(2)}:{attached.group(3)}]"
    if selection is None:
        if size == 1:
            return [name]
        return [f"{name}[{bit}]" for bit in range(size - 1, -1, -1)]
    bounds = re.match(r"^\[(\d+)(?::(\d+))?\]$", selection)
    if not bounds:
        raise ValueError(f"cannot read the range {selection} of {name}")
    if bounds.group(2) is None:
        return [f"{name}[{bounds.group(1)}]"]
    high, low = int(bounds.group(1)), int(bounds.group(2))
    step = -1 if high >= low else 1
    bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if len(bits) != size:
        raise ValueError(f"{name}{selection} has {len(bits)} bits but the VCD declares {size}")
    return bits


def read_header(lines):
    scope = []
    timescale_ns = None
    variables = []
    for section in header_sections(lines):
        keyword = section[0]
        if keyword == "$scope":
            scope.append(section[2] if len(section) > 2 else section[-1])
        elif keyword == "$upscope":
            scope.pop()
        elif keyword == "$timescale":
            match = re.match(r"^(\d+)\s*(s|ms|us|ns|ps|fs)$", "".join(section[1:]))
            if not match:
                raise ValueError(f"cannot read the timescale {' '.join(section[1:])}")
            timescale_ns = int(match.group(1)) * TIME_UNITS_NS[match.group(2)]
        elif keyword == "$var":
            if len(section) < 5:
                raise ValueError(f"cannot read the declaration {' '.join(section)}")
            size = int(section[2])
            selection = section[5] if len(section) > 5 else None
            variables.append((tuple(scope), section[3], bit_names(section[4], size, selection)))
    if timescale_ns is None:
        raise ValueError("the VCD header has no $timescale")
    return timescale_ns, variables


def find_scope(variables, requested):
    """Return the scope of the block: the one that holds the scan controls and the most signals."""
    if requested:
        wanted = tuple(requested.split("."))
        if not any(scope == wanted for scope, _, _ in variables):
            raise ValueError(f"the VCD has no scope {requested}")
        return wanted
    direct = {}
    for scope, _, names in variables:
        direct.setdefault(scope, set()).update(names)
    candidates = [scope for scope, names in direct.items() if all(name in names for name in CONTROLS)]
    if not candidates:
        raise ValueError(f"no scope of the VCD holds all of {', '.join(CONTROLS)}")
    return max(candidates, key=lambda scope: len(direct[scope]))


# Quarter windows

class Windows:
    """Toggle counts and high time per signal, summed over the scan_clk cycles of each quarter.

    A cycle runs from one rising scan_clk edge to the next. It belongs to quarter g when scan_phase reads g just
    before its edge, because the stagger unit then pulses group g's shift clock on that edge."""

    def __init__(self, slots, period_ns, timescale_ns):
        self.slots = slots
        self.period = period_ns / timescale_ns
        self.toggles = [[0] * slots for _ in range(QUARTERS)]
        self.high = [[0.0] * slots for _ in range(QUARTERS)]
        self.cycles = [0] * QUARTERS
        self.duration = [0.0] * QUARTERS
        self.starts = []
        self.quarters = []
        self.cumulative = []
        self.open_toggles = {}
        self.open_high = {}
        self.irregular = 0
        self.skipped = 0
        self.unknown = 0
        self.most_unknown = 0

    def open(self, time, quarter):
        if self.starts:
            self.close(time)
        base = list(self.cumulative[-1]) if self.cumulative else [0.0] * QUARTERS
        if self.quarters and self.quarters[-1] >= 0:
            base[self.quarters[-1]] += time - self.starts[-1]
        self.starts.append(time)
        self.quarters.append(quarter)
        self.cumulative.append(base)

    def close(self, time):
        quarter = self.quarters[-1]
        length = time - self.starts[-1]
        if quarter >= 0 and abs(length - self.period) > 0.05 * self.period:
            # Drop a cycle of the wrong length, so that a pause of scan_clk cannot dilute a quarter
            self.irregular += 1
            self.quarters[-1] = quarter = -1
        if quarter >= 0:
            self.cycles[quarter] += 1
            self.duration[quarter] += length
            counts = self.toggles[quarter]
            for slot, count in self.open_toggles.items():
                counts[slot] += count
            highs = self.high[quarter]
            for slot, value in self.open_high.items():
                highs[slot] += value
        self.open_toggles = {}
        self.open_high = {}

    def closed_time(self, time):
        index = bisect.bisect_right(self.starts, time) - 1
        if index < 0:
            return [0.0] * QUARTERS
        result = list(self.cumulative[index])
        if self.quarters[index] >= 0 and index < len(self.starts) - 1:
            result[self.quarters[index]] += min(time, self.starts[index + 1]) - self.starts[index]
        return result

    def add_high(self, slot, begin, end):
        start = self.starts[-1] if self.starts else end
        if begin < start:
            first = self.closed_time(begin)
            last = self.closed_time(min(end, start))
            for quarter in range(QUARTERS):
                if last[quarter] > first[quarter]:
                    self.high[quarter][slot] += last[quarter] - first[quarter]
        if end > start and self.quarters and self.quarters[-1] >= 0:
            self.open_high[slot] = self.open_high.get(slot, 0.0) + end - max(begin, start)

    def add_toggle(self, slot):
        if self.quarters and self.quarters[-1] >= 0:
            self.open_toggles[slot] = self.open_toggles.get(slot, 0) + 1


def window_vcd(path, requested_scope, period_ns, fill_frames):
    with open(path, errors="replace") as stream:
        lines = enumerate(stream, start=1)
        try:
            timescale_ns, variables = read_header(lines)
            scope = find_scope(variables, requested_scope)
        except ValueError as error:
            fail(f"{path}: {error}")
        log(f"{path}: {len(variables)} declarations, timescale {timescale_ns:g} ns, block scope {'.'.join(scope)}")

        # Give every bit of the block's signals a slot
        slot_of = {}
        scalar = {}
        vector = {}
        names = {}
        depth = len(scope)
        for var_scope, code, bits in variables:
            if var_scope[:depth] != scope:
                continue
            prefix = ".".join(var_scope[depth:])
            slots = []
            for bit, name in enumerate(bits):
                key = (code, bit)
                if key not in slot_of:
                    slot_of[key] = len(slot_of)
                slots.append(slot_of[key])
                names.setdefault(f"{prefix}.{name}" if prefix else name, slot_of[key])
            if len(bits) == 1:
                scalar[code] = slots[0]
            else:
                vector[code] = slots
        control = {}
        for name in CONTROLS:
            if name not in names:
                fail(f"{path}: the block scope has no {name}")
            control[name] = names[name]
        slots = len(slot_of)
        log(f"{len(names)} signal names in {slots} slots")

        clock = control["scan_clk"]
        enable = control["scan_en"]
        mode = control["test_mode"]
        phase_high = control["scan_phase[1]"]
        phase_low = control["scan_phase[0]"]
        value = ["x"] * slots
        changed_at = [0] * slots
        windows = Windows(slots, period_ns, timescale_ns)
        windows.unknown = slots
        frame = -1
        edges_since_enable = 0
        block_time = 0
        block = []
        line_number = 0
        pending_vector = None
        in_comment = False

        def finish_block(now):
            nonlocal edges_since_enable, frame
            new_clock = None
            enable_changed = False
            for slot, bit in block:
                if slot == clock:
                    new_clock = bit
                elif slot == enable and bit != value[enable]:
                    enable_changed = True

            # Open a cycle on a rising scan_clk edge, judged on the values ahead of the edge
            if new_clock == "1" and value[clock] == "0":
                edges_since_enable += 1
                quarter = -1
                phase = value[phase_high] + value[phase_low]
                # Skip the five edges after a change of scan_en, because the stagger unit keeps every shift clock
                # shut on them
                if (value[enable] == "1" and value[mode] == "1" and edges_since_enable >= 6
                        and phase in ("00", "01", "10", "11")):
                    quarter = int(phase, 2)
                # Skip the frames that fill the chains, so that every register shifts random data
                if quarter == 0:
                    frame += 1
                if quarter >= 0 and fill_frames > 0 and frame < fill_frames:
                    windows.skipped += 1
                    quarter = -1
                if quarter >= 0:
                    windows.most_unknown = max(windows.most_unknown, windows.unknown)
                windows.open(now, quarter)
            if enable_changed:
                edges_since_enable = 0

            # Count the toggles of the cycle and the time each signal spent high
            for slot, bit in block:
                old = value[slot]
                if old == bit:
                    continue
                if old == "1":
                    windows.add_high(slot, changed_at[slot], now)
                if old in "01" and bit in "01":
                    windows.add_toggle(slot)
                elif old in "01":
                    windows.unknown += 1
                elif bit in "01":
                    windows.unknown -= 1
                value[slot] = bit
                changed_at[slot] = now
            block.clear()

        started = time.time()
        for line_number, line in lines:
            for token in line.split():
                if in_comment:
                    in_comment = token != "$end"
                    continue
                if pending_vector is not None:
                    slots_of_code = vector.get(token)
                    if slots_of_code is not None:
                        bits = pending_vector.lower()
                        width = len(slots_of_code)
                        if len(bits) < width:
                            bits = (bits[0] if bits[0] in "xz" else "0") * (width - len(bits)) + bits
                        for slot, bit in zip(slots_of_code, bits[-width:]):
                            block.append((slot, "x" if bit == "z" else bit))
                    elif token in scalar:
                        bit = pending_vector.lower()[-1:]
                        block.append((scalar[token], "x" if bit == "z" else bit))
                    pending_vector = None
                    continue
                first = token[0]
                if first == "#":
                    try:
                        now = int(token[1:])
                    except ValueError:
                        fail(f"{path}:{line_number}: cannot read the time {token}")
                    if now < block_time:
                        fail(f"{path}:{line_number}: time runs backwards at {token}")
                    finish_block(block_time)
                    block_time = now
                elif first in "01xzXZ":
                    slot = scalar.get(token[1:])
                    if slot is not None:
                        bit = first.lower()
                        block.append((slot, "x" if bit == "z" else bit))
                elif first in "bB":
                    pending_vector = token[1:]
                elif first in "rRsS":
                    pending_vector = "x"
                elif token == "$comment":
                    in_comment = True
                elif first == "$":
                    if token not in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end"):
                        fail(f"{path}:{line_number}: unexpected {token}")
                else:
                    fail(f"{path}:{line_number}: cannot read '{token}'")
        finish_block(block_time)

        # Close every interval at the last edge and drop the unfinished cycle behind it
        if windows.starts:
            last_edge = windows.starts[-1]
            for slot in range(slots):
                if value[slot] == "1" and changed_at[slot] < last_edge:
                    windows.add_high(slot, changed_at[slot], last_edge)
            windows.open_toggles = {}
            windows.open_high = {}
        log(f"read {line_number} lines in {time.time() - started:.0f} s, up to {block_time * timescale_ns:.1f} ns")
    return windows, names, timescale_ns


def write_activity(out, windows, names, timescale_ns):
    paths = []
    for quarter in range(QUARTERS):
        duration = windows.duration[quarter]
        toggles = windows.toggles[quarter]
        high = windows.high[quarter]
        path = out / f"quarter{quarter}.activity"
        with open(path, "w") as stream:
            stream.write(f"# quarter {quarter}\n")
            stream.write(f"# cycles {windows.cycles[quarter]}\n")
            stream.write(f"# duration_ns {duration * timescale_ns:.3f}\n")
            for name, slot in sorted(names.items()):
                density = toggles[slot] / (duration * timescale_ns)
                duty = min(max(high[slot] / duration, 0.0), 1.0)
                stream.write(f"{name} {density:.6g} {duty:.6g}\n")
        paths.append(path)
    return paths


# Tool runs

def run(command, environment, log_path, shown):
    log(f"running {' '.join(str(part) for part in command)}")
    started = time.time()
    with open(log_path, "w") as stream:
        process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            stream.write(line)
            if re.match(shown, line) or "ERROR" in line or "Error" in line:
                print(line, end="", flush=True)
        process.wait()
    log(f"finished in {time.time() - started:.0f} s with exit code {process.returncode}, log {log_path}")
    return process.returncode


def read_records(path, kind, fields):
    """Read the lines of one kind from a result file of shift_ir.tcl, each as a dict of its fields."""
    if not path.is_file():
        fail(f"{path} was not written")
    records = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        parts = line.split()
        if not parts or parts[0] != kind:
            continue
        pairs = dict(zip(parts[0::2], parts[1::2]))
        if len(parts) % 2 != 0 or set(pairs) != set(fields):
            fail(f"{path}:{number}: cannot read '{line}'")
        try:
            records.append({key: (pairs[key] if key in ("rail", "quarter") else float(pairs[key])) for key in fields})
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
    return records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", help="placed or final database (default: final.odb, else 5_place.odb)")
    parser.add_argument("--vcd", help="shift VCD to use instead of running scripts/scan_sim.sh")
    parser.add_argument("--frames", type=int, default=100, help="shift frames that scan_sim.sh dumps")
    parser.add_argument("--fill-frames", type=int, default=0,
                        help="shift frames to skip at the start of the VCD, for a VCD whose chains start empty")
    parser.add_argument("--scope", help="dotted VCD scope of the block (default: found from the scan ports)")
    parser.add_argument("--period-ns", type=float, default=5.0, help="scan_clk period")
    parser.add_argument("--out", default=None, help="work and report folder (default: BUILD_DIR/shift_ir)")
    parser.add_argument("--threads", type=int, default=None)
    args = parser.parse_args()

    settings = read_settings()
    for name in ("SLOW_LIB", "MACRO_SLOW_LIB", "MACRO_NAME", "SET_RC_TCL", "BUILD_DIR"):
        if not settings.get(name):
            fail(f"{name} is not set in flow/settings.mk or the environment")
    build = ROOT / settings["BUILD_DIR"]
    out = Path(args.out) if args.out else build / "shift_ir"
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Pick the database
    if args.database:
        database = Path(args.database)
    else:
        database = build / "final.odb"
        if not database.is_file():
            database = build / "5_place.odb"
    if not database.is_file():
        fail(f"database {database} does not exist")
    log(f"database {database}")

    # Simulate the shift, unless a VCD is given
    # scan_gate_tb dumps only after a pass of random data has filled every chain, so no frame is skipped.
    # A failed simulation still leaves its VCD for the figures, but the result then fails.
    simulation_failed = False
    if args.vcd:
        vcd = Path(args.vcd)
    else:
        simulator = ROOT / "scripts/scan_sim.sh"
        if not simulator.is_file():
            fail(f"{simulator} does not exist, so no shift activity can be made")
        vcd = out / "shift.vcd"
        vcd.unlink(missing_ok=True)
        command = [str(simulator), "--out", str(out / "scan_sim"), "--vcd", str(vcd), "--frames", str(args.frames),
                   str(database)]
        if run(command, os.environ.copy(), out / "scan_sim.log", r"scan_sim:|PASS|FAIL") != 0:
            simulation_failed = True
            log(f"scan_sim.sh failed, see {out / 'scan_sim.log'}")
    if not vcd.is_file():
        fail(f"VCD {vcd} does not exist")

    # Split the shift into its quarters
    fill = args.fill_frames
    log(f"splitting {vcd} into quarters of scan_clk cycles after {fill} fill frames")
    windows, names, timescale_ns = window_vcd(vcd, args.scope, args.period_ns, fill)
    if fill:
        log(f"{windows.skipped} shift cycles fell in the fill")
    for quarter in range(QUARTERS):
        log(f"quarter {quarter}: {windows.cycles[quarter]} cycles, {windows.duration[quarter] * timescale_ns:.1f} ns")
    if min(windows.cycles) == 0:
        fail(f"{vcd} holds no whole shift cycle of some quarter, so check scan_clk, scan_en, test_mode and"
             " scan_phase")
    if max(windows.cycles) - min(windows.cycles) > 1:
        log("note: the quarters hold different numbers of cycles")
    if windows.irregular:
        log(f"note: {windows.irregular} shift cycles were dropped for a scan_clk period off {args.period_ns} ns")
    if windows.most_unknown:
        log(f"note: up to {windows.most_unknown} of {windows.slots} signal bits were unknown at a measured cycle")
    activity = write_activity(out, windows, names, timescale_ns)

    # Take the supply from the slow corner Liberty
    match = re.search(r"nom_voltage\s*:\s*([0-9.]+)", Path(settings["SLOW_LIB"]).read_text())
    if not match:
        fail(f"{settings['SLOW_LIB']} gives no nom_voltage")
    supply = float(match.group(1))
    if abs(supply - SUPPLY_V) > 0.005:
        fail(f"the Liberty supply is {supply} V, not the slow corner's {SUPPLY_V} V")

    # Compute the power of each quarter, then solve the grid for the worst one
    threads = args.threads or int(settings.get("NUM_THREADS", "1"))
    environment = os.environ.copy()
    environment.update({name: settings[name] for name in ("SLOW_LIB", "MACRO_SLOW_LIB", "MACRO_NAME", "SET_RC_TCL")})
    environment.update({
        "SHIFT_IR_DATABASE": str(database.resolve()),
        "SHIFT_IR_SDC": str(ROOT / "constraints/scan_shift.sdc"),
        "SHIFT_IR_ACTIVITY": " ".join(str(path.resolve()) for path in activity),
        "SHIFT_IR_WORK": str(out.resolve()),
    })
    openroad = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
                str(ROOT / "scripts/shift_ir.tcl")]
    environment["SHIFT_IR_STEP"] = "power"
    if run(openroad, environment, out / "power.log", r"shift_ir:") != 0:
        fail(f"the power step failed, see {out / 'power.log'}")
    power = read_records(out / "power.txt", "quarter",
                         ["quarter", "cycles", "annotated", "total_mw", "sequential_mw", "combinational_mw",
                          "clock_mw", "macro_mw"])
    if len(power) != QUARTERS:
        fail(f"{out / 'power.txt'} holds {len(power)} quarters")
    worst = max(power, key=lambda record: record["total_mw"])
    environment["SHIFT_IR_STEP"] = "grid"
    environment["SHIFT_IR_QUARTER"] = worst["quarter"]
    environment["SHIFT_IR_SUPPLY"] = f"{supply:.4f}"
    environment["SHIFT_IR_SCALES"] = f"1.0 {MARGIN_SCALE}"
    if run(openroad, environment, out / "grid.log", r"shift_ir:") != 0:
        fail(f"the grid step failed, see {out / 'grid.log'}")
    grid = read_records(out / "grid.txt", "rail", ["rail", "scale", "load_mw", "supply_v", "drop_mv", "pads"])

    # Judge the drops
    results = {}
    for record in grid:
        results[(record["rail"], record["scale"])] = record
    verdicts = []
    rows = []
    for rail in ("VDD", "VSS"):
        for scale, limit in ((1.0, LOAD_LIMIT_PCT), (MARGIN_SCALE, MARGIN_LIMIT_PCT)):
            record = results.get((rail, scale))
            if record is None:
                fail(f"{out / 'grid.txt'} has no {rail} result at {scale} times the load")
            percent = 100 * record["drop_mv"] / (1e3 * SUPPLY_V)
            verdict = "PASS" if percent <= limit and record["pads"] == PADS_PER_RAIL else "FAIL"
            verdicts.append(verdict)
            rows.append((rail, scale, record["pads"], record["load_mw"], record["drop_mv"], percent, limit, verdict))
        if abs(results[(rail, 1.0)]["load_mw"] - worst["total_mw"]) > 0.01 * worst["total_mw"]:
            fail(f"the grid step solved {rail} for {results[(rail, 1.0)]['load_mw']:.2f} mW, not the worst quarter's"
                 f" {worst['total_mw']:.2f} mW")
        low, high = results[(rail, 1.0)]["drop_mv"], results[(rail, MARGIN_SCALE)]["drop_mv"]
        if low <= 0 or abs(high / low - MARGIN_SCALE) > 0.01:
            fail(f"{rail} drops {low:.3f} mV at the load and {high:.3f} mV at {MARGIN_SCALE} times the load,"
                 " which is not linear")

    # Write the report
    notes = []
    if simulation_failed:
        verdicts.append("FAIL")
        notes.append(f"scan_sim.sh failed (see {out / 'scan_sim.log'}), so the figures rest on a failed simulation.")
    if windows.skipped:
        notes.append(f"{windows.skipped} shift cycles in the first {fill} frames were skipped as fill.")
    if windows.irregular:
        notes.append(f"{windows.irregular} shift cycles were dropped for a scan_clk period off {args.period_ns} ns.")
    if windows.most_unknown:
        notes.append(f"Up to {windows.most_unknown} of {windows.slots} signal bits were unknown at the start of a"
                     " measured cycle, and count no toggle while unknown.")
    verdict = "PASS" if all(item == "PASS" for item in verdicts) else "FAIL"
    report = out / "shift_ir.txt"
    lines = [
        "Shift-load static IR drop",
        "",
        f"Database: {database}",
        f"Activity: {vcd}",
        "Power: slow corner Liberty, scan_shift constraints, wires estimated from placement, macros as simulated",
        "",
        "Quarter  Cycles  Total mW  Sequential  Combinational  Clock  Macro",
    ]
    for record in power:
        lines.append(f"{record['quarter']:>7}  {record['cycles']:6.0f}  {record['total_mw']:8.2f}  "
                     f"{record['sequential_mw']:10.2f}  {record['combinational_mw']:13.2f}  "
                     f"{record['clock_mw']:5.2f}  {record['macro_mw']:5.2f}")
    lines += [
        "",
        f"Worst quarter: {worst['quarter']} ({worst['total_mw']:.2f} mW)",
        "",
        "Rail  Pads  Load  Power mW  Drop mV  Drop %  Limit %  Result",
    ]
    for rail, scale, pads, load, drop, percent, limit, result in rows:
        lines.append(f"{rail:4}  {pads:4.0f}  {scale:4.2f}  {load:8.2f}  {drop:7.3f}  {percent:6.3f}  {limit:7.1f}  "
                     f"{result}")
    lines += ["", f"Drops are in % of {SUPPLY_V} V. Each rail must be fed from {PADS_PER_RAIL} landing pads."]
    lines += notes
    lines.append(f"SHIFT IR: {verdict}")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    log(f"wrote {report} in {time.time() - started:.0f} s")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
