"""Traces the scan chains of a netlist and writes their lengths and polarities for the scan bench."""

import argparse
import re
import sys

CHAINS = 12
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(CK)?(BUF|HB)")
INVERTER = re.compile(r"^(CK)?INV")


def net_name(text):
    return text.strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    flops = {}
    drivers = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        if SCAN_FLOP.match(cell):
            flops[name] = pins
            if "QN" in pins:
                drivers[pins["QN"]] = ("flop", name, None)
        elif BUFFER.match(cell) and "Y" in pins:
            drivers[pins["Y"]] = ("buffer", name, pins.get("A"))
        elif INVERTER.match(cell) and "Y" in pins:
            drivers[pins["Y"]] = ("inverter", name, pins.get("A"))
    for target, source in ASSIGN.findall(text):
        drivers[net_name(target)] = ("assign", target, net_name(source))
    return flops, drivers


def trace_chain(index, flops, drivers):
    """Walks back from scan_out[index]; returns (flops from scan_in to scan_out, inversions, problems)."""
    problems = []
    order = []
    inversions = 0
    seen = set()
    net = "scan_out[%d]" % index
    while True:
        match = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if match:
            if int(match.group(1)) != index:
                problems.append("chain %d starts at %s" % (index, net))
            break
        if net not in drivers:
            problems.append("chain %d: net %s after %d flops has no flop, buffer or inverter driver"
                            % (index, net, len(order)))
            break
        kind, name, source = drivers[net]
        if kind == "flop":
            if name in seen:
                problems.append("chain %d: loop through %s" % (index, name))
                break
            seen.add(name)
            order.append(name)
            inversions += 1
            source = flops[name].get("SI")
        elif kind == "inverter":
            inversions += 1
        if source is None:
            problems.append("chain %d: %s has no input connection" % (index, name))
            break
        net = source
    order.reverse()
    return order, inversions, problems


def trace_enable(net, drivers):
    """Inversions from the port scan_en to a scan enable pin, or None if the net does not come from it."""
    inversions = 0
    for _ in range(64):
        if net == "scan_en":
            return inversions
        if net not in drivers or drivers[net][0] == "flop":
            return None
        kind, _, source = drivers[net]
        if kind == "inverter":
            inversions += 1
        if source is None:
            return None
        net = source
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output", help="chain file for the bench: one line per chain, length and inversion")
    parser.add_argument("--allow", action="store_true",
                        help="write the file even when the structure check finds problems")
    arguments = parser.parse_args()

    flops, drivers = read_netlist(arguments.netlist)
    problems = []
    lengths = []
    polarities = []
    members = {}
    for index in range(CHAINS):
        order, inversions, chain_problems = trace_chain(index, flops, drivers)
        problems += chain_problems
        for name in order:
            if name in members:
                problems.append("%s is in chains %d and %d" % (name, members[name], index))
            members[name] = index
        lengths.append(len(order))
        polarities.append(inversions % 2)
        print("chain %2d: %5d flops, %5d inversions, scan_out is %s" % (
            index, len(order), inversions, "inverted" if inversions % 2 else "true"))

    outside = sorted(set(flops) - set(members))
    if outside:
        problems.append("%d scan flops are in no chain, first %s" % (len(outside), outside[0]))
    bad_enable = 0
    for name, pins in flops.items():
        if trace_enable(pins.get("SE", ""), drivers) != 0:
            bad_enable += 1
    if bad_enable:
        problems.append("%d scan flops do not take scan_en through buffers" % bad_enable)
    print("%d scan flops, %d in chains, lengths %d to %d" % (
        len(flops), len(members), min(lengths), max(lengths)))

    for problem in problems:
        print("problem: " + problem)
    if problems and not arguments.allow:
        return 1
    with open(arguments.output, "w") as handle:
        handle.write("// Written by tests/scan/chains.py from %s: length, inversion\n" % arguments.netlist)
        for length, polarity in zip(lengths, polarities):
            handle.write("%04X%01X\n" % (length, polarity))
    return 0


if __name__ == "__main__":
    sys.exit(main())
