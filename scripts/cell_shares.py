#!/usr/bin/env python3
"""SLVT share of the standard cells and share of flops behind clock gates in a flat netlist."""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter

SLVT_LIMIT = 35.0
GATED_LIMIT = 90.0
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = {"LVT": "LVT", "RVT": "RVT", "SLVT": "SLVT"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
KEYWORDS = ("wire", "input", "output", "inout", "assign", "module", "endmodule", "reg")


class LibraryCell:
    def __init__(self, name, flavour):
        self.name = name
        self.flavour = flavour
        self.kind = "logic"
        self.inputs = []
        self.outputs = []
        self.clocks = []


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_liberty(path, flavour):
    """Cells of one Liberty file with their kind and pins."""
    text = liberty_text(path)
    starts = [match.start() for match in re.finditer(r"^\s*cell\s*\(", text, re.M)]
    cells = {}
    for index, start in enumerate(starts):
        body = text[start : starts[index + 1] if index + 1 < len(starts) else len(text)]
        name = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", body).group(1)
        cell = LibraryCell(name, flavour)
        if "clock_gating_integrated_cell" in body:
            cell.kind = "clock gate"
        elif re.search(r"\bff\s*\(", body):
            cell.kind = "flop"
        elif re.search(r"\blatch\s*\(", body):
            cell.kind = "latch"
        pin_starts = [match for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body)]
        functions = {}
        for pin_index, match in enumerate(pin_starts):
            end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
            pin_body = body[match.end() : end]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            pin = match.group(2)
            if not direction:
                continue
            if direction.group(1) == "input":
                cell.inputs.append(pin)
                if re.search(r"\bclock\s*:\s*\"?true", pin_body):
                    cell.clocks.append(pin)
            elif direction.group(1) == "output":
                cell.outputs.append(pin)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function:
                    functions[pin] = re.sub(r"[\s()]", "", function.group(1))
        if cell.kind == "logic" and len(cell.inputs) == 1 and len(cell.outputs) == 1:
            function = functions.get(cell.outputs[0], "")
            if function == cell.inputs[0]:
                cell.kind = "buffer"
            elif function in (f"!{cell.inputs[0]}", f"{cell.inputs[0]}'"):
                cell.kind = "inverter"
        cells[name] = cell
    return cells


def read_libraries(directory, corner):
    cells = {}
    for flavour in FLAVOURS:
        paths = glob.glob(f"{directory}/asap7sc7p5t_*_{flavour}_{corner}_nldm_*.lib*")
        paths = [path for path in paths if "FAKE" not in path]
        if not paths:
            sys.exit(f"cell_shares: no {flavour} Liberty at {corner} in {directory}")
        for path in paths:
            cells.update(read_liberty(path, FLAVOURS[flavour]))
    for path in glob.glob(f"{directory}/fake*.lib"):
        for name, cell in read_liberty(path, "macro").items():
            cell.kind = "macro"
            cells[name] = cell
    return cells


def net_name(text):
    return re.sub(r"\\(.)", r"\1", text.strip().lstrip("\\").strip())


def read_netlist(path):
    text = open(path).read()
    header_end = text.index(";", text.index("module"))
    body = text[header_end + 1 :]
    ports = {}
    for direction, _, high, low, names in PORT.findall(body):
        for name in names.split(","):
            name = net_name(name)
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = []
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in KEYWORDS:
            continue
        connections = {}
        for pin, net in PIN.findall(pins):
            net = net.strip()
            if net.startswith("{"):
                bits = net[1:-1].split(",")
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
            else:
                connections[pin] = net_name(net)
        instances.append((net_name(name), cell, connections))
    aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(body)}
    return ports, instances, aliases


def unit_of(name):
    return name.split(".")[0] if name.startswith("u_") else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7/lib/NLDM"))
    parser.add_argument("--corner", default="TT")
    arguments = parser.parse_args()

    library = read_libraries(arguments.liberty_dir, arguments.corner)
    ports, instances, aliases = read_netlist(arguments.netlist)

    # Cells and flavours
    flavours = Counter()
    physical = Counter()
    unknown = Counter()
    for _, cell, _ in instances:
        if cell.startswith(PHYSICAL_ONLY):
            physical[cell] += 1
        elif cell not in library:
            unknown[cell] += 1
        elif library[cell].kind != "macro":
            flavours[library[cell].flavour] += 1
    if unknown:
        print(f"cell_shares: FAIL, cells without a Liberty view: {dict(unknown)}")
        sys.exit(1)
    standard = sum(flavours.values())
    if standard == 0:
        print(f"cell_shares: FAIL, no standard cell in {arguments.netlist}")
        sys.exit(1)

    # Drivers of the nets
    drivers = {}
    for name, cell, connections in instances:
        if cell not in library:
            continue
        outputs = set(library[cell].outputs)
        for pin, net in connections.items():
            if re.sub(r"\[\d+\]$", "", pin) in outputs:
                drivers[net] = (name, cell, connections)

    # Clock of each flop, back through buffers and inverters
    origins = Counter()
    ungated_units = Counter()
    flops = 0
    for name, cell, connections in instances:
        if cell not in library or library[cell].kind != "flop":
            continue
        flops += 1
        clock_pins = library[cell].clocks
        net = connections.get(clock_pins[0]) if clock_pins else None
        origin = "no clock pin"
        for _ in range(len(instances)):
            net = aliases.get(net, net)
            if not net:
                origin = "unconnected clock pin"
                break
            if ports.get(net) == "input":
                origin = f"port {net}"
                break
            if net not in drivers:
                origin = "undriven clock net"
                break
            _, driver_cell, driver_connections = drivers[net]
            kind = library[driver_cell].kind
            if kind == "clock gate":
                origin = "clock gate"
                break
            if kind not in ("buffer", "inverter"):
                origin = f"{kind} cell {driver_cell}"
                break
            net = driver_connections.get(library[driver_cell].inputs[0])
        origins[origin] += 1
        if origin != "clock gate":
            ungated_units[unit_of(name)] += 1
    if flops == 0:
        print(f"cell_shares: FAIL, no flop in {arguments.netlist}")
        sys.exit(1)

    slvt_share = 100.0 * flavours["SLVT"] / standard
    gated_share = 100.0 * origins["clock gate"] / flops
    print(f"Netlist {arguments.netlist}")
    print(f"standard cells {standard} (macros and cells without a Liberty view left out)")
    for flavour in FLAVOURS.values():
        print(f"  {flavour:5s} {flavours[flavour]:7d}  {100.0 * flavours[flavour] / standard:5.1f}%")
    if physical:
        kinds = Counter()
        for cell, count in physical.items():
            kinds[next(prefix for prefix in PHYSICAL_ONLY if cell.startswith(prefix))] += count
        print(f"physical-only cells, not counted: {', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))}")
        print(f"  SLVT share with them counted: {100.0 * flavours['SLVT'] / (standard + sum(physical.values())):.1f}%")
    print(f"flops {flops}")
    for origin, count in origins.most_common():
        print(f"  clock from {origin:30s} {count:7d}  {100.0 * count / flops:5.1f}%")
    if ungated_units:
        print("flops not behind a clock gate, by unit: " +
              ", ".join(f"{unit} {count}" for unit, count in ungated_units.most_common()))

    failures = []
    if slvt_share > SLVT_LIMIT:
        failures.append(f"SLVT share {slvt_share:.1f}% over {SLVT_LIMIT:.0f}%")
    if gated_share < GATED_LIMIT:
        failures.append(f"gated share {gated_share:.1f}% under {GATED_LIMIT:.0f}%")
    print(f"SLVT share {slvt_share:.1f}% (at most {SLVT_LIMIT:.0f}%), gated share {gated_share:.1f}% (at least {GATED_LIMIT:.0f}%)")
    if failures:
        print(f"cell_shares: FAIL, {'; '.join(failures)}")
        sys.exit(1)
    print("cell_shares: PASS")


if __name__ == "__main__":
    main()
