"""Writes altered copies of a netlist for the scan and four-state benches."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import chains as scan_chains

CHANGES = {
    "gate-test-enable": "every clock gate's test enable on scan_en",
    "swap-links": "the scan inputs of flop 100 of chain 2 and flop 200 of chain 7 exchanged",
    "break-link": "the scan input of flop 500 of chain 5 tied low",
    "cut-reset": "the reset fan-out register's input held inactive",
}
CLOCK_GATE = re.compile(r"(^\s*ICGx\w+\s+(?:\\\S+|\S+)\s*\()(.*?)(\);)", re.S | re.M)


def instance_span(text, name):
    """Start and end of an instance's text, found by its name."""
    match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(.*?\);", text, re.S | re.M)
    if not match:
        raise SystemExit("variants: no instance %s" % name)
    return match.start(), match.end()


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    body = text[start:end]
    body, count = re.subn(r"\." + pin + r"\s*\(\s*[^()]*?\s*\)", ".%s(%s)" % (pin, net), body)
    if count != 1:
        raise SystemExit("variants: %s has no pin %s" % (name, pin))
    return text[:start] + body + text[end:]


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\s*\(\s*([^()]*?)\s*\)", text[start:end])
    return match.group(1)


def chain_flop(path, chain, position):
    flops, drivers = scan_chains.read_netlist(path)
    order, _, problems = scan_chains.trace_chain(chain, flops, drivers)
    if problems or position >= len(order):
        raise SystemExit("variants: chain %d has no flop %d" % (chain, position))
    return order[position]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("changes", nargs="+", choices=sorted(CHANGES),
                        help="; ".join("%s: %s" % item for item in sorted(CHANGES.items())))
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    notes = []
    for change in arguments.changes:
        if change == "gate-test-enable":
            text, count = CLOCK_GATE.subn(
                lambda match: match.group(1) + re.sub(r"\.SE\s*\([^()]*\)", ".SE(scan_en)", match.group(2))
                + match.group(3), text)
            notes.append("%d clock gates take scan_en as test enable" % count)
        elif change == "swap-links":
            first = chain_flop(arguments.netlist, 2, 100)
            second = chain_flop(arguments.netlist, 7, 200)
            first_input = pin_net(text, first, "SI")
            second_input = pin_net(text, second, "SI")
            text = set_pin(text, first, "SI", second_input)
            text = set_pin(text, second, "SI", first_input)
            notes.append("scan inputs of %s and %s exchanged" % (first, second))
        elif change == "break-link":
            flop = chain_flop(arguments.netlist, 5, 500)
            text = set_pin(text, flop, "SI", "1'b0")
            notes.append("scan input of %s tied low" % flop)
        elif change == "cut-reset":
            # The fan-out register holds 1 during reset, so a constant 0 keeps the
            # units' resets off while the reset-active path still works.
            names = re.findall(r"^\s*SDFH\w+\s+(\\u_reset\.reset_q\S*)", text, re.M)
            if len(names) != 1:
                raise SystemExit("variants: %d reset fan-out registers" % len(names))
            text = set_pin(text, names[0], "D", "1'b0")
            notes.append("%s reads 0 in place of the synchronized reset" % names[0])
    with open(arguments.output, "w") as handle:
        handle.write("// Written by tests/scan/variants.py from %s: %s\n" % (arguments.netlist, "; ".join(notes)))
        handle.write(text)
    for note in notes:
        print(note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
