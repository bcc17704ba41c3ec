"""Abstract pin cut-outs"""

import argparse
import re
import sys

import odb

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")


def log(message):
    print(f"abstract_lef: {message}", flush=True)


def fail(message):
    log(f"ERROR {message}")
    log("FAIL")
    sys.exit(1)


def read_pins(lines, layer):
    """Signal pins of the macro with their rectangles on one layer"""
    pins = {}
    name = None
    use = None
    current_layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name, use, current_layer = words[1], None, None
        elif name is None:
            continue
        elif words[0] == "USE":
            use = words[1]
        elif words[0] == "LAYER":
            current_layer = words[1]
        elif words[0] == "RECT" and current_layer == layer and use == "SIGNAL":
            match = RECT.match(line)
            pins.setdefault(name, []).append(tuple(float(value) for value in match.groups()))
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return pins


def cut_out(box, holes):
    """Rectangles that cover box less the holes, slab by slab in y, with equal neighbours merged"""
    x0, y0, x1, y1 = box
    edges = sorted({y0, y1} | {y for hole in holes for y in (hole[1], hole[3]) if y0 < y < y1})
    slabs = []
    for low, high in zip(edges, edges[1:]):
        blocked = sorted((hole[0], hole[2]) for hole in holes if hole[1] < high and hole[3] > low)
        spans = []
        left = x0
        for start, end in blocked:
            if start > left:
                spans.append((left, min(start, x1)))
            left = max(left, end)
        if left < x1:
            spans.append((left, x1))
        if slabs and slabs[-1][2] == spans and slabs[-1][1] == low:
            slabs[-1] = (slabs[-1][0], high, spans)
        else:
            slabs.append((low, high, spans))
    return [(left, low, right, high) for low, high, spans in slabs for left, right in spans]


def notch(pin, width, height, margin):
    """Hole around a pin: the pin grown by margin, from the edge it touches inward"""
    x0, y0, x1, y1 = pin
    if x0 <= 0:
        return (0.0, y0 - margin, x1 + margin, y1 + margin)
    if x1 >= width:
        return (x0 - margin, y0 - margin, width, y1 + margin)
    if y0 <= 0:
        return (x0 - margin, 0.0, x1 + margin, y1 + margin)
    if y1 >= height:
        return (x0 - margin, y0 - margin, x1 + margin, height)
    return None


def foreign_shapes(database, layer_name, holes):
    """Shapes of the routed block on the layer that lie in a hole and belong to another net"""
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    layer = db.getTech().findLayer(layer_name)
    boxes = [(name, [round(value * scale) for value in hole]) for name, hole in holes]
    found = []

    def check(owner, rect):
        for name, (x0, y0, x1, y1) in boxes:
            if rect.xMin() < x1 and rect.xMax() > x0 and rect.yMin() < y1 and rect.yMax() > y0 and owner != name:
                found.append((name, owner))

    # Scan signal wires near the holes
    reach = [min(box[0] for _, box in boxes), min(box[1] for _, box in boxes),
             max(box[2] for _, box in boxes), max(box[3] for _, box in boxes)]
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    if layer.getName() in (via.getTopLayer().getName(), via.getBottomLayer().getName()):
                        check(net.getName(), shape.getBox())
                elif shape.getTechLayer().getName() == layer.getName():
                    check(net.getName(), shape.getBox())
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.getTechLayer().getName() == layer.getName():
                    check(net.getName(), odb.Rect(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))

    # Scan the cells near the holes
    # A cell counts with its whole outline when its master has a shape on the layer, which is conservative
    def on_layer(master):
        shapes = [box for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        shapes += list(master.getObstructions())
        return any(box.getTechLayer() is not None and box.getTechLayer().getName() == layer.getName() for box in shapes)

    masters = {}
    for inst in block.getInsts():
        bbox = inst.getBBox()
        if bbox.xMin() > reach[2] or bbox.xMax() < reach[0] or bbox.yMin() > reach[3] or bbox.yMax() < reach[1]:
            continue
        master = inst.getMaster()
        if master.getName() not in masters:
            masters[master.getName()] = on_layer(master)
        if masters[master.getName()]:
            check(f"cell {inst.getName()}", odb.Rect(bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()))
    return found


def main():
    parser = argparse.ArgumentParser(description="Open the obstruction of a layer around the signal pins of an abstract")
    parser.add_argument("--input", required=True, help="abstract written by write_abstract_lef")
    parser.add_argument("--output", required=True)
    parser.add_argument("--layer", required=True, help="layer of the signal pins")
    parser.add_argument("--margin", type=float, required=True, help="clearance around each pin in um")
    parser.add_argument("--database", help="routed database whose shapes must stay clear of the cut-outs")
    args = parser.parse_args()

    with open(args.input) as stream:
        lines = stream.read().splitlines()

    # Find the size and the signal pins
    size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
    if size is None:
        fail(f"{args.input} gives no SIZE")
    width, height = float(size[1]), float(size[3])
    pins = read_pins(lines, args.layer)
    if not pins:
        fail(f"{args.input} has no signal pin on {args.layer}")
    holes = []
    for name, rects in sorted(pins.items()):
        for rect in rects:
            hole = notch(rect, width, height, args.margin)
            if hole is None:
                fail(f"pin {name} does not touch the edge of the block")
            holes.append((name, tuple(round(value, 3) for value in hole)))
    log(f"{len(holes)} pin shapes of {len(pins)} signal pins on {args.layer}, {args.margin} um clearance")

    # Check that no two holes overlap
    ordered = sorted(holes, key=lambda item: (item[1][0], item[1][1]))
    for (first, a), (second, b) in zip(ordered, ordered[1:]):
        if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
            fail(f"the cut-outs of {first} and {second} overlap")

    # Check the routed layout inside each hole
    if args.database:
        found = foreign_shapes(args.database, args.layer, holes)
        for name, owner in found[:10]:
            log(f"ERROR a shape of {owner} lies in the cut-out of pin {name}")
        if found:
            fail(f"{len(found)} shapes of other nets lie in the cut-outs")
        log(f"no shape of another net lies in a cut-out of {args.database}")

    # Replace the layer's obstruction
    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        fail(f"{args.input} has no obstruction")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    output = lines[:start + 1]
    index = start + 1
    replaced = 0
    while index < end:
        words = lines[index].split()
        if words[:2] == ["LAYER", args.layer]:
            output.append(lines[index])
            index += 1
            while index < end and RECT.match(lines[index]):
                box = tuple(float(value) for value in RECT.match(lines[index]).groups())
                pieces = cut_out(box, [hole for _, hole in holes])
                output += [f"     RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in pieces]
                replaced += 1
                log(f"{args.layer} obstruction {box} split into {len(pieces)} rectangles")
                index += 1
            continue
        output.append(lines[index])
        index += 1
    if replaced == 0:
        fail(f"{args.input} has no obstruction on {args.layer}")
    output += lines[end:]
    with open(args.output, "w") as stream:
        stream.write("\n".join(output) + "\n")
    log(f"wrote {args.output}")
    log("PASS")


if __name__ == "__main__":
    main()
