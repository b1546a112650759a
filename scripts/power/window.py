#!/usr/bin/env python3
"""Activity window of a bench run, in cycles, from the log of a full run of the same netlist."""

import re
import sys

# Idle is measured after the reset pipeline and the enable flops have settled,
# up to the bench's last cycles.
IDLE_FROM = 100
IDLE_END_MARGIN = 8


def read_probe(path):
    text = open(path).read()
    groups = re.search(r"^fec_power_tb: first shots of groups at cycles([ \d]*)$", text, re.M)
    end = re.search(r"^fec_power_tb: test (\w+) ended at cycle (\d+), \d+ shots, \d+ status packets, (\d+) errors", text, re.M)
    if not groups or not end:
        sys.exit(f"window: {path} holds no complete run of the harness")
    if "BENCH PASS" not in text or int(end.group(3)) != 0:
        sys.exit(f"window: the bench did not pass in {path}")
    return end.group(1), [int(cycle) for cycle in groups.group(1).split()], int(end.group(2))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: window.py RUN PROBE_LOG")
    run, path = sys.argv[1], sys.argv[2]
    test, firsts, last_cycle = read_probe(path)
    if test != run:
        sys.exit(f"window: {path} is a run of {test}, not {run}")

    # Full load: group 0 waits for the first map. From the second group's
    # first shot on, maps follow each other while the next tiles stream in;
    # the last tile arrives with the group two before the last.
    if run == "workload":
        if len(firsts) < 6:
            sys.exit(f"window: workload has {len(firsts)} groups, at least 6 are needed")
        window = (firsts[1], firsts[-2], f"first shots of groups 1 and {len(firsts) - 2}")

    # Partial load: one period of the stream (one tile, one map and one group
    # of shots at a quarter rate), after the first map
    elif run == "partial":
        if len(firsts) < 3:
            sys.exit(f"window: partial has {len(firsts)} groups, at least 3 are needed")
        window = (firsts[1], firsts[2], "first shots of groups 1 and 2")

    elif run == "idle":
        if firsts:
            sys.exit("window: the idle run gave shots")
        window = (IDLE_FROM, last_cycle - IDLE_END_MARGIN, "after reset to the end of the run")

    else:
        sys.exit(f"window: no rule for the run {run}")

    start, stop, reason = window
    if stop <= start:
        sys.exit(f"window: empty window {start} to {stop} for {run}")
    print(f"{start} {stop} {reason}")


if __name__ == "__main__":
    main()
