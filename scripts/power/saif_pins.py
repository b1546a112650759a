#!/usr/bin/env python3
"""Net activity of a flat netlist's simulation, written again for each cell pin."""

import argparse
import re
import sys

TOKEN = re.compile(r'\s*(?:(\()|(\))|("[^"]*")|((?:\\.|[^\s()\\])+))')
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
KEYWORDS = ("wire", "input", "output", "inout", "assign", "module", "endmodule", "reg")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# The timing tool's SAIF reader misses instance names with escaped dots or
# dollars, so only brackets, parentheses and spaces are escaped.
def escape(name):
    return re.sub(r"([\[\]()\\\s])", r"\\\1", name)


def tokens(text):
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unreadable activity text at offset {position}")
            return
        position = match.end()
        yield next(group for group in match.groups() if group is not None)


def parse(stream):
    """Nested lists of the S-expressions."""
    stack = [[]]
    for token in stream:
        if token == "(":
            stack.append([])
        elif token == ")":
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise ValueError("unbalanced parentheses in the activity file")
    return stack[0]


def read_activity(path, scope):
    """Header entries and {net: durations} of the instance at the scope path."""
    tree = parse(tokens(open(path).read()))
    if not tree or tree[0][0] != "SAIFILE":
        raise ValueError(f"{path} is no SAIF file")
    body = tree[0][1:]
    header = [entry for entry in body if entry[0] != "INSTANCE"]
    level = body
    for name in scope.split("/"):
        found = [entry for entry in level if entry[0] == "INSTANCE" and unescape(entry[1]) == name]
        if not found:
            raise ValueError(f"{path} has no instance {name} on the path {scope}")
        level = found[0][2:]
    nets = {}
    for entry in level:
        if entry[0] == "NET":
            for net in entry[1:]:
                nets[unescape(net[0])] = net[1:]
    return header, nets


def net_name(text):
    return unescape(text.strip().lstrip("\\").strip())


def pin_nets(pin, text):
    """{pin or pin bit: net}; a concatenation lists the bits from the highest down."""
    text = text.strip()
    if not text.startswith("{"):
        return {pin: net_name(text)}
    bits = text[1:-1].split(",")
    return {f"{pin}[{len(bits) - 1 - index}]": net_name(bit) for index, bit in enumerate(bits)}


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1 :]
    instances = []
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in KEYWORDS:
            continue
        connections = {}
        for pin, net in PIN.findall(pins):
            connections.update(pin_nets(pin, net))
        instances.append((unescape(name.lstrip("\\")), cell, connections))
    aliases = {unescape(left.lstrip("\\")): unescape(right.lstrip("\\")) for left, right in ASSIGN.findall(body)}
    return instances, aliases


def durations_text(entries):
    return " ".join("(" + " ".join(entry) + ")" for entry in entries)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("activity")
    parser.add_argument("output")
    parser.add_argument("--scope", required=True, help="instance path of the block in the activity file")
    parser.add_argument("--top", default="fec")
    arguments = parser.parse_args()

    try:
        header, nets = read_activity(arguments.activity, arguments.scope)
        instances, aliases = read_netlist(arguments.netlist)
    except (OSError, ValueError) as error:
        sys.exit(f"saif_pins: FAIL, {error}")
    for left, right in aliases.items():
        if left not in nets and right in nets:
            nets[left] = nets[right]

    pins = 0
    missing = 0
    with open(arguments.output, "w") as out:
        out.write("(SAIFILE\n")
        for entry in header:
            out.write("(" + " ".join(item if isinstance(item, str) else "" for item in entry) + ")\n")
        out.write(f"(INSTANCE {escape(arguments.top)}\n(NET\n")
        for net, entries in nets.items():
            out.write(f"({escape(net)} {durations_text(entries)})\n")
        out.write(")\n")
        for name, cell, connections in instances:
            lines = []
            for pin, net in connections.items():
                if not net:
                    continue
                pins += 1
                if net not in nets:
                    missing += 1
                    continue
                lines.append(f"({escape(pin)} {durations_text(nets[net])})")
            if lines:
                out.write(f"(INSTANCE {escape(name)}\n(NET\n" + "\n".join(lines) + "\n)\n)\n")
        out.write(")\n)\n")
    print(f"saif_pins: {len(instances)} instances, {pins} connected pins, {missing} on nets without activity")
    if pins == 0:
        sys.exit("saif_pins: no pin found in the netlist")


if __name__ == "__main__":
    main()
