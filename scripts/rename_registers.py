#!/usr/bin/env python3
"""Rename a netlist's registers in place to the names that a patch gave them.

RULES maps names of the patched netlist to the released ones (tab-separated
patterns, as for the ECO's patch data). Every register of SYNTH whose name a
rule changes must appear in NETLIST under its released name.
"""

import re
import sys

INSTANCE = re.compile(r"^(\s*\w+\s+)(\\\S+|[\w$\[\]\.]+)(\s*\()", re.M)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_rules(path):
    rules = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2:
            sys.exit(f"rename_registers.py: {path}:{number}: expected a pattern and a replacement")
        rules.append((re.compile(fields[0]), fields[1]))
    return rules


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: rename_registers.py NETLIST COPY RULES SYNTH")
    source, copy, rules_path, synth = sys.argv[1:]
    rules = read_rules(rules_path)

    released = {}
    for match in INSTANCE.finditer(open(synth).read()):
        name = unescape(match.group(2))
        for pattern, replacement in rules:
            if pattern.match(name):
                released[pattern.sub(replacement, name)] = name
                break
    if not released:
        sys.exit(f"rename_registers.py: no register of {synth} matches the rules of {rules_path}")

    renamed = set()

    def rename(match):
        name = unescape(match.group(2))
        if name in released:
            renamed.add(name)
            return f"{match.group(1)}\\{released[name]} {match.group(3).lstrip()}"
        return match.group(0)

    text = INSTANCE.sub(rename, open(source).read())
    missing = sorted(set(released) - renamed)
    if missing:
        sys.exit(f"rename_registers.py: {len(missing)} registers not in {source}, first {missing[0]}")
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"rename_registers.py: {len(renamed)} registers renamed")


if __name__ == "__main__":
    main()
