"""Fit the wire capacitance of each routing layer to a routed and extracted database.

usage: openroad -python flow/rc_correlate.py --odb ROUTED.odb --spef ROUTED.spef --base setRC.tcl --out RC.tcl
           [--min-length UM] [--run NAME]

The placement, clock-tree and global-route stages estimate wire loads from per-layer and per-wire RC values.
This script reads the routed length of every signal and clock net on each layer from the database's wires, and
the total capacitance of the same net from the extraction (SPEF), and fits one capacitance per micron for each
of Metal2 to Metal5 by least squares over the signal nets of at least --min-length um. The wire values for
placement estimates (set_wire_rc) become the extracted capacitance over the routed length of the signal nets
and of the clock nets. Resistances and vias are copied from --base unchanged. It writes a Tcl file with the
fitted values and a header that names this script and its inputs.

It stops with an error when a net of the SPEF is missing from the database, when fewer than 1,000 nets qualify,
or when a fitted capacitance is not positive or more than three times the base value.
"""

import argparse
import re
import sys

import odb

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FITTED = LAYERS[1:]


def fail(message):
    print(f"rc_correlate: ERROR {message}")
    sys.exit(1)


def plain(name):
    """A net name without escapes, as both the database and the SPEF are looked up by"""
    return name.replace("\\", "")


def routed_lengths(block):
    """Length in um on each layer of every signal and clock net's wire, with the net's type."""
    dbu = block.getDbUnitsPerMicron()
    decoder_ops = odb.dbWireDecoder
    result = {}
    for net in block.getNets():
        kind = net.getSigType()
        if kind not in ("SIGNAL", "CLOCK"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths = dict.fromkeys(LAYERS, 0.0)
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        last = None
        while True:
            op = decoder.next()
            if op == decoder_ops.END_DECODE:
                break
            if op in (decoder_ops.PATH, decoder_ops.JUNCTION, decoder_ops.SHORT, decoder_ops.VWIRE):
                layer = decoder.getLayer().getName()
                last = None
            elif op in (decoder_ops.POINT, decoder_ops.POINT_EXT):
                point = decoder.getPoint()
                if last is not None and layer in lengths:
                    lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
                last = (point[0], point[1])
            elif op in (decoder_ops.VIA, decoder_ops.TECH_VIA):
                via = decoder.getVia() if op == decoder_ops.VIA else decoder.getTechVia()
                bottom = via.getBottomLayer().getName()
                top = via.getTopLayer().getName()
                layer = top if layer == bottom else bottom
        result[plain(net.getName())] = (kind, lengths)
    return result


def spef_caps(path):
    """Total capacitance in pF of each net of a SPEF, by net name."""
    names = {}
    caps = {}
    unit = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                unit = line.split()[1:3]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                name = names.get(fields[1], fields[1])
                caps[plain(name)] = float(fields[2])
            elif in_map and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name
            elif in_map and line.strip() and not line.startswith("*"):
                in_map = False
    if unit != ["1", "PF"]:
        fail(f"{path}: capacitance unit {unit}, expected 1 PF")
    if not caps:
        fail(f"{path}: no *D_NET found")
    return caps


def read_base(path):
    """The base file's set_layer_rc and set_wire_rc values."""
    layers = {}
    wires = {}
    vias = []
    number = r"([-+0-9.eE]+)"
    with open(path) as base:
        for line in base:
            line = line.strip()
            match = re.match(rf"set_layer_rc -layer (\S+) -resistance {number} -capacitance {number}$", line)
            if match:
                layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
                continue
            match = re.match(rf"set_wire_rc -(signal|clock) -resistance {number} -capacitance {number}$", line)
            if match:
                wires[match.group(1)] = (float(match.group(2)), float(match.group(3)))
                continue
            if line.startswith("set_layer_rc -via"):
                vias.append(line)
    for layer in LAYERS:
        if layer not in layers:
            fail(f"{path}: no set_layer_rc for {layer}")
    for kind in ("signal", "clock"):
        if kind not in wires:
            fail(f"{path}: no set_wire_rc -{kind}")
    return layers, wires, vias


def solve(rows, values):
    """Least squares without intercept by the normal equations."""
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * value for row, value in zip(rows, values)) for i in range(size)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(matrix[r][col]))
        if abs(matrix[pivot][col]) < 1e-12:
            fail("the fit is singular: a layer has no routed length")
        matrix[col], matrix[pivot] = matrix[pivot], matrix[col]
        vector[col], vector[pivot] = vector[pivot], vector[col]
        for r in range(size):
            if r != col:
                factor = matrix[r][col] / matrix[col][col]
                matrix[r] = [a - factor * b for a, b in zip(matrix[r], matrix[col])]
                vector[r] -= factor * vector[col]
    return [vector[i] / matrix[i][i] for i in range(size)]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--run", default="", help="the run that made the database, for the header")
    args = parser.parse_args()

    layers, wires, vias = read_base(args.base)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    nets = routed_lengths(block)
    caps = spef_caps(args.spef)
    missing = [name for name in caps if name not in nets]
    if missing:
        fail(f"{len(missing)} SPEF nets have no routed wire in the database, for example {missing[0]}")

    rows, values = [], []
    totals = {"SIGNAL": [0.0, 0.0], "CLOCK": [0.0, 0.0]}
    for name, (kind, lengths) in nets.items():
        if name not in caps:
            continue
        length = sum(lengths.values())
        totals[kind][0] += caps[name]
        totals[kind][1] += length
        if kind == "SIGNAL" and length >= args.min_length:
            rows.append([lengths[layer] for layer in FITTED])
            values.append(caps[name])
    if len(rows) < 1000:
        fail(f"only {len(rows)} signal nets of {args.min_length} um or more")
    fitted = dict(zip(FITTED, solve(rows, values)))
    for layer, value in fitted.items():
        if value <= 0 or value > 3 * layers[layer][1]:
            fail(f"{layer} fits {value:.4e} pF/um against {layers[layer][1]:.4e} in the base file")
    base_total = sum(sum(row[i] * layers[layer][1] for i, layer in enumerate(FITTED)) for row in rows)
    fitted_total = sum(sum(row[i] * fitted[layer] for i, layer in enumerate(FITTED)) for row in rows)
    extracted_total = sum(values)
    wire_caps = {}
    for kind in ("SIGNAL", "CLOCK"):
        cap, length = totals[kind]
        if length <= 0:
            fail(f"no routed {kind.lower()} net")
        wire_caps[kind.lower()] = cap / length

    with open(args.out, "w") as out:
        out.write("# Generated by flow/rc_correlate.py; do not edit. Rebuild with the command in its usage line.\n")
        out.write(f"# Inputs: routed database {args.odb}, its extraction {args.spef}{', ' + args.run if args.run else ''}\n")
        out.write(f"# Base: {args.base} (resistances and vias copied unchanged)\n")
        out.write(f"# Fit over {len(rows)} signal nets of {args.min_length:g} um or more: extracted capacitance "
                  f"{extracted_total:.2f} pF, base values {base_total:.2f} pF ({extracted_total / base_total:.3f} times),"
                  f" fitted values {fitted_total:.2f} pF\n")
        resistance, capacitance = layers["Metal1"]
        out.write(f"set_layer_rc -layer Metal1 -resistance {resistance:.5E} -capacitance {capacitance:.5E}\n")
        for layer in FITTED:
            out.write(f"set_layer_rc -layer {layer} -resistance {layers[layer][0]:.5E} "
                      f"-capacitance {fitted[layer]:.5E}\n")
        for kind in ("signal", "clock"):
            out.write(f"set_wire_rc -{kind} -resistance {wires[kind][0]:.5E} -capacitance {wire_caps[kind]:.5E}\n")
        out.write("\n")
        for line in vias:
            out.write(line + "\n")
    for layer in FITTED:
        print(f"rc_correlate: {layer} {layers[layer][1]:.4e} -> {fitted[layer]:.4e} pF/um")
    for kind in ("signal", "clock"):
        print(f"rc_correlate: wire -{kind} {wires[kind][1]:.4e} -> {wire_caps[kind]:.4e} pF/um")
    print(f"rc_correlate: {len(rows)} nets, extracted {extracted_total:.2f} pF against {base_total:.2f} pF "
          f"from the base values; wrote {args.out}")


main()
