#!/usr/bin/env python3
"""Cells that a clock gate ECO carries from the patched netlist into the routed layout.

Writes a Tcl file of data for the ECO stage: each new gate with the cells of its
enable cone, and the layout's clock sinks that move below it.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "power"))
from saif_pins import read_netlist  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
REGISTER_PREFIXES = ("DFF", "SDF")
BUFFER_PREFIXES = ("BUF", "INV", "HB")
TIE_PREFIXES = ("TIEHI", "TIELO")


class Failure(Exception):
    pass


class Netlist:
    def __init__(self, path):
        instances, aliases = read_netlist(path)
        if aliases:
            raise Failure(f"{path} has assign statements, which the ECO does not follow")
        self.master = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell, connections in instances:
            self.master[name] = cell
            self.pins[name] = connections
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def output_net(self, name):
        for pin in ("GCLK", "Y"):
            if pin in self.pins[name]:
                return self.pins[name][pin]
        raise Failure(f"{name} has no clock output")

    def is_register(self, name):
        return self.master[name].startswith(REGISTER_PREFIXES)

    def is_gate(self, name):
        return self.master[name].startswith("ICG")

    def is_buffer(self, name):
        return self.master[name].startswith(BUFFER_PREFIXES)

    def clock_loads(self, name):
        return [load for load, pin in self.loads[self.output_net(name)] if pin in ("CLK", "A")]

    def registers_below(self, name):
        """Registers clocked through the gate or buffer, however deep."""
        found = []
        for load in self.clock_loads(name):
            if self.is_register(load):
                found.append(load)
            elif self.is_gate(load) or self.is_buffer(load):
                found.extend(self.registers_below(load))
        return found

    def sinks_below(self, name):
        """First gates and registers below a gate, through buffers only."""
        found = []
        for load in self.clock_loads(name):
            if self.is_buffer(load):
                found.extend(self.sinks_below(load))
            else:
                found.append(load)
        return found


def read_renames(path):
    rules = []
    if path is None:
        return rules
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2:
            raise Failure(f"{path}:{number}: expected a pattern and a replacement, tab-separated")
        rules.append((re.compile(fields[0]), fields[1]))
    return rules


def released_name(name, rules):
    for pattern, replacement in rules:
        if pattern.match(name):
            return pattern.sub(replacement, name)
    return name


def database_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def tcl_word(text):
    return "{" + text + "}"


def enable_cone(synth, gate):
    """Cells between the gate's enable and register outputs, in creation order."""
    cells = []
    leaves = {}
    seen = set()
    stack = [synth.pins[gate]["ENA"]]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in synth.driver:
            raise Failure(f"{gate}: enable cone reaches {net}, which no cell drives")
        cell, pin = synth.driver[net]
        if synth.is_register(cell):
            leaves[net] = (cell, pin)
            continue
        if synth.is_gate(cell):
            raise Failure(f"{gate}: enable cone reaches the clock gate {cell}")
        if synth.master[cell].startswith(TIE_PREFIXES):
            raise Failure(f"{gate}: enable cone reaches the tie cell {cell}")
        cells.append(cell)
        for input_pin, input_net in synth.pins[cell].items():
            if input_pin not in OUTPUT_PINS:
                stack.append(input_net)
    return cells, leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("synth", help="netlist synthesized from the patched RTL")
    parser.add_argument("layout", help="netlist of the routed layout")
    parser.add_argument("output", help="Tcl data file for the ECO stage")
    parser.add_argument("--unit-gate", required=True, help="instance of the unit gate above the new gates")
    parser.add_argument("--gate-master", required=True, help="cell for the new gates in the layout")
    parser.add_argument("--names", help="patterns of renamed registers and their released names, tab-separated")
    arguments = parser.parse_args()

    try:
        rules = read_renames(arguments.names)
        synth = Netlist(arguments.synth)
        layout = Netlist(arguments.layout)
        unit = arguments.unit_gate
        for netlist, label in ((synth, "synthesized"), (layout, "layout")):
            if unit not in netlist.master:
                raise Failure(f"the {label} netlist has no {unit}")

        # New gates: clock gates below the unit gate that the layout lacks
        new_gates = [cell for cell in synth.sinks_below(unit) if synth.is_gate(cell) and cell not in layout.master]
        if not new_gates:
            raise Failure(f"the synthesized netlist has no new gate below {unit}")
        owner = {}
        for gate in new_gates:
            for register in synth.registers_below(gate):
                owner[released_name(register, rules)] = gate

        # Every register of the patched netlist below the unit gate must be in the layout
        renamed = 0
        for register in synth.registers_below(unit):
            if released_name(register, rules) != register:
                renamed += 1
            if released_name(register, rules) not in layout.master:
                raise Failure(f"register {register} of the synthesized netlist is not in the layout")

        # Layout sinks of the unit's tree that move below a new gate
        moves = defaultdict(list)
        kept = 0
        for sink in layout.sinks_below(unit):
            registers = [sink] if layout.is_register(sink) else layout.registers_below(sink)
            owners = {owner.get(register) for register in registers}
            if len(owners) != 1:
                raise Failure(f"layout sink {sink} clocks registers of several gates: {sorted(map(str, owners))}")
            gate = owners.pop()
            if gate is None:
                kept += 1
            else:
                moves[gate].append(sink)

        lines = [
            "# Generated by scripts/eco_cones.py from",
            f"# {arguments.synth} and {arguments.layout}; do not edit.",
            "",
            f"set eco_unit_gate {tcl_word(database_name(unit))}",
            "set eco_gates {}",
            "set eco_cells {}",
        ]
        cell_count = 0
        copied = {}
        net_names = {}

        def net_reference(net, leaves):
            if net in leaves:
                register, pin = leaves[net]
                return f"pin {tcl_word(database_name(register))} {pin}"
            return f"net {net_names.setdefault(net, f'eco1_net_{len(net_names)}')}"

        for gate in sorted(new_gates):
            if not moves[gate]:
                raise Failure(f"{gate} gates no sink of the layout")
            cells, leaves = enable_cone(synth, gate)
            leaves = {net: (released_name(register, rules), pin) for net, (register, pin) in leaves.items()}
            for register, pin in leaves.values():
                if register not in layout.master or pin not in layout.pins[register]:
                    raise Failure(f"{gate}: cone leaf {register} {pin} is not in the layout")
            for cell in reversed(cells):
                if cell in copied:
                    continue
                copied[cell] = f"eco1_cell_{cell_count}"
                cell_count += 1
                connections = []
                for pin, net in sorted(synth.pins[cell].items()):
                    connections.append(f"{{{pin} {net_reference(net, leaves)}}}")
                lines.append(f"lappend eco_cells [list {copied[cell]} {synth.master[cell]} [list {' '.join(connections)}]]")
            enable = net_reference(synth.pins[gate]["ENA"], leaves)
            sinks = " ".join(tcl_word(database_name(sink)) for sink in sorted(moves[gate]))
            lines.append(
                f"lappend eco_gates [list {tcl_word(database_name(gate))} {arguments.gate_master} "
                f"[list {enable}] [list {sinks}]]"
            )

        with open(arguments.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        moved = sum(len(sinks) for sinks in moves.values())
        print(
            f"eco_cones: {len(new_gates)} gates, {cell_count} enable cells, "
            f"{moved} sinks moved below the gates, {kept} left on {unit}, {renamed} registers renamed"
        )
    except (Failure, OSError, KeyError) as error:
        sys.exit(f"eco_cones: FAIL, {error}")


if __name__ == "__main__":
    main()
