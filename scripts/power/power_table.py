#!/usr/bin/env python3
"""Power table of the three bench runs against the targets, and the power of each unit."""

import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from saif_pins import read_netlist  # noqa: E402

RUNS = ("workload", "partial", "idle")
TARGETS = {"partial": 40.0, "idle": 15.0}
COVERAGE_LIMIT = 95.0
PERIOD_PS = int(os.environ.get("PERIOD_PS", "941"))
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "L", "H", "rd_out", "rdata_out"}
MILLIWATT = 1.0e3
CLOCK_PORT = "core_clk"
CLOCK_TREE_CELLS = ("BUF", "INV", "HB", "CKINV")
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")


class Failure(Exception):
    pass


def read_file(path):
    if not os.path.exists(path):
        raise Failure(f"missing {path}")
    return open(path).read()


def read_summary(path):
    values = {}
    for line in read_file(path).splitlines():
        key, _, value = line.partition(" ")
        values[key] = value
    return values


def read_duration_ps(path):
    with open(path) as handle:
        head = handle.read(4096)
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", head)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    if not timescale or not duration:
        raise Failure(f"{path} has no timescale or duration")
    scale = {"fs": 1.0e-3, "ps": 1.0, "ns": 1.0e3, "us": 1.0e6}[timescale.group(2)]
    return int(duration.group(1)) * int(timescale.group(1)) * scale


def check_window(directory, run):
    """(first cycle, last cycle, reason) of the run, checked against its simulation and activity."""
    words = read_file(f"{directory}/{run}.window").split(maxsplit=2)
    start, stop, reason = int(words[0]), int(words[1]), words[2].strip()
    log = read_file(f"{directory}/{run}.sim.log")
    if f"window opens at cycle {start}," not in log or f"window closes at cycle {stop}," not in log:
        raise Failure(f"{run}: the simulation did not run the window {start} to {stop}")
    if re.search(r"^(BENCH FAIL|.*\berror\b)", log, re.M | re.I):
        raise Failure(f"{run}: the simulation reported an error inside the window")
    duration = read_duration_ps(f"{directory}/{run}.nets.saif")
    expected = (stop - start) * PERIOD_PS
    if abs(duration - expected) > 1.0:
        raise Failure(f"{run}: activity covers {duration:.0f} ps, the window {expected} ps")
    return start, stop, reason


def run_figures(summary):
    watts = {key: float(value) for key, value in summary.items() if key.endswith("_w")}
    figures = {}
    for kind in ("internal", "switching", "leakage", "total"):
        figures[kind] = sum(watts[f"{group}_{kind}_w"] for group in ("sequential", "combinational", "clock", "pad"))
    figures["all"] = watts["total_total_w"]
    figures["clock"] = watts["clock_total_w"]
    figures["macro"] = watts["macro_total_w"]
    return figures


# Units of the instances

def split_path(name):
    """Components of a flat instance name, split at dots outside brackets."""
    parts = []
    depth = 0
    current = ""
    for character in name:
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        if character == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return parts


def named_group(name):
    parts = split_path(name)
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    if len(parts) > 2 and parts[1].startswith(("u_", "g_")):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def instance_groups(netlist):
    """Unit of every instance: its own name where it has one, else that of the most loads it drives, else of its drivers."""
    instances, _ = read_netlist(netlist)
    group = {}
    drives = defaultdict(list)
    loads = defaultdict(list)
    for name, _, connections in instances:
        if name.startswith("scan_enable_tree"):
            group[name] = "scan enable tree"
        else:
            found = named_group(name)
            if found:
                group[name] = found
        for pin, net in connections.items():
            if re.sub(r"\[\d+\]$", "", pin) in OUTPUT_PINS:
                drives[name].append(net)
            else:
                loads[net].append(name)

    # Buffers and inverters fed from the clock port form the free clock's
    # tree; those behind a clock gate belong to the gate's unit.
    cell_of = {name: cell for name, cell, _ in instances}
    clock_buffers = set()
    nets = [(CLOCK_PORT, True)]
    while nets:
        net, free = nets.pop()
        for load in loads[net]:
            if load in clock_buffers:
                continue
            cell = cell_of[load]
            if cell.startswith(CLOCK_TREE_CELLS):
                clock_buffers.add(load)
                if free and load not in group:
                    group[load] = "clock tree"
                nets.extend((output, free) for output in drives[load])
            elif cell.startswith("ICG"):
                clock_buffers.add(load)
                nets.extend((output, False) for output in drives[load])

    drivers_of = defaultdict(list)
    for name, nets in drives.items():
        for net in nets:
            for load in loads[net]:
                drivers_of[load].append(name)

    # From the loads backwards
    pending = [name for name, cell, _ in instances if name not in group and not cell.startswith(PHYSICAL_CELLS)]
    changed = True
    while changed:
        changed = False
        still = []
        for name in pending:
            votes = Counter(group[load] for net in drives[name] for load in loads[net] if load in group)
            if votes:
                group[name] = votes.most_common(1)[0][0]
                changed = True
            else:
                still.append(name)
        pending = still

    # From the drivers forwards, for cells that only reach ports
    changed = True
    while changed and pending:
        changed = False
        still = []
        for name in pending:
            votes = Counter(group[driver] for driver in drivers_of[name] if driver in group)
            if votes:
                group[name] = votes.most_common(1)[0][0]
                changed = True
            else:
                still.append(name)
        pending = still
    for name in pending:
        group[name] = "top"

    kinds = {}
    for name, cell, _ in instances:
        if cell.startswith(("DFF", "SDF")):
            kinds[name] = "flops"
        elif cell.startswith("ICG"):
            kinds[name] = "clock gates"
        elif name in clock_buffers:
            kinds[name] = "clock buffers"
        elif cell.startswith("fake"):
            kinds[name] = "macros"
        elif cell.startswith(PHYSICAL_CELLS):
            kinds[name] = "physical"
        else:
            kinds[name] = "logic"
    return group, kinds


def read_instances(path):
    power = {}
    line_format = re.compile(r"^\s*([-+.\deE]+)\s+([-+.\deE]+)\s+([-+.\deE]+)\s+([-+.\deE]+)\s+(\S+)\s*$")
    for line in read_file(path).splitlines():
        match = line_format.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(5))
            power[name] = float(match.group(4))
    if not power:
        raise Failure(f"{path} lists no instance")
    return power


def unit_tables(directory, netlist, standard):
    group, kinds = instance_groups(netlist)
    totals = {run: defaultdict(float) for run in RUNS}
    by_kind = {run: defaultdict(float) for run in RUNS}
    cells = Counter()
    for run in RUNS:
        for name, watts in read_instances(f"{directory}/{run}.instances.txt").items():
            if kinds.get(name) in ("macros", "physical"):
                continue
            unit = group.get(name, "top")
            totals[run][unit] += watts
            by_kind[run][(unit.split(".")[0], kinds.get(name, "logic"))] += watts
    for name, kind in kinds.items():
        if kind not in ("macros", "physical"):
            cells[group.get(name, "top")] += 1

    full = standard["workload"]
    lines = [
        "Standard-cell power by unit (mW), and each unit's part of the full-load standard-cell total",
        "",
        f"{'unit':40s} {'cells':>6s} {'workload':>9s} {'partial':>9s} {'idle':>9s} {'partial %':>9s} {'idle %':>9s}",
    ]
    for unit in sorted(totals["workload"], key=lambda unit: -totals["workload"][unit]):
        row = [totals[run][unit] * MILLIWATT for run in RUNS]
        lines.append(
            f"{unit:40s} {cells[unit]:6d} {row[0]:9.4f} {row[1]:9.4f} {row[2]:9.4f}"
            f" {100 * totals['partial'][unit] / full:9.2f} {100 * totals['idle'][unit] / full:9.2f}"
        )
    lines += ["", "By unit and kind of cell (mW)", ""]
    lines.append(f"{'unit':16s} {'kind':12s} {'workload':>9s} {'partial':>9s} {'idle':>9s} {'partial %':>9s} {'idle %':>9s}")
    for key in sorted(by_kind["workload"], key=lambda key: -by_kind["workload"][key]):
        row = [by_kind[run][key] * MILLIWATT for run in RUNS]
        lines.append(
            f"{key[0]:16s} {key[1]:12s} {row[0]:9.4f} {row[1]:9.4f} {row[2]:9.4f}"
            f" {100 * by_kind['partial'][key] / full:9.2f} {100 * by_kind['idle'][key] / full:9.2f}"
        )
    instance_sum = sum(totals["workload"].values())
    lines += ["", f"Instances add up to {instance_sum * MILLIWATT:.4f} mW at full load, the groups to {full * MILLIWATT:.4f} mW."]
    return lines


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_table.py OUTPUT_DIR")
    directory = sys.argv[1]
    netlist = f"{directory}/netlist.v"
    try:
        sources = [line.split()[1] for line in read_file(f"{directory}/design.sum").splitlines()]
        windows = {run: check_window(directory, run) for run in RUNS}
        summaries = {run: read_summary(f"{directory}/{run}.power.txt") for run in RUNS}
        figures = {run: run_figures(summaries[run]) for run in RUNS}
        standard = {run: figures[run]["total"] for run in RUNS}
        if standard["workload"] <= 0.0:
            raise Failure("full load gives no standard-cell power")
        units = unit_tables(directory, netlist, standard)
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        print(f"power: FAIL, {error}")
        sys.exit(1)

    lines = [
        "Power at TT (0.7 V, 25 C) from the bench's activity",
        f"Netlist {sources[0]}",
        f"Parasitics {summaries['workload']['parasitics']}" + (f", from {sources[1]}" if len(sources) > 1 else "")
        + f", {summaries['workload']['clocks']} clocks",
        "Total includes the macros. Internal, switching, leakage and clock are those of the standard cells.",
        "",
        f"{'run':9s} {'window (cycles)':22s} {'total':>8s} {'internal':>8s} {'switching':>9s} {'leakage':>8s}"
        f" {'clock':>8s} {'std cell':>8s} {'of full':>8s} {'pins':>7s}",
        f"{'':9s} {'':22s} {'mW':>8s} {'mW':>8s} {'mW':>9s} {'mW':>8s} {'mW':>8s} {'mW':>8s} {'%':>8s} {'%':>7s}",
    ]
    misses = []
    notes = []
    for run in RUNS:
        start, stop, _ = windows[run]
        figure = figures[run]
        share = 100.0 * standard[run] / standard["workload"]
        coverage = float(summaries[run]["coverage_pct"])
        lines.append(
            f"{run:9s} {f'{start} to {stop} ({stop - start})':22s} {figure['all'] * MILLIWATT:8.3f}"
            f" {figure['internal'] * MILLIWATT:8.3f} {figure['switching'] * MILLIWATT:9.3f}"
            f" {figure['leakage'] * MILLIWATT:8.3f} {figure['clock'] * MILLIWATT:8.3f}"
            f" {standard[run] * MILLIWATT:8.3f} {share:8.1f} {coverage:7.1f}"
        )
        if coverage < COVERAGE_LIMIT:
            notes.append(f"{run}: only {coverage:.1f}% of the pins have activity, under {COVERAGE_LIMIT:.0f}%")
        if run in TARGETS:
            verdict = "met" if share <= TARGETS[run] else "MISSED"
            notes.append(f"{run}: {share:.1f}% of full load, target at most {TARGETS[run]:.0f}%, {verdict}")
            if share > TARGETS[run]:
                misses.append(run)
    lines.append("")
    lines += [f"{run}: window from {windows[run][2]}" for run in RUNS]
    lines += [""] + notes

    with open(f"{directory}/power.txt", "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(f"{directory}/units.txt", "w") as out:
        out.write("\n".join(units) + "\n")
    print("\n".join(lines))
    print(f"\nUnits: {directory}/units.txt")
    if misses:
        print(f"power: FAIL, {' and '.join(misses)} over the target")
        sys.exit(1)
    print("power: PASS")


if __name__ == "__main__":
    main()
