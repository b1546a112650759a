#!/usr/bin/env python3
"""Cell counts of a flat netlist: cells by kind, threshold flavour and clock gating."""

import re
import sys
from collections import Counter

MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def read_instances(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1 :]
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        yield cell, name, dict(PIN.findall(pins))


def flavour(cell):
    return cell.rsplit("_", 1)[-1] if cell.endswith(("_L", "_R", "_SL")) else ""


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_counts.py NETLIST")
    instances = list(read_instances(sys.argv[1]))
    cells = Counter(cell for cell, _, _ in instances)

    standard = {cell: count for cell, count in cells.items() if cell not in MACROS}
    total = sum(standard.values())
    registers = sum(count for cell, count in standard.items() if cell.startswith(("DFF", "SDF")))
    gates = sum(count for cell, count in standard.items() if cell.startswith("ICG"))
    buffers = sum(count for cell, count in standard.items() if cell.startswith(("BUF", "HB")))
    inverters = sum(count for cell, count in standard.items() if cell.startswith("INV"))
    by_flavour = Counter()
    for cell, count in standard.items():
        by_flavour[flavour(cell)] += count

    # A flop is gated where its clock net comes from a clock gate, through buffers at most.
    drivers = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in ("Y", "GCLK"):
                drivers[net] = (cell, pins)
    gated = 0
    for cell, name, pins in instances:
        if not cell.startswith(("DFF", "SDF")):
            continue
        net = pins.get("CLK")
        while net in drivers and drivers[net][0].startswith(("BUF", "HB")):
            net = drivers[net][1].get("A")
        if net in drivers and drivers[net][0].startswith("ICG"):
            gated += 1

    macro_count = sum(count for cell, count in cells.items() if cell in MACROS)
    rows = [
        ("standard cells", total, ""),
        ("registers", registers, f"{100 * registers / total:.1f}% of cells"),
        ("registers behind clock gates", gated, f"{100 * gated / max(registers, 1):.1f}% of registers"),
        ("clock gates", gates, ""),
        ("buffers", buffers, ""),
        ("inverters", inverters, ""),
        ("LVT cells", by_flavour["L"], f"{100 * by_flavour['L'] / total:.1f}%"),
        ("RVT cells", by_flavour["R"], f"{100 * by_flavour['R'] / total:.1f}%"),
        ("SLVT cells", by_flavour["SL"], f"{100 * by_flavour['SL'] / total:.1f}%"),
        ("macros", macro_count, ""),
    ]
    for label, value, note in rows:
        print(f"{label:30s} {value:8d}  {note}")


if __name__ == "__main__":
    main()
