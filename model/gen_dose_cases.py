"""Writes the shot-group stream of the dose unit bench in tests/cases/dose from a fixed seed."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fec_model as fm

GENERATOR = "model/gen_dose_cases.py"
SEED = 4099
DEFAULT_OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "dose")

KIND_GROUP = 1
KIND_SHOT = 2
KIND_END = 3
MAP_CELLS = fm.MAP_SIZE * fm.MAP_SIZE


class Group:
    """One shot group with its own theta, map and bench timing."""

    def __init__(self, name, theta, map_delay=0, ready_percent=100, push_percent=100, burst=False):
        self.name = name
        self.theta = theta
        self.map_delay = map_delay
        self.ready_percent = ready_percent
        self.push_percent = push_percent
        self.burst = burst
        self.exposure = {}
        self.shots = []

    def shot_at(self, cell, dose, exposure):
        known = self.exposure.setdefault(cell, exposure)
        assert known == exposure, "cell %d already holds another exposure" % cell
        self.shots.append((cell, dose))

    def special(self, dose, exposure):
        """Puts a shot on a cell of its own that holds the given exposure."""
        cell = next(c for c in range(MAP_CELLS) if c not in self.exposure)
        self.shot_at(cell, dose, exposure)

    def fill_random(self, rng, count):
        """Random shots on random cells, with random exposures on new cells."""
        for _ in range(count):
            cell = rng.randrange(MAP_CELLS)
            exposure = self.exposure.get(cell, rng.randint(0, fm.MASK16))
            self.shot_at(cell, rng.randint(0, fm.MASK16), exposure)

    def words(self):
        header = (KIND_GROUP << 92) | (int(self.burst) << 48) | (self.push_percent << 40) \
            | (self.ready_percent << 32) | (self.map_delay << 16) | self.theta
        lines = [header]
        for cell, dose in self.shots:
            exposure = self.exposure[cell]
            expected = fm.corrected_dose(dose, self.theta, exposure)
            lines.append((KIND_SHOT << 92) | (cell << 48) | (expected << 32) | (exposure << 16) | dose)
        lines.append(KIND_END << 92)
        return lines


# Special cases

def saturation_cases(rng, theta, count):
    """(dose, exposure) pairs whose exact quotient lies in [65535.5, 65536), which rounds to 65536."""
    found = []
    scale = (1 << 14) + theta
    while len(found) < count:
        exposure = rng.randint(0, fm.MASK16)
        _, denominator = fm.dose_terms(0, theta, exposure)
        dose = -(-131071 * denominator // (2 * scale << 16))
        numerator, _ = fm.dose_terms(dose, theta, exposure)
        if dose <= fm.MASK16 and 2 * numerator < 131072 * denominator:
            found.append((dose, exposure))
    return found


def boundary_theta(rng):
    """A theta for which d (2^14 + theta) equals the divisor exactly for some dose and exposure."""
    while True:
        theta = rng.randint(0x4000, fm.MASK16)
        scale = (1 << 14) + theta
        pairs = []
        for exposure in range(fm.MASK16 + 1):
            _, denominator = fm.dose_terms(0, theta, exposure)
            if denominator % scale == 0 and denominator // scale <= fm.MASK16 - 1:
                pairs.append((denominator // scale, exposure))
        if len(pairs) >= 4:
            return theta, rng.sample(pairs, 4)


# Stream

def build_groups(rng):
    groups = []

    burst = Group("burst", rng.randint(0, fm.MASK16), burst=True)
    burst.fill_random(rng, 3000)
    groups.append(burst)

    stalls = Group("stalls", rng.randint(0, fm.MASK16), ready_percent=60)
    stalls.fill_random(rng, 2000)
    groups.append(stalls)

    for index in range(3):
        groups.append(Group("empty%d" % index, rng.randint(0, fm.MASK16), map_delay=300))

    waiting = Group("waiting", rng.randint(0, fm.MASK16), map_delay=600, ready_percent=85, push_percent=90)
    waiting.fill_random(rng, 400)
    groups.append(waiting)

    extremes = Group("theta_max", fm.MASK16, ready_percent=50)
    for dose in (0, 1, 13107, 13108, 0x7FFF, fm.MASK16 - 1, fm.MASK16):
        for exposure in (0, 1, 0x8000, fm.MASK16):
            extremes.special(dose, exposure)
    extremes.fill_random(rng, 200)
    groups.append(extremes)

    unity = Group("theta_zero", 0, ready_percent=75, push_percent=60)
    for dose in (0, 1, 0x8000, fm.MASK16):
        for exposure in (0, 1, 0x8000, fm.MASK16):
            unity.special(dose, exposure)
    unity.fill_random(rng, 100)
    groups.append(unity)

    ties = Group("ties", 0x8000, push_percent=50)
    for _ in range(60):
        ties.special(rng.randrange(1, 43691, 2), 0x8000)
    for _ in range(20):
        ties.special(rng.randrange(0, 43691, 2), 0x8000)
    ties.special(43689, 0x8000)
    ties.special(43690, 0x8000)
    ties.special(43691, 0x8000)
    ties.fill_random(rng, 100)
    groups.append(ties)

    theta, pairs = boundary_theta(rng)
    boundary = Group("saturation", theta, ready_percent=70)
    for dose, exposure in pairs:
        for offset in (-1, 0, 1):
            if 0 <= dose + offset <= fm.MASK16:
                boundary.special(dose + offset, exposure)
    for dose, exposure in saturation_cases(rng, theta, 40):
        boundary.special(dose, exposure)
        boundary.special(dose - 1, exposure)
    boundary.fill_random(rng, 100)
    groups.append(boundary)

    groups.append(Group("empty3", rng.randint(0, fm.MASK16)))

    slow_egress = Group("slow_egress", rng.randint(0, fm.MASK16), ready_percent=30)
    slow_egress.fill_random(rng, 1000)
    groups.append(slow_egress)

    sparse = Group("sparse", rng.randint(0, fm.MASK16), ready_percent=95, push_percent=25)
    sparse.fill_random(rng, 300)
    groups.append(sparse)

    groups.append(Group("empty4", rng.randint(0, fm.MASK16), map_delay=100))
    return groups


def main():
    parser = argparse.ArgumentParser(description="Write the dose unit's shot-group stream.")
    parser.add_argument("--output", default=DEFAULT_OUTPUT, help="folder to write (tests/cases/dose)")
    arguments = parser.parse_args()
    rng = random.Random(SEED)
    groups = build_groups(rng)
    lines = [word for group in groups for word in group.words()]
    shots = sum(len(group.shots) for group in groups)
    folder = os.path.normpath(arguments.output)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "groups.hex"), "w") as handle:
        handle.write("// Generated by %s with seed %d\n" % (GENERATOR, SEED))
        for word in lines:
            handle.write("%024X\n" % word)
    with open(os.path.join(folder, "groups_info.txt"), "w") as handle:
        handle.write("Generated by %s with seed %d.\n" % (GENERATOR, SEED))
        handle.write("groups.hex: %d lines of 24 hex digits, %d groups and %d shots.\n" % (
            len(lines), len(groups), shots))
        handle.write("Bits 95:92 give the line kind. A group line (1) holds theta in 15:0, the map delay in\n")
        handle.write("31:16, the egress ready percentage in 39:32, the push percentage in 47:40 and the\n")
        handle.write("burst flag in bit 48. A shot line (2) holds the dose in 15:0, the exposure in 31:16,\n")
        handle.write("the expected corrected dose in 47:32 and the coarse cell in 57:48. A group end (3)\n")
        handle.write("closes the group.\n")
        for group in groups:
            handle.write("%-12s theta %04X, %4d shots, map delay %3d, ready %3d%%, push %3d%%\n" % (
                group.name, group.theta, len(group.shots), group.map_delay, group.ready_percent,
                group.push_percent))
    print("%d groups, %d shots, %d lines" % (len(groups), shots, len(lines)))


if __name__ == "__main__":
    main()
