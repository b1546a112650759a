#!/usr/bin/env python3
"""Copy a netlist with some output ports of its top turned into inner wires."""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_outputs.py NETLIST COPY TOP PORT...")
    source, copy, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_outputs.py: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_outputs.py: {', '.join(missing)} not among the ports of {top}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    for port in ports:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda match: "wire" + (match.group(1) or "") + " " + port + ";", body)
        if count != 1:
            sys.exit(f"drop_outputs.py: {count} declarations of output {port} in {source}")

    result = text[: header.start(1)] + kept + text[header.end(1) : body_start] + body + text[body_end:]
    with open(copy, "w") as handle:
        handle.write(result)


if __name__ == "__main__":
    main()
