#!/usr/bin/env python3
"""Bad placed DEFs for the floorplan check, made from the compact derivative's.

Each case is a small text edit of build/fec16_compact/layout/place_detail.def,
written with its spare flag list to build/floorplan_cases/. To rerun them:

    python3 tests/cases/floorplan/make_bad.py          # write the DEFs
    python3 tests/cases/floorplan/make_bad.py --run    # and run the check on each

--run runs the check as the compact derivative's Makefile target does, with
DEF (or ORDER_REFERENCE_DEF) set to each case, and fails unless every listed
verdict fails and the check exits with an error.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
SOURCE = os.path.join(PROJECT, "build/fec16_compact/layout/place_detail.def")
REFERENCE = os.path.join(PROJECT, "build/fec16/layout/place_detail.def")
OUTPUT = os.path.join(PROJECT, "build/floorplan_cases")


def pin_span(text, name):
    match = re.search(r"\n    - " + re.escape(name) + r" \+ NET .*?;\n", text, re.S)
    if not match:
        raise SystemExit(f"no pin {name} in {SOURCE}")
    return match.start() + 1, match.end()


def edit_pin(text, name, old, new):
    start, end = pin_span(text, name)
    entry = text[start:end]
    changed = re.sub(old, new, entry, count=1)
    if changed == entry:
        raise SystemExit(f"pin {name}: no {old}")
    return text[:start] + changed + text[end:]


def placement(text, name):
    start, end = pin_span(text, name)
    return re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", text[start:end])


def egress_swap(text):
    first = placement(text, "out_data[0]")
    second = placement(text, "out_data[1]")
    text = edit_pin(text, "out_data[0]", re.escape(first.group(0)), second.group(0))
    return edit_pin(text, "out_data[1]", re.escape(second.group(0)), first.group(0))


def ingress_to_left(text):
    return edit_pin(text, "in_data[5]", r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) N ;", r"+ \1 ( 96 150000 ) N ;")


def egress_layer(text):
    return edit_pin(text, "out_valid", r"\+ LAYER M5 ", "+ LAYER M6 ")


def die_wider(text, factor=1.02):
    match = re.search(r"\nDIEAREA (.*) ;\n", text)
    numbers = [int(value) for value in re.findall(r"-?\d+", match.group(1))]
    right = max(numbers[0::2])
    wider = round(right * factor)
    corners = " ".join(f"( {wider if x == right else x} {y} )" for x, y in zip(numbers[0::2], numbers[1::2]))
    return text[:match.start()] + f"\nDIEAREA {corners} ;\n" + text[match.end():]


def cluster_removed(text, cluster="07"):
    components = re.compile(r"\n    - spare_" + cluster + r"_\S+ \S+ \+[^;]*;")
    removed = len(components.findall(text))
    if removed == 0:
        raise SystemExit(f"no spare cluster {cluster}")
    text = components.sub("", text)
    text = re.sub(r"\nCOMPONENTS (\d+) ;", lambda m: f"\nCOMPONENTS {int(m.group(1)) - removed} ;", text, count=1)
    return re.sub(r" \( spare_" + cluster + r"_\S+ \S+ \)", "", text)


def unknown_pin_entry(text):
    return edit_pin(text, "out_valid", r"\+ USE SIGNAL\n", "+ USE SIGNAL + ANTENNAPINDIFFAREA 100\n")


# Case, edit, the DEF it stands for and the verdicts that must fail
# The database refuses antenna data on a pin, so that case is given as the
# order reference, which only the check's own reader reads.
CASES = [
    ("egress_swap", egress_swap, "DEF", ["pin_order"]),
    ("ingress_to_left", ingress_to_left, "DEF", ["pin_order", "pin_edges"]),
    ("egress_layer", egress_layer, "DEF", ["pin_layers"]),
    ("die_wider", die_wider, "DEF", ["outline_area", "outline"]),
    ("die_tenth_wider", lambda text: die_wider(text, 1.10), "DEF", ["utilization", "outline_area"]),
    ("cluster_removed", cluster_removed, "DEF", ["spare_share", "spare_mix"]),
    ("unknown_pin_entry", unknown_pin_entry, "ORDER_REFERENCE_DEF", ["pin_order", "pin_layers", "spare_share"]),
]


def run_check(name, role, expected):
    environment = dict(os.environ, LEVEL="fec16_compact", DEF=SOURCE)
    environment.setdefault("ORDER_REFERENCE_DEF", REFERENCE)
    environment[role] = os.path.join(OUTPUT, name + ".def")
    environment.pop("REFERENCE_DEF", None)
    environment.pop("SPARES_ONLY", None)
    result = subprocess.run(["openroad", "-exit", "scripts/check_floorplan.tcl"], cwd=PROJECT, env=environment,
                            capture_output=True, text=True)
    failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    names = {line.split()[1] for line in failed}
    missing = [verdict for verdict in expected if verdict not in names]
    print(f"== {name} as {role}: exit {result.returncode}, must fail {', '.join(expected)}")
    for line in failed:
        print(line)
    if missing or result.returncode == 0:
        print(f"   MISSED: {', '.join(missing) or 'exit status 0'}")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", action="store_true", help="run the floorplan check on each case")
    arguments = parser.parse_args()

    with open(SOURCE) as handle:
        text = handle.read()
    os.makedirs(OUTPUT, exist_ok=True)
    for name, edit, role, expected in CASES:
        changed = edit(text)
        if changed == text:
            raise SystemExit(f"{name} changed nothing")
        with open(os.path.join(OUTPUT, name + ".def"), "w") as handle:
            handle.write(changed)
        shutil.copyfile(os.path.splitext(SOURCE)[0] + ".spares", os.path.join(OUTPUT, name + ".spares"))
    print(f"{len(CASES)} cases from {SOURCE} in {OUTPUT}")

    if arguments.run:
        missed = [name for name, edit, role, expected in CASES if not run_check(name, role, expected)]
        if missed:
            print(f"missed: {', '.join(missed)}")
            return 1
        print("every case failed its listed verdicts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
