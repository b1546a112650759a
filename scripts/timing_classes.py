#!/usr/bin/env python3
"""Sort setup paths from a full report_checks report by unit and by kind of path."""

import argparse
import re
import sys
from collections import defaultdict

# Kinds of path, first match wins: (name, start pattern, end pattern, path predicate)
MACROS = re.compile(r"u_\w+\.(u_\w+\.)*u_(ram|rf|sram|mem)\w*|fakeram|fakeregfile")


def kind_of(path):
    start, end = path["start"], path["end"]
    pins = [pin for pin, _, _, _ in path["pins"]]
    if start.startswith("in_"):
        return "ingress input port"
    if "/" not in start and not path["pins"][0][0].count("/"):
        return "egress or control input port"
    if path["end_port"]:
        return "ingress output port" if end.startswith("in_") else "egress or control output port"
    if path["end_pin"] == "ENA" or re.search(r"clockgate|ICG", path["end_cell"]):
        return "clock gate enable"
    if path["start_macro"] or path["end_macro"]:
        return "SRAM read" if path["start_macro"] else "SRAM write"
    lane = r"u_conv\.g_group\[\d+\]\.u_lane_group"
    if re.match(lane + r"\.g_lane", start) and re.match(lane + r"\.g_lane", end):
        return "lane multiply and accumulate"
    if start.startswith("u_conv.u_window") and re.match(lane, end):
        return "window to lane"
    if re.match(lane, start) and re.match(lane, end):
        return "lane group"
    if "u_divider" in start or "u_divider" in end:
        return "dose divider"
    if "u_transpose" in start or "u_transpose" in end or "u_collector" in start or "u_collector" in end:
        return "corner turn"
    if max((fanout for _, fanout, _, _ in path["pins"]), default=0) >= 64:
        return "broadcast (fan-out 64 or more)"
    return "other, in " + unit_of(end)


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "port"
    unit = parts[0]
    if unit == "u_conv" and len(parts) > 2:
        unit += "." + re.sub(r"\[\d+\]", "", parts[1])
    if unit == "u_dose" and len(parts) > 2 and parts[1].startswith("u_"):
        unit += "." + parts[1]
    return unit


def parse(report):
    paths = []
    path = None
    in_data = False
    for line in report:
        if line.startswith("Startpoint:"):
            path = {"start": line.split()[1], "pins": [], "slack": None}
            in_data = False
            continue
        if path is None:
            continue
        if line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
            continue
        if "data arrival time" in line and in_data:
            in_data = False
            continue
        if line.strip().startswith("Fanout"):
            in_data = True
            continue
        match = re.search(r"(-?[\d.]+)\s+slack", line)
        if match:
            path["slack"] = float(match.group(1))
            paths.append(path)
            path = None
            continue
        if in_data:
            match = re.match(r"\s*(\d+)?\s+(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
            if match:
                fanout = int(match.group(1)) if match.group(1) else 0
                path["pins"].append((match.group(4), fanout, float(match.group(2)), match.group(5)))
    return paths


def describe(path):
    pins = path["pins"]
    end_pin = pins[-1][0] if pins else path["end"]
    path["end_pin"] = end_pin.rsplit("/", 1)[-1] if "/" in end_pin else ""
    path["end_cell"] = pins[-1][3] if pins else ""
    path["end_port"] = "/" not in end_pin
    path["start_macro"] = bool(pins) and bool(re.match(r"fake", pins[0][3]))
    path["end_macro"] = bool(re.match(r"fake", path["end_cell"]))
    # Each cell arc ends on an output pin, each wire on an input pin; the
    # launch arc counts as a cell.
    cell = wire = 0.0
    depth = 0
    previous_cell = None
    for index, (pin, fanout, delay, master) in enumerate(pins):
        instance = pin.rsplit("/", 1)[0]
        if index == 0 or instance == previous_cell:
            cell += delay
            depth += 1
        else:
            wire += delay
        previous_cell = instance
    path["cell"] = cell
    path["wire"] = wire
    path["depth"] = depth


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--worst", type=int, default=2)
    args = parser.parse_args()
    with open(args.report) as handle:
        paths = parse(handle)
    if not paths:
        print(f"timing_classes: no path parsed from {args.report}")
        return 1
    classes = defaultdict(list)
    units = defaultdict(int)
    for path in paths:
        describe(path)
        classes[kind_of(path)].append(path)
        units[unit_of(path["end"])] += 1
    print(f"{len(paths)} endpoints, worst slack {min(p['slack'] for p in paths):.1f} ps")
    print()
    print(f"{'kind of path':34} {'endpoints':>9} {'worst':>7} {'depth':>5} {'cells %':>7}  worst path")
    for name, members in sorted(classes.items(), key=lambda item: min(p["slack"] for p in item[1])):
        members.sort(key=lambda p: p["slack"])
        for rank, path in enumerate(members[:args.worst]):
            share = 100 * path["cell"] / max(path["cell"] + path["wire"], 1e-9)
            label = name if rank == 0 else ""
            count = str(len(members)) if rank == 0 else ""
            print(f"{label:34} {count:>9} {path['slack']:7.1f} {path['depth']:5d} {share:7.0f}  "
                  f"{path['start']} -> {path['end']}")
    print()
    print("endpoints by unit")
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        print(f"  {unit:40} {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
