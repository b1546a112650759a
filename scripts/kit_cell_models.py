"""Writes run-time copies of the kit's cell models for the LVT, RVT and SLVT cell names."""

import argparse
import glob
import os
import re
import sys

FLAVOURS = ("L", "R", "SL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="folder for the copies (in the build folder, never committed)")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7", "verilog", "stdcell"))
    arguments = parser.parse_args()

    # The kit ships RVT models only. The other flavours have the same function
    # under other names, and the shared primitives are guarded against a second
    # definition.
    sources = sorted(glob.glob(os.path.join(arguments.kit, "asap7sc7p5t_*_RVT_TT_*.v")))
    sources.append(os.path.join(arguments.kit, "empty.v"))
    if len(sources) < 6 or not all(os.path.isfile(path) for path in sources):
        print("kit_cell_models: the kit's cell models are missing under %s" % arguments.kit)
        return 1
    os.makedirs(arguments.output, exist_ok=True)
    listed = []
    for flavour in FLAVOURS:
        for path in sources:
            with open(path) as handle:
                text = handle.read()
            text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text)
            name = os.path.basename(path).replace(".v", "_%s.v" % flavour)
            target = os.path.join(arguments.output, name)
            with open(target, "w") as handle:
                handle.write(text)
            listed.append(os.path.abspath(target))
    with open(os.path.join(arguments.output, "cells.f"), "w") as handle:
        handle.write("\n".join(listed) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
