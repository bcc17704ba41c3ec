#!/usr/bin/env python3
"""Summary of the strict antenna run on the final layout

Reads the marker database that the kit's antenna deck writes (KLayout's XML report format) and lists every
marker with its rule, its place and the values the deck attached. With --database (under openroad -python) each
marker also names the instances whose outline holds its centre, so that a gate inside a macro names the macro.
Exits 1 when the database holds any marker, and 2 when it cannot be read or holds no rule list, since a run that
stopped early writes no categories.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("lyrdb", help="marker database written by the antenna deck")
parser.add_argument("--database", help="final OpenDB database, to name the instances at each marker")
parser.add_argument("--output", help="write the summary here as well as to standard output")
args = parser.parse_args()

lines = []


def say(text):
    lines.append(text)
    print(text)


def finish(status):
    if args.output:
        with open(args.output, "w") as out:
            out.write("\n".join(lines) + "\n")
    sys.exit(status)


def unquote(text):
    text = (text or "").strip()
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == "'" else text


try:
    root = ElementTree.parse(args.lyrdb).getroot()
except (OSError, ElementTree.ParseError) as error:
    say(f"antenna_strict: FAIL {args.lyrdb} cannot be read: {error}")
    finish(2)
if root.tag != "report-database":
    say(f"antenna_strict: FAIL {args.lyrdb} is not a marker database (root {root.tag})")
    finish(2)

# The rules the deck ran; a finished run lists every rule, with or without markers
categories = [unquote(category.findtext("name")) for category in root.iter("category")
              if category.find("name") is not None]
if not categories:
    say(f"antenna_strict: FAIL {args.lyrdb} lists no rule, so the deck did not run through")
    finish(2)

# The cumulative ratio that each layer's rule compares with its limit, as the deck names it
CHECKED_RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                 "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
                 "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
                 "TopVia2": "sum_v1_tv2"}

# The markers
number = re.compile(r"-?\d+(?:\.\d+)?")
markers = []
for item in root.iter("item"):
    rule = unquote(item.findtext("category"))
    values = [value.text or "" for value in item.iter("value")]
    shapes = [value for value in values if value.split(":", 1)[0].strip() in ("polygon", "box", "edge", "path")]
    others = [value for value in values if value not in shapes]
    if not shapes:
        say(f"antenna_strict: FAIL a marker of {rule} has no shape")
        finish(2)
    coordinates = [float(text) for text in number.findall(shapes[0].split(":", 1)[1])]
    xs, ys = coordinates[0::2], coordinates[1::2]
    if not xs or len(xs) != len(ys):
        say(f"antenna_strict: FAIL a marker of {rule} has an unreadable shape: {shapes[0][:80]}")
        finish(2)
    # Keep the ratio that the rule checks: the cumulative one of its layer, or every value for other rules
    layer = rule.split("_", 1)[1] if "_" in rule else ""
    wanted = CHECKED_RATIO.get(layer)
    kept = [text for text in others if wanted and text.strip().startswith(f"[#{wanted}]")] or others
    markers.append((rule, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2, kept))

# Name the instances at each marker
holders = {}
if args.database and markers:
    import odb  # noqa: E402, available under openroad -python

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    for index, (rule, x, y, others) in enumerate(markers):
        px, py = round(x * dbu), round(y * dbu)
        found = []
        for inst in block.getInsts():
            box = inst.getBBox()
            if box.xMin() <= px <= box.xMax() and box.yMin() <= py <= box.yMax():
                found.append(f"{inst.getName()} ({inst.getMaster().getName()})")
        holders[index] = found

counts = {}
for rule, *_ in markers:
    counts[rule] = counts.get(rule, 0) + 1
gates = len({(round(x, 3), round(y, 3)) for _, x, y, _ in markers})
say(f"antenna_strict: {args.lyrdb}: {len(categories)} rules run, {len(markers)} markers at {gates} gates")
for rule in categories:
    if rule in counts:
        say(f"  {rule}: {counts[rule]}")
for index, (rule, x, y, others) in enumerate(markers):
    where = "; ".join(holders.get(index, [])) or "-"
    extra = " ".join(text.strip() for text in others)[:200]
    say(f"  marker {rule} at ({x:.3f}, {y:.3f}) um in {where} {extra}".rstrip())
if markers:
    say(f"antenna_strict: FAIL {len(markers)} markers")
    finish(1)
say("antenna_strict: PASS no marker")
finish(0)
