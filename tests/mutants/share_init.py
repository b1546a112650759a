#!/usr/bin/env python3
"""Registers of the gold and mutant copies in a flattened miter: equal start, optional checks."""

import argparse
import re
import sys

FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}


def read_flops(lines):
    flops = []
    cell_type = None
    width = None
    for line in lines:
        words = line.split()
        if words[:1] == ["cell"]:
            cell_type = words[1]
            width = None
        elif cell_type in FLOP_TYPES and words[:2] == ["parameter", "\\WIDTH"]:
            width = int(words[2].split("'")[-1], 2) if "'" in words[2] else int(words[2])
        elif cell_type in FLOP_TYPES and words[:2] == ["connect", "\\Q"]:
            flops.append((line.split("\\Q", 1)[1].strip(), width))
        elif words[:1] == ["end"]:
            cell_type = None
    return flops


def cell(kind, name, parameters, ports):
    text = [f"  cell {kind} {name}"]
    text += [f"    parameter \\{key} {value}" for key, value in parameters]
    text += [f"    connect \\{key} {value}" for key, value in ports]
    text.append("  end")
    return text


def equality(name, gold, mutant, width):
    wire = f"$share${name}"
    text = [f"  wire {wire}"]
    text += cell("$eq", f"$share${name}$eq",
                 [("A_SIGNED", 0), ("A_WIDTH", width), ("B_SIGNED", 0), ("B_WIDTH", width), ("Y_WIDTH", 1)],
                 [("A", "{ " + " ".join(gold) + " }"), ("B", "{ " + " ".join(mutant) + " }"), ("Y", wire)])
    return wire, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("miter")
    parser.add_argument("output")
    parser.add_argument("--gold", default="gold")
    parser.add_argument("--mutant", default="mutant")
    parser.add_argument("--equal", default=None,
                        help="registers (regex on the gold name) that must stay equal, checked as an assertion")
    parser.add_argument("--guard", action="append", default=[], metavar="REGISTER:GUARD",
                        help="REGISTER may differ between the copies only while GUARD is zero, checked as an assertion")
    args = parser.parse_args()

    with open(args.miter) as handle:
        lines = handle.read().splitlines()

    gold_prefix = f"\\{args.gold}."
    mutant_prefix = f"\\{args.mutant}."
    flops = read_flops(lines)
    by_name = {name: width for name, width in flops}
    gold = [(name, width) for name, width in flops if gold_prefix in name]
    mutant = [(name, width) for name, width in flops if mutant_prefix in name]

    pairs = []
    for name, width in gold:
        twin = name.replace(gold_prefix, mutant_prefix)
        if by_name.get(twin) != width:
            sys.exit(f"share_init: no register {twin} of width {width} in the mutant")
        pairs.append((name, twin, width))
    if len(pairs) != len(mutant):
        sys.exit(f"share_init: {len(gold)} gold registers against {len(mutant)} in the mutant")

    equal = re.compile(args.equal) if args.equal else None
    checked = [pair for pair in pairs if equal and equal.search(pair[0])]

    text = ["  wire $share$initstate"]
    text += cell("$initstate", "$share$initstate$cell", [], [("Y", "$share$initstate")])
    wire, extra = equality("start", [p[0] for p in pairs], [p[1] for p in pairs], sum(p[2] for p in pairs))
    text += extra
    text += cell("$assume", "$share$start$assume", [], [("A", wire), ("EN", "$share$initstate")])
    if checked:
        wire, extra = equality("always", [p[0] for p in checked], [p[1] for p in checked], sum(p[2] for p in checked))
        text += extra
        text += cell("$assert", "$share$always$assert", [], [("A", wire), ("EN", "1'1")])

    for number, rule in enumerate(args.guard):
        register, guard = (f"{gold_prefix}{name}" for name in rule.split(":"))
        for name in (register, guard):
            if name not in by_name:
                sys.exit(f"share_init: no register {name} for the guard {rule}")
        same, extra = equality(f"guard{number}", [register], [register.replace(gold_prefix, mutant_prefix)],
                               by_name[register])
        text += extra
        idle = f"$share$guard{number}$idle"
        held = f"$share$guard{number}$held"
        text.append(f"  wire {idle}")
        text += cell("$logic_not", f"{idle}$cell",
                     [("A_SIGNED", 0), ("A_WIDTH", by_name[guard]), ("Y_WIDTH", 1)],
                     [("A", guard), ("Y", idle)])
        text.append(f"  wire {held}")
        text += cell("$logic_or", f"{held}$cell",
                     [("A_SIGNED", 0), ("A_WIDTH", 1), ("B_SIGNED", 0), ("B_WIDTH", 1), ("Y_WIDTH", 1)],
                     [("A", same), ("B", idle), ("Y", held)])
        text += cell("$assert", f"$share$guard{number}$assert", [], [("A", held), ("EN", "1'1")])

    ends = [index for index, line in enumerate(lines) if line == "end"]
    if len(ends) != 1:
        sys.exit("share_init: expected one flattened module")
    lines[ends[0]:ends[0]] = text

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"share_init: {len(pairs)} register pairs start equal, {len(checked)} checked equal, "
          f"{len(args.guard)} guarded")
    for pair in pairs:
        print(f"  {pair[0]} {pair[2]}{' checked' if pair in checked else ''}")


if __name__ == "__main__":
    main()
