"""Scan capture comparison"""

import argparse
import collections
import re
import sys

COMPARED = ["A", "B", "C"]


def read_responses(path):
    responses = {}
    try:
        with open(path) as text:
            for number, line in enumerate(text, 1):
                fields = line.split()
                if len(fields) != 4 or not fields[1].isdigit() or len(fields[3]) != int(fields[2]):
                    raise ValueError(f"{path} line {number} cannot be read")
                responses[(fields[0], int(fields[1]))] = fields[3]
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}")
    if not responses:
        raise ValueError(f"{path} holds no response")
    return responses


def read_names(path):
    names = {}
    if path is None:
        return names
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            names[(int(fields["chain"]), int(fields["position"]))] = fields["instance"]
    return names


def flop(names, chain, bits, index):
    """Bit index of a response is the flop at position length - index"""
    position = len(bits) - index
    return names.get((chain, position), f"chain {chain} position {position}")


def pattern(name):
    return re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "[*]", name))


def summary(names, hits):
    kinds = collections.Counter(pattern(flop(names, chain, bits, index)) for chain, bits, index in hits)
    return ", ".join(f"{name} ({count})" for name, count in kinds.most_common(6))


def main():
    parser = argparse.ArgumentParser(description="Compare the captured responses of two simulators")
    parser.add_argument("--icarus", required=True)
    parser.add_argument("--verilator", required=True)
    parser.add_argument("--chains", help="chain table, to name the flops")
    args = parser.parse_args()

    try:
        four_state = read_responses(args.icarus)
        two_state = read_responses(args.verilator)
    except ValueError as error:
        print(f"FAIL capture reference: {error}")
        sys.exit(1)
    names = read_names(args.chains)

    # Compare every bit that both simulators captured
    compared = 0
    differences = []
    for key in sorted(two_state):
        if key[0] not in COMPARED:
            continue
        if key not in four_state:
            differences.append((key, None))
            continue
        first, second = four_state[key], two_state[key]
        if len(first) != len(second):
            differences.append((key, None))
            continue
        for index, (one, other) in enumerate(zip(first, second)):
            compared += 1
            if one != other:
                differences.append((key, index))
    missing = [key for key in four_state if key[0] in COMPARED and key not in two_state]
    if differences or missing or compared == 0:
        if differences and differences[0][1] is not None:
            (label, chain), index = differences[0]
            detail = (f"first at capture {label}, {flop(names, chain, two_state[(label, chain)], index)}"
                      f" (Icarus {four_state[(label, chain)][index]}, Verilator {two_state[(label, chain)][index]})")
        elif differences:
            detail = f"capture {differences[0][0][0]} of chain {differences[0][0][1]} is missing or of another length"
        elif missing:
            detail = f"Verilator has no capture {missing[0][0]} of chain {missing[0][1]}"
        else:
            detail = "no capture to compare"
        print(f"FAIL capture reference: {len(differences)} differences between Icarus and Verilator, {detail}")
        sys.exit(1)
    print(f"PASS capture reference: Icarus and Verilator agree on all {compared} bits of captures"
          f" {', '.join(COMPARED)}")

    # Name the flops that capture a macro output
    dependent = [(chain, bits, index) for (label, chain), bits in four_state.items() if label == "A"
                 for index, value in enumerate(bits) if four_state.get(("B", chain), bits)[index] != value]
    print(f"INFO macro dependence: {len(dependent)} flops differ between captures A and B, whose macro outputs"
          " were preset to different random words"
          + (f": {summary(names, dependent)}" if dependent else ""))
    unknown = [(chain, bits, index) for (label, chain), bits in four_state.items() if label == "D"
               for index, value in enumerate(bits) if value not in "01"]
    if any(label == "D" for label, chain in four_state):
        print(f"INFO unknown macro outputs: {len(unknown)} flops capture an unknown value"
              + (f": {summary(names, unknown)}" if unknown else ""))


if __name__ == "__main__":
    main()
