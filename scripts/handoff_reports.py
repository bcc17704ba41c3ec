#!/usr/bin/env python3
"""Hand-off test and power reports"""

import argparse
import csv
import datetime
import json
import math
import re
import sys
from pathlib import Path

LOAD_LIMIT_PCT = 1.6
MARGIN_SCALE = 1.25
MARGIN_LIMIT_PCT = 2.0
PADS_PER_RAIL = 5
CURRENT_MATCH_PCT = 5.0
BIST_ITEM = "final/test=mbist"


class ReportError(Exception):
    pass


def log(message):
    print(f"handoff_reports: {message}", flush=True)


def describe(path):
    path = Path(path)
    if not path.exists():
        raise ReportError(f"{path} does not exist")
    stamp = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return f"{path.resolve()} (written {stamp:%Y-%m-%d %H:%M} UTC)"


def read_json(path):
    if not path.is_file():
        raise ReportError(f"{path} does not exist")
    return json.loads(path.read_text())


# Rail analysis

def worst_spot(path, rail):
    """Lowest VDD or highest VSS node voltage of a solver's voltage file"""
    if not path.is_file():
        raise ReportError(f"{path} does not exist")
    worst = None
    with open(path, newline="") as stream:
        rows = csv.DictReader(stream)
        for row in rows:
            try:
                voltage = float(row["Voltage"])
                spot = (row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]), voltage)
            except (KeyError, ValueError):
                raise ReportError(f"{path}: cannot read {row}")
            if worst is None or (voltage < worst[3] if rail == "VDD" else voltage > worst[3]):
                worst = spot
    if worst is None:
        raise ReportError(f"{path} holds no node")
    return worst


def pad_currents(path, pads, layer):
    """Current that leaves each pad, summed over the grid's resistors with one node on the pad"""
    if not path.is_file():
        raise ReportError(f"{path} does not exist")
    currents = [0.0] * len(pads)

    def pad_of(node_layer, x, y):
        if node_layer != layer:
            return None
        for index, (x0, y0, x1, y1) in enumerate(pads):
            if x0 <= x <= x1 and y0 <= y <= y1:
                return index
        return None

    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or len(header) != 7:
            raise ReportError(f"{path} is not a current file of the solver")
        for row in rows:
            try:
                first = pad_of(row[0], float(row[1]), float(row[2]))
                second = pad_of(row[3], float(row[4]), float(row[5]))
                current = abs(float(row[6]))
            except (IndexError, ValueError):
                raise ReportError(f"{path}: cannot read {row}")
            if first is not None and second != first:
                currents[first] += current
            elif second is not None and first != second:
                currents[second] += current
    return currents


def edge_of(box, height):
    return "north" if (box[1] + box[3]) / 2 > height / 2 else "south"


def rail_section(rail, load_mw, supply_v, drops, spot, pads, currents, height):
    """Lines of one rail: drops, worst spot and the pads that feed it"""
    lines = [f"{rail}", ""]
    lines.append(f"  {'Load':>5}  {'Power mW':>8}  {'Drop mV':>7}  {'Drop %':>6}  {'Limit %':>7}  Result")
    verdicts = []
    for scale, drop_mv, how in drops:
        percent = 100 * drop_mv / (1e3 * supply_v)
        limit = LOAD_LIMIT_PCT if scale == 1.0 else MARGIN_LIMIT_PCT
        verdict = "PASS" if percent <= limit else "FAIL"
        verdicts.append(verdict)
        lines.append(f"  {scale:5.2f}  {scale * load_mw:8.2f}  {drop_mv:7.3f}  {percent:6.3f}  {limit:7.1f}  {verdict}{how}")
    instance, x, y, voltage = spot
    lines += ["", f"  Worst spot: {instance} at ({x:.2f}, {y:.2f}) um, {voltage:.5f} V at the load", ""]
    lines.append(f"  {'Pad':>3}  {'Edge':5}  {'Center x, y um':>18}  {'Current mA':>10}  {'To worst spot um':>16}")
    for index, (box, current) in enumerate(zip(pads, currents), start=1):
        center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        distance = math.hypot(center[0] - x, center[1] - y)
        lines.append(f"  {index:3d}  {edge_of(box, height):5}  {center[0]:8.2f}, {center[1]:7.2f}  {current * 1e3:10.2f}"
                     f"  {distance:16.1f}")
    expected = load_mw / supply_v
    total = sum(currents) * 1e3
    match = abs(total - expected) <= CURRENT_MATCH_PCT / 100 * expected
    lines.append(f"  The pads carry {total:.2f} mA together, against {expected:.2f} mA from the load and supply"
                 f" ({'within' if match else 'NOT within'} {CURRENT_MATCH_PCT:g}%).")
    if len(pads) != PADS_PER_RAIL:
        verdicts.append("FAIL")
        lines.append(f"  ERROR {rail} is fed from {len(pads)} pads, not {PADS_PER_RAIL}.")
    if not match:
        verdicts.append("FAIL")
    lines.append("")
    return lines, verdicts


def ir_func(args):
    """Functional report from a sign-off run's ir check"""
    folder = Path(args.signoff)
    report = read_json(folder / "report.json")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise ReportError(f"{folder / 'report.json'} has no finished ir check")
    power = report["checks"].get("power", {})
    window = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    figures = report.get("figures", {})
    height = figures.get("die_height_um")
    if height is None:
        raise ReportError(f"{folder / 'report.json'} gives no die height")
    lines = [
        "Functional static IR drop",
        "",
        f"Generated by scripts/handoff_reports.py from the ir check of the sign-off run in {describe(folder)}.",
        f"Database: {describe(args.database)}",
        f"Load: {window[0] if window else 'not stated by the power check'}, from"
        f" {figures.get('bench_peak_start_ns', '?')} to {figures.get('bench_peak_end_ns', '?')} ns of the workload.",
        f"Sign-off's ir check: {check['status'].upper()}; {'; '.join(check.get('notes', []))}.",
        f"The drop at {MARGIN_SCALE} times the load is the solved drop scaled by {MARGIN_SCALE}, because the static"
        " grid is linear in the load.",
        "",
    ]
    verdicts = ["PASS" if check["status"] == "pass" else "FAIL"]
    nominal = None
    for rail in ("VDD", "VSS"):
        text = (folder / "ir" / f"{rail}.log").read_text() if (folder / "ir" / f"{rail}.log").is_file() else ""
        script = (folder / "ir" / f"{rail}.tcl").read_text() if (folder / "ir" / f"{rail}.tcl").is_file() else ""
        load = re.search(r"Total power\s*:\s*([-+.e0-9]+)", text)
        supply = re.search(r"Supply voltage\s*:\s*([-+.e0-9]+)", text)
        drop = re.search(r"Worstcase IR drop\s*:\s*([-+.e0-9]+)", text)
        sources = re.search(r"set ::so::sources \[list (.*)\]\s*$", script, re.M)
        if not (load and supply and drop and sources):
            raise ReportError(f"{folder / 'ir'} has no complete result for {rail}")
        pads = [tuple(int(value) / 1000 for value in box)
                for box in re.findall(r'\[list "[^"]+" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', sources.group(1))]
        layers = set(re.findall(r'\[list "([^"]+)" \[list', sources.group(1)))
        if len(layers) != 1:
            raise ReportError(f"the {rail} sources lie on {sorted(layers)}, not on one layer")
        item = next((item for item in check.get("items", []) if item.get("name") == f"drop/{rail}"), None)
        drop_mv = float(drop.group(1)) * 1e3
        stated = re.search(r"([-+.0-9]+) mV at", item["text"]) if item else None
        if stated is None or abs(float(stated.group(1)) - drop_mv) > 0.01:
            raise ReportError(f"the ir check states no drop for {rail} that matches {rail}.log ({drop_mv:.3f} mV)")
        spot = worst_spot(folder / "ir" / f"{rail}.voltage.csv", rail)
        currents = pad_currents(folder / "ir" / f"{rail}.current.csv", pads, layers.pop())
        # Count both rails' drops against the supply, which the VDD solve gives
        nominal = nominal or float(supply.group(1))
        section, rail_verdicts = rail_section(
            rail, float(load.group(1)) * 1e3, nominal,
            [(1.0, drop_mv, ""), (MARGIN_SCALE, MARGIN_SCALE * drop_mv, " (scaled)")], spot, pads, currents, height)
        lines += section[:-1] + [f"  Sign-off's own line: {item['text']}", ""]
        verdicts += rail_verdicts
    return lines, verdicts


def ir_shift(args):
    """Shift report from the work folder of scripts/shift_ir.py"""
    folder = Path(args.shift)
    summary = folder / "shift_ir.txt"
    if not summary.is_file():
        raise ReportError(f"{summary} does not exist")
    text = summary.read_text()
    worst = re.search(r"^Worst quarter: (\d+) \(([-+.0-9]+) mW\)", text, re.M)
    verdict = re.search(r"^SHIFT IR: (PASS|FAIL)", text, re.M)
    if not (worst and verdict):
        raise ReportError(f"{summary} has no worst quarter or verdict")
    grid = {}
    for line in (folder / "grid.txt").read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["rail"]:
            record = dict(zip(fields[0::2], fields[1::2]))
            grid[(record["rail"], float(record["scale"]))] = record
    pads = {}
    pad_layer = {}
    for line in (folder / "pads.txt").read_text().splitlines() if (folder / "pads.txt").is_file() else []:
        fields = line.split()
        if fields[:1] == ["pad"] and len(fields) == 7:
            pads.setdefault(fields[1], []).append(tuple(float(value) for value in fields[3:7]))
            pad_layer[fields[1]] = fields[2]
    size = re.search(r"^\s*SIZE\s+([.0-9]+)\s+BY\s+([.0-9]+)", Path(args.lef).read_text(), re.M) if args.lef else None
    if size is None:
        raise ReportError(f"no SIZE in the abstract {args.lef}")
    height = float(size.group(2))
    lines = [
        "Shift-load static IR drop",
        "",
        f"Generated by scripts/handoff_reports.py from the work folder of scripts/shift_ir.py, {describe(folder)}.",
        f"Database: {describe(args.database)}",
        f"Load: worst quarter {worst.group(1)} of the 20 ns shift frame with random fill, {worst.group(2)} mW at the"
        " slow corner (scan_shift constraints, wires estimated from placement).",
        f"scripts/shift_ir.py: {verdict.group(1)}. The drop at {MARGIN_SCALE} times the load is solved separately.",
        "",
    ]
    verdicts = [verdict.group(1)]
    for rail in ("VDD", "VSS"):
        if (rail, 1.0) not in grid or (rail, MARGIN_SCALE) not in grid:
            raise ReportError(f"{folder / 'grid.txt'} has no {rail} result at both loads")
        if rail not in pads:
            raise ReportError(f"{folder / 'pads.txt'} lists no {rail} pad")
        base = grid[(rail, 1.0)]
        margin = grid[(rail, MARGIN_SCALE)]
        spot = worst_spot(folder / f"{rail}.x1.0.csv", rail)
        currents = pad_currents(folder / f"{rail}.x1.0.current.csv", pads[rail], pad_layer[rail])
        section, rail_verdicts = rail_section(
            rail, float(base["load_mw"]), float(base["supply_v"]),
            [(1.0, float(base["drop_mv"]), ""), (MARGIN_SCALE, float(margin["drop_mv"]), "")], spot, pads[rail],
            currents, height)
        lines += section
        verdicts += rail_verdicts
    return lines, verdicts


def bist(args):
    """Memory BIST simulation, read from sign-off's gatesim run"""
    folder = Path(args.signoff)
    report = read_json(folder / "report.json")
    check = report.get("checks", {}).get("gatesim")
    if not check or check.get("status") not in ("pass", "fail"):
        raise ReportError(f"{folder / 'report.json'} has no finished gatesim check")
    items = {item["name"]: item for item in check.get("items", [])}
    if BIST_ITEM not in items:
        raise ReportError(f"gatesim ran no {BIST_ITEM}")
    lines = [
        "Memory BIST simulation on the final netlist",
        "",
        f"Generated by scripts/handoff_reports.py from the gatesim check of the sign-off run in {describe(folder)}.",
        f"Database: {describe(args.database)}",
        "The BIST run is the bench's mbist test on the final netlist, from three random starts and from all ones.",
        "",
        f"{'Item':28} {'Result':6}  Text",
    ]
    for name, item in items.items():
        lines.append(f"{name:28} {item['status'].upper():6}  {item['text']}")
    verdicts = ["PASS" if items[BIST_ITEM]["status"] == "pass" else "FAIL"]
    if check["status"] != "pass":
        lines.append(f"gatesim: {check['status'].upper()} ({sum(item['status'] != 'pass' for item in items.values())}"
                     " items failed)")
    lines.append("")
    return lines, verdicts


def main():
    parser = argparse.ArgumentParser(description="Write a hand-off report")
    parser.add_argument("kind", choices=["ir-func", "ir-shift", "bist"])
    parser.add_argument("--signoff", help="sign-off output folder (ir-func, bist)")
    parser.add_argument("--shift", help="work folder of scripts/shift_ir.py (ir-shift)")
    parser.add_argument("--lef", help="abstract of the block (ir-shift), whose size names each pad's edge")
    parser.add_argument("--database", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    output = Path(args.output)
    output.unlink(missing_ok=True)
    name = args.kind.replace("-", "_")
    try:
        if args.kind == "ir-func":
            lines, verdicts = ir_func(args)
        elif args.kind == "ir-shift":
            lines, verdicts = ir_shift(args)
        else:
            lines, verdicts = bist(args)
    except (ReportError, OSError) as error:
        log(f"ERROR {error}")
        print(f"{name}: FAIL", flush=True)
        sys.exit(1)
    verdict = "PASS" if all(item == "PASS" for item in verdicts) else "FAIL"
    lines.append(f"{name}: {verdict}")
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    log(f"wrote {output}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
