#!/usr/bin/env python3
"""Hold buffers of a flat netlist, by what their chain ends on."""

import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
HOLD_NAME = re.compile(r"^hold\d+$")
MACRO = re.compile(r"^fake(ram|regfile)_")
KEYWORDS = ("wire", "input", "output", "inout", "assign", "module", "endmodule", "reg")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        pins = []
        for pin, net in PIN.findall(body):
            # A bus pin takes a concatenation of nets.
            if net.startswith("{"):
                pins.extend((pin, bit.strip()) for bit in net.strip("{}").split(","))
            else:
                pins.append((pin, net))
        instances[name] = (master, pins)
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    if not instances:
        sys.exit(f"hold_buffers: no instances read from {arguments.netlist}")

    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins:
            if pin not in ("Y", "QN", "Q", "GCLK"):
                loads[net].append((name, master, pin))

    holds = {name for name in instances if HOLD_NAME.match(name)}
    if not holds:
        sys.exit(f"hold_buffers: no hold buffers in {arguments.netlist}")

    # A buffer counts for every kind of load at the end of its chain.
    def ends(name, seen):
        kinds = set()
        net = dict(instances[name][1]).get("Y")
        if net is None:
            sys.exit(f"hold_buffers: {name} has no output pin Y")
        for load, master, pin in loads.get(net, []):
            if load in holds and load not in seen:
                kinds |= ends(load, seen | {load})
            elif pin == "SI":
                kinds.add("scan input")
            elif MACRO.match(master):
                kinds.add("SRAM input")
            else:
                kinds.add("other")
        return kinds or {"unloaded"}

    counts = Counter()
    for name in holds:
        kinds = ends(name, {name})
        for kind in ("scan input", "SRAM input", "other", "unloaded"):
            if kind in kinds:
                counts[kind] += 1
                break
    cells = sum(1 for master, _ in instances.values()
                if not re.match(r"^(TAPCELL|FILLER|DECAP)", master))

    label = f"{arguments.label}: " if arguments.label else ""
    print(f"{label}hold buffers {len(holds)}, on scan inputs {counts['scan input']}, "
          f"on SRAM inputs {counts['SRAM input']}, other {counts['other']}, "
          f"unloaded {counts['unloaded']}; cells without fill, decap and tap {cells}")


if __name__ == "__main__":
    main()
