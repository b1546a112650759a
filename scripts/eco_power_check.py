#!/usr/bin/env python3
"""An ECO's own power targets, from the power tables of the release and of the ECO."""

import argparse
import re
import sys

ROW = re.compile(
    r"^(workload|partial|idle)\s+\d+ to \d+ \(\d+\)\s+"
    r"([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*$"
)
RUNS = ("workload", "partial", "idle")


class Failure(Exception):
    pass


def standard_cell_power(path):
    """{run: standard-cell mW} of a power table."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    found = {}
    for line in lines:
        match = ROW.match(line)
        if match:
            found[match.group(1)] = float(match.group(7))
    missing = [run for run in RUNS if run not in found]
    if missing:
        raise Failure(f"{path} has no row for {', '.join(missing)}")
    return found


def pending_keys(path):
    """Keys of the open items in a pending list, or none without a list."""
    if path is None:
        return set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    return {line.split()[0] for line in lines if line.strip() and not line.startswith("#")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", help="power table of the release")
    parser.add_argument("eco", help="power table of the ECO")
    parser.add_argument("--partial-goal", type=float,
                        help="largest partial-load share of full load, %%; without it partial load may be no higher")
    parser.add_argument("--pending", help="list of open items, whose rows start with their key")
    parser.add_argument("--key", default="eco1_partial_share", help="key of the partial-load goal in that list")
    arguments = parser.parse_args()

    try:
        before = standard_cell_power(arguments.release)
        after = standard_cell_power(arguments.eco)
        listed = pending_keys(arguments.pending)
    except Failure as error:
        sys.exit(f"eco_power_check: FAIL, {error}")

    print("Standard-cell power at TT (mW), base layout and ECO")
    print(f"{'run':<10}{'base':>10}{'ECO':>10}{'change':>10}")
    for run in RUNS:
        print(f"{run:<10}{before[run]:>10.3f}{after[run]:>10.3f}{after[run] - before[run]:>+10.3f}")

    failures = []
    if arguments.partial_goal is None:
        for run in RUNS:
            verdict = "met" if after[run] <= before[run] else "missed"
            print(f"{run}: {after[run]:.3f} mW against the base layout's {before[run]:.3f} mW, no higher, {verdict}")
            if verdict == "missed":
                failures.append(run)
        if failures:
            sys.exit(f"eco_power_check: FAIL, missed {', '.join(failures)}")
        print("eco_power_check: PASS, every target met")
        return

    share_before = 100.0 * before["partial"] / before["workload"]
    share_after = 100.0 * after["partial"] / after["workload"]
    verdict = "met" if share_after <= arguments.partial_goal else "missed"
    pending = arguments.key in listed
    note = f", listed as {arguments.key} in {arguments.pending}" if pending else ""
    print(f"partial: {share_after:.1f}% of the ECO's full load (base {share_before:.1f}%), "
          f"goal at most {arguments.partial_goal:.0f}%, {verdict}{note}")
    if verdict == "missed" and not pending:
        failures.append("partial share")
    if verdict == "met" and pending:
        failures.append(f"partial share, which is met but still listed as {arguments.key}")
    for run in ("workload", "idle"):
        verdict = "met" if after[run] <= before[run] else "missed"
        print(f"{run}: {after[run]:.3f} mW against the base layout's {before[run]:.3f} mW, no higher, {verdict}")
        if verdict == "missed":
            failures.append(run)

    if failures:
        sys.exit(f"eco_power_check: FAIL, missed {', '.join(failures)}")
    if verdict == "missed" or (share_after > arguments.partial_goal):
        print(f"eco_power_check: PASS, with the partial-load goal open as {arguments.key}")
    else:
        print("eco_power_check: PASS, every target met")


if __name__ == "__main__":
    main()
