#!/usr/bin/env python3
"""Hold a block's LEF abstract to a reference abstract: size, outline and pins."""

import re
import sys


def read_abstract(path):
    """Macro name, size and class, pins as {name: (direction, use, shapes)}, outline rectangles."""
    macro = None
    header = {}
    pins = {}
    outline = []
    pin = None
    layer = None
    in_obstructions = False
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            words = line.rstrip(";").split()
            if words[0] == "MACRO":
                macro = words[1]
            elif macro is None:
                continue
            elif words[0] in ("CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE") and pin is None and not in_obstructions:
                header[words[0]] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"DIRECTION": None, "USE": None, "shapes": []}
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pins[pin][words[0]] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shape = (layer, tuple(float(value) for value in words[1:5]))
                if pin is not None:
                    pins[pin]["shapes"].append(shape)
                elif in_obstructions and layer == "OVERLAP":
                    outline.append(shape[1])
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obstructions = True
            elif words[0] == "END" and len(words) == 1 and in_obstructions:
                in_obstructions = False
    if macro is None:
        raise SystemExit(f"compare_lef: no MACRO in {path}")
    for values in pins.values():
        values["shapes"].sort()
    return macro, header, pins, sorted(outline)


def main():
    if len(sys.argv) != 3:
        print("usage: compare_lef.py REFERENCE.lef CANDIDATE.lef")
        return 2
    reference, candidate = (read_abstract(path) for path in sys.argv[1:])
    failures = 0

    def verdict(name, passed, detail):
        nonlocal failures
        print(f"{'pass' if passed else 'FAIL'}  lef {name:18} {detail}")
        failures += not passed

    print(f"compare_lef: {sys.argv[2]} ({candidate[0]}) against {sys.argv[1]} ({reference[0]})")
    verdict("size", reference[1] == candidate[1] and "SIZE" in candidate[1],
            f"{candidate[1].get('CLASS', '?')} {candidate[1].get('SIZE', '?')} (reference {reference[1].get('SIZE', '?')})")
    verdict("outline", reference[3] == candidate[3] and len(candidate[3]) > 0,
            f"{len(candidate[3])} OVERLAP rectangles" + ("" if reference[3] == candidate[3] else ", differ"))
    missing = sorted(set(reference[2]) ^ set(candidate[2]))
    changed = sorted(name for name in set(reference[2]) & set(candidate[2]) if reference[2][name] != candidate[2][name])
    signal = sum(1 for values in candidate[2].values() if values["USE"] not in ("POWER", "GROUND"))
    verdict("pins", not missing and not changed and signal > 0,
            f"{signal} signal and {len(candidate[2]) - signal} supply pins with the reference's directions, layers and shapes"
            if not missing and not changed else
            f"only in one: {', '.join(missing[:6])}; shapes differ: {', '.join(changed[:6])}")
    print(f"compare_lef: {'all items passed' if not failures else f'{failures} items failed'}"
          f" (macro name {candidate[0]}, reference {reference[0]})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
