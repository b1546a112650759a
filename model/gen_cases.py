"""Writes the test vectors in tests/cases from fixed seeds."""

import argparse
import math
import os
import random
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fec_model as fm

GENERATOR = "model/gen_cases.py"
DEFAULT_OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

CONV_SEED = 20250101
DOSE_SEED = 20250102
MAX_COEFFICIENT = (fm.KERNEL_SUM_LIMIT - 1) // 33
NEAR_TIE_SUM = 0x8004
BOUNDARY_HOLD = 300
BOUNDARY_PERIOD = 8
BOUNDARY_PULSES = 140


# File helpers

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*X\n" % (digits, value))


def write_info(folder, lines):
    with open(os.path.join(folder, "info.txt"), "w") as handle:
        for line in lines:
            handle.write(line + "\n")


# Kernels and tiles

def random_kernel(rng, limit=MAX_COEFFICIENT):
    return [rng.randint(0, limit) for _ in range(fm.TAPS)]


def gaussian_kernel(rng, total):
    """Smooth kernel with a code sum close to total and below the limit."""
    sigma = rng.uniform(3.0, 14.0)
    shape = [math.exp(-(i / sigma) ** 2 / 2.0) * rng.uniform(0.9, 1.1) for i in range(fm.TAPS)]
    scale = total / (shape[0] + 2.0 * sum(shape[1:]))
    kernel = [min(fm.MASK16, int(value * scale)) for value in shape]
    while fm.kernel_sum(kernel) >= fm.KERNEL_SUM_LIMIT:
        kernel[0] -= 1
    return kernel


def kernel_with_sum(rng, total):
    """Random kernel whose code sum is exactly total (total <= 33 * 0xFFFF)."""
    while True:
        kernel = [0] * fm.TAPS
        remaining = total
        order = list(range(1, fm.TAPS))
        rng.shuffle(order)
        for i in order:
            share = min(fm.MASK16, remaining // 2, rng.randint(0, 2 * total // 33 + 1))
            kernel[i] = share
            remaining -= 2 * share
        for i in order:
            extra = min(fm.MASK16 - kernel[i], (remaining - 1) // 2 if remaining > fm.MASK16 else 0)
            if extra > 0:
                kernel[i] += extra
                remaining -= 2 * extra
        if 0 <= remaining <= fm.MASK16:
            kernel[0] = remaining
            assert fm.kernel_sum(kernel) == total
            return kernel


def random_tile(rng):
    return [[rng.randint(0, fm.MASK16) for _ in range(fm.TILE_SIZE)] for _ in range(fm.TILE_SIZE)]


def layout_tile(rng):
    """Rectangles of constant density over a low background, like a mask layout."""
    tile = [[rng.randint(0, 0x0800) for _ in range(fm.TILE_SIZE)] for _ in range(fm.TILE_SIZE)]
    for _ in range(rng.randint(4, 14)):
        top = rng.randrange(fm.TILE_SIZE)
        left = rng.randrange(fm.TILE_SIZE)
        height = rng.randint(2, 30)
        width = rng.randint(2, 30)
        level = rng.choice([fm.MASK16, rng.randint(0x2000, fm.MASK16)])
        for y in range(top, min(fm.TILE_SIZE, top + height)):
            for x in range(left, min(fm.TILE_SIZE, left + width)):
                tile[y][x] = level
    return tile


def constant_tile(value):
    return [[value] * fm.TILE_SIZE for _ in range(fm.TILE_SIZE)]


def impulse_tile(points):
    tile = constant_tile(0)
    for y, x, value in points:
        tile[y][x] = value
    return tile


def tie_kernel():
    """Code sum 2^16 with k0 = 0x8000 and k2 = 0x4000, so a quarter of the outputs are ties."""
    kernel = [0] * fm.TAPS
    kernel[0] = 0x8000
    kernel[2] = 0x4000
    return kernel


def saturating_round_kernel(rng):
    """Kernel with code sum 4 * (2^17 - 1), so a constant operand 0x2000 gives acc = 0xFFFF8000.

    q = 0xFFFF is odd, so that tie rounds up to 65536 and saturates. A constant tile
    of 0x0400 gives row-pass values of 0x2000 and puts the tie in the column pass.
    """
    return kernel_with_sum(rng, 4 * ((1 << 17) - 1))


def count_ties(tile, kernel):
    """Ties with even and odd quotient in the row pass and the column pass."""
    counts = {"row_even": 0, "row_odd": 0, "column_even": 0, "column_odd": 0}
    rows = fm.row_pass(tile, kernel)
    for row in tile:
        for c in range(fm.MAP_SIZE):
            acc = fm.filter_accumulator(row, kernel, fm.HALO + c)
            if acc & fm.MASK16 == 0x8000:
                counts["row_odd" if (acc >> 16) & 1 else "row_even"] += 1
    for c in range(fm.MAP_SIZE):
        column = [rows[y][c] for y in range(fm.TILE_SIZE)]
        for r in range(fm.MAP_SIZE):
            acc = fm.filter_accumulator(column, kernel, fm.HALO + r)
            if acc & fm.MASK16 == 0x8000:
                counts["column_odd" if (acc >> 16) & 1 else "column_even"] += 1
    return counts


# Convolver vectors

def conv_cases(rng):
    cases = []
    cases.append(("random", random_tile(rng), random_kernel(rng, 4000),
                  "random tile, random kernel with coefficients up to 4000"))
    cases.append(("random_large", layout_tile(rng), random_kernel(rng),
                  "layout-like tile, random kernel with coefficients up to (2^20 - 1) / 33"))
    cases.append(("gaussian", layout_tile(rng), gaussian_kernel(rng, 0x10000),
                  "layout-like tile, smooth kernel with code sum near 2^16"))
    cases.append(("ones_limit", constant_tile(fm.MASK16), kernel_with_sum(rng, fm.KERNEL_SUM_LIMIT - 1),
                  "all-ones tile (0xFFFF cells), kernel code sum exactly 2^20 - 1"))
    cases.append(("zero", constant_tile(0), random_kernel(rng), "zero tile, random kernel"))
    cases.append(("ties", random_tile(rng), tie_kernel(),
                  "random tile, kernel k0 = 0x8000, k2 = 0x4000 giving ties to even in both passes"))
    cases.append(("impulse", impulse_tile([(32, 32, fm.MASK16), (16, 16, 0x8000), (47, 47, 0x1234),
                                           (0, 0, fm.MASK16), (63, 63, fm.MASK16)]),
                  gaussian_kernel(rng, 0x30000),
                  "impulses at the map centre, map corners and tile corners, smooth kernel"))
    cases.append(("saturate_row", constant_tile(0x2000), saturating_round_kernel(rng),
                  "row-pass accumulator exactly 0xFFFF8000, a tie with odd quotient that rounds to 65536 "
                  "and saturates"))
    cases.append(("saturate_column", constant_tile(0x0400), saturating_round_kernel(rng),
                  "row pass rounds up to 0x2000, column-pass accumulator exactly 0xFFFF8000, which "
                  "rounds to 65536 and saturates"))
    cases.append(("near_tie", constant_tile(1), kernel_with_sum(rng, NEAR_TIE_SUM),
                  "tile of ones, kernel code sum 0x8004, so every accumulator of both passes is 0x8004, "
                  "just above a tie with an even quotient, and every value rounds up to 1"))
    return cases


def write_conv(root):
    rng = random.Random(CONV_SEED)
    summary = []
    for name, tile, kernel, description in conv_cases(rng):
        assert fm.kernel_sum(kernel) < fm.KERNEL_SUM_LIMIT
        folder = os.path.join(root, "conv", name)
        os.makedirs(folder, exist_ok=True)
        rows = fm.row_pass(tile, kernel)
        exposure = fm.column_pass(rows, kernel)
        write_lines(os.path.join(folder, "tile.hex"), fm.tile_beats(tile), 32)
        write_lines(os.path.join(folder, "kernel.hex"), kernel, 4)
        write_lines(os.path.join(folder, "rowpass.hex"), [v for row in rows for v in row], 4)
        write_lines(os.path.join(folder, "expect.hex"), [v for row in exposure for v in row], 4)
        ties = count_ties(tile, kernel)
        saturated = sum(v == fm.MASK16 for row in exposure for v in row)
        write_info(folder, [
            "Generated by %s with seed %d (case %s)." % (GENERATOR, CONV_SEED, name),
            description + ".",
            "Kernel code sum %d (0x%X)." % (fm.kernel_sum(kernel), fm.kernel_sum(kernel)),
            "tile.hex: 512 beats of 32 hex digits, beat b holds row b/8, cells 8*(b%8)+i at bits 16i+15:16i.",
            "kernel.hex: k0 to k16, 4 hex digits each.",
            "rowpass.hex: R(y,c), 2048 lines in order y*32+c.",
            "expect.hex: E(r,c), 1024 lines in order r*32+c.",
            "Ties (acc & 0xFFFF == 0x8000): row pass %d with even and %d with odd quotient, "
            "column pass %d even and %d odd." % (ties["row_even"], ties["row_odd"],
                                                ties["column_even"], ties["column_odd"]),
            "Saturated map values: %d of 1024." % saturated,
        ])
        summary.append((name, ties, saturated))
    return summary


# Dose vectors

def dose_tie_cases(rng, count):
    """Triples where N / D is exactly an odd multiple of one half.

    A tie needs v2(2N) = v2(D), which for E > 0 holds only at theta = E = 0x8000
    (d' = 1.5 d). With E = 0 it holds when d (2^14 + theta) = 2^13 mod 2^14.
    """
    found = [(d, 0x8000, 0x8000) for d in range(1, 64, 2)]
    found += [(rng.randrange(1, 0x10000, 2), 0x8000, 0x8000) for _ in range(count // 4)]
    while len(found) < count:
        theta = rng.randint(1, fm.MASK16)
        odd_part = theta & 0x3FFF
        if odd_part == 0:
            continue
        shift = (odd_part & -odd_part).bit_length() - 1
        modulus = 1 << (14 - shift)
        base = ((1 << (13 - shift)) * pow(odd_part >> shift, -1, modulus)) % modulus
        dose = base + modulus * rng.randint(0, (fm.MASK16 - base) // modulus)
        found.append((dose, theta, 0))
    return found


def near_tie_cases(rng, count):
    """Triples whose remainder is closest to half the divisor without being a tie."""
    found = []
    while len(found) < count:
        theta = rng.randint(1, fm.MASK16)
        exposure = rng.randint(1, fm.MASK16)
        numerator, denominator = fm.dose_terms(1, theta, exposure)
        best = None
        for dose in range(1, fm.MASK16 + 1):
            distance = abs(2 * ((dose * numerator) % denominator) - denominator)
            if distance and (best is None or distance < best[0]):
                best = (distance, dose)
        found.append((best[1], theta, exposure))
    return found


def saturation_edge_cases(rng, count):
    """Triples whose exact result lies in [65534.5, 65536.5), around the saturation point."""
    found = []
    attempts = 0
    while len(found) < count and attempts < 400000:
        attempts += 1
        theta = rng.randint(1, fm.MASK16)
        exposure = rng.randint(0, fm.MASK16)
        numerator, denominator = fm.dose_terms(1, theta, exposure)
        dose = (fm.MASK16 * denominator + numerator // 2) // numerator
        for candidate in (dose - 1, dose, dose + 1):
            if 0 <= candidate <= fm.MASK16:
                n, d = fm.dose_terms(candidate, theta, exposure)
                if 2 * 65534 + 1 <= 2 * n // d < 2 * 65536 + 1:
                    found.append((candidate, theta, exposure))
    return found


def write_dose(root):
    rng = random.Random(DOSE_SEED)
    edges = [0, 1, 2, 0x7FFF, 0x8000, 0xFFFE, fm.MASK16]
    triples = [(d, t, e) for d in edges for t in edges for e in edges]
    for d in (0, fm.MASK16):
        for t in (0, fm.MASK16):
            for e in (0, fm.MASK16):
                triples.append((d, t, e))
    triples += dose_tie_cases(rng, 300)
    triples += near_tie_cases(rng, 40)
    triples += saturation_edge_cases(rng, 300)
    for _ in range(4000):
        triples.append((rng.randint(0, fm.MASK16), rng.randint(0, fm.MASK16), rng.randint(0, fm.MASK16)))
    for _ in range(500):
        triples.append((rng.randint(0, fm.MASK16), rng.randint(0, 0x7000), rng.randint(0, fm.MASK16)))
    values = []
    tie_count = 0
    saturated = 0
    rounded_to_limit = 0
    for d, t, e in triples:
        result = fm.corrected_dose(d, t, e)
        numerator, denominator = fm.dose_terms(d, t, e)
        if (2 * numerator) % denominator == 0 and (2 * numerator // denominator) & 1:
            tie_count += 1
        if numerator // denominator >= 65536:
            saturated += 1
        elif numerator // denominator == 65535 and result == fm.MASK16 and 2 * (numerator % denominator) >= denominator:
            rounded_to_limit += 1
        values.append((d << 48) | (t << 32) | (e << 16) | result)
    folder = os.path.join(root, "dose")
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "vectors.hex"), values, 16)
    write_info(folder, [
        "Generated by %s with seed %d." % (GENERATOR, DOSE_SEED),
        "vectors.hex: %d lines of 16 hex digits, {d, theta, E, expected d'} with d in bits 63:48," % len(values),
        "theta in 47:32, E in 31:16 and the expected corrected dose in 15:0.",
        "Every combination of d, theta and E over %s, ties of N / D (%d lines)," % (
            ", ".join("0x%X" % v for v in edges), tie_count),
        "40 near ties (remainder closest to half the divisor for a random theta and E),",
        "quotients that round up from 65535 to 65536 and saturate (%d lines), other saturated results (%d lines)," % (
            rounded_to_limit, saturated),
        "and 4500 random triples.",
    ])
    return len(values), tie_count, rounded_to_limit, saturated


# Stim building

class Stim:
    """Builds a list of records and bench commands."""

    def __init__(self, rng, junk=False):
        self.rng = rng
        self.junk = junk
        self.items = []
        self.next_id = rng.randrange(1 << 16, 1 << 28)

    def noise(self, bits=128):
        return self.rng.getrandbits(bits) if self.junk else 0

    def noise_last(self):
        return self.rng.getrandbits(1) if self.junk else 0

    def random_dose(self):
        pick = self.rng.random()
        if pick < 0.03:
            return 0
        if pick < 0.06:
            return fm.MASK16
        if pick < 0.08:
            return self.rng.choice([1, 2, 0xFFFE, 0x8000, 0x7FFF])
        if pick < 0.25:
            return self.rng.randint(0, fm.MASK16)
        return self.rng.randint(0, 0x7FFF)

    def shot(self, dose=None, cell=None):
        if dose is None:
            dose = self.random_dose()
        if cell is None:
            cell = self.rng.randrange(1024)
        identifier = self.next_id
        self.next_id += 1 if self.rng.random() < 0.9 else self.rng.randint(2, 1000)
        data = fm.shot_data(identifier, cell >> 5, cell & 31, dose, self.noise())
        return fm.Record(fm.KIND_SHOT, self.noise_last(), data)

    def shots(self, count):
        return [self.shot() for _ in range(count)]

    def group_end(self):
        return fm.Record(fm.KIND_GROUP_END, self.noise_last(), self.noise())

    def tile(self, tile, early_last=None, missing_last=False):
        """Density records; early_last puts in_last on that beat and stops there."""
        records = []
        for b, word in enumerate(fm.tile_beats(tile)):
            last = b == fm.BEATS_PER_TILE - 1
            if early_last is not None and b == early_last:
                records.append(fm.Record(fm.KIND_DENSITY, 1, word))
                break
            if last and missing_last:
                last = False
            records.append(fm.Record(fm.KIND_DENSITY, int(last), word))
        return records

    def config(self, kernel, theta, last_flags=(0, 0, 1)):
        beats = fm.config_beats(kernel, theta, self.noise(96))
        return [fm.Record(fm.KIND_CONFIG, flag, word) for flag, word in zip(last_flags, beats)]

    def add(self, records):
        self.items.extend(records)

    def idle(self, cycles):
        self.items.append(fm.Command(fm.COMMAND_IDLE, cycles))

    def reset(self, cycles=8):
        self.items.append(fm.Command(fm.COMMAND_RESET, cycles))

    def out_stall(self, cycles):
        self.items.append(fm.Command(fm.COMMAND_OUT_STALL, cycles))

    def halt_and_drain(self, margin=300):
        self.items.append(fm.Command(fm.COMMAND_HALT, 0))
        drain = fm.estimate_cycles(self.items).drain_time()
        self.idle(drain + margin)

    def wait_for_maps(self, margin=200):
        """Idle until the estimate says every queued output has left."""
        drain = fm.estimate_cycles(self.items).drain_time()
        self.idle(drain + margin)

    def wait_for_tile_maps(self, margin=600):
        """Idle until the estimate says the map of every complete tile is done."""
        estimate = fm.estimate_cycles(self.items)
        ready = [estimate.map_ready(k) - estimate.time for k in range(len(estimate.loaded))]
        self.idle(max([0] + ready) + margin)


def interleave(primary, secondary, span=None):
    """Spreads secondary evenly over the first span records of primary, keeping both orders.

    An element of secondary that is a list is kept together as one chunk.
    """
    chunks = [item if isinstance(item, list) else [item] for item in secondary]
    if span is None:
        span = len(primary)
    span = max(1, min(span, len(primary)))
    result = []
    j = 0
    for i, record in enumerate(primary):
        while j < len(chunks) and j * span < (i + 1) * len(chunks) and i < span:
            result.extend(chunks[j])
            j += 1
        result.append(record)
    for chunk in chunks[j:]:
        result.extend(chunk)
    return result


def paced(records, gap):
    items = []
    for record in records:
        items.append(record)
        items.append(fm.Command(fm.COMMAND_IDLE, gap))
    return items


def random_stalls(rng, items, gap_chance, gap_max, stall_every, stall_max):
    """Adds in_valid gaps and out_ready stalls that never overlap one another."""
    result = []
    cycles_since_stall = 0
    stall_length = 0
    next_stall = rng.randint(stall_every // 2, stall_every)
    for item in items:
        result.append(item)
        if isinstance(item, fm.Command):
            if item.code == fm.COMMAND_IDLE:
                cycles_since_stall += item.count
            continue
        cycles_since_stall += 1
        next_stall -= 1
        if rng.random() < gap_chance:
            gap = rng.randint(1, gap_max)
            result.append(fm.Command(fm.COMMAND_IDLE, gap))
            cycles_since_stall += gap
        if next_stall <= 0 and cycles_since_stall > stall_length:
            stall_length = rng.randint(1, stall_max)
            result.append(fm.Command(fm.COMMAND_OUT_STALL, stall_length))
            cycles_since_stall = 0
            next_stall = rng.randint(stall_every // 2, stall_every)
    return result


def typical_config(rng):
    kernel = gaussian_kernel(rng, rng.randint(0x4000, 0x14000))
    return kernel, rng.randint(0x0800, 0xC000)


def rejected_kernel(rng, total=None):
    if total is None:
        total = rng.randint(fm.KERNEL_SUM_LIMIT, 33 * fm.MASK16)
    return kernel_with_sum(rng, total)


def tile_choice(rng):
    return layout_tile(rng) if rng.random() < 0.7 else random_tile(rng)


def pipelined_groups(stim, rng, tiles, group_sizes, configs=None, front=None):
    """Tiles 0 and 1, then group k interleaved with tile k + 2, then the last groups.

    configs maps a tile number to a configuration packet sent just before its beat 0.
    front, when set, packs tile k + 2 into the first front shots of group k.
    """
    configs = configs or {}
    sequence = []
    for k in range(min(2, len(tiles))):
        sequence += configs.get(k, []) + stim.tile(tiles[k])
    stim.add(sequence)
    for k, size in enumerate(group_sizes):
        shots = stim.shots(size)
        if k + 2 < len(tiles):
            density = configs.get(k + 2, []) + stim.tile(tiles[k + 2])
            shots = interleave(shots, density, front)
        stim.add(shots + [stim.group_end()])


# Bench runs

def run_workload(rng):
    stim = Stim(rng)
    tiles = [tile_choice(rng) for _ in range(7)]
    configs = {k: stim.config(*typical_config(rng)) for k in (0, 3, 5)}
    pipelined_groups(stim, rng, tiles, [2600] * 7, configs)
    return stim, "Full load: 7 tiles, groups of 2600 shots, tile k+2 interleaved evenly with group k, " \
                 "new kernel and theta at tiles 0, 3 and 5, out_ready high."


def run_partial(rng):
    stim = Stim(rng)
    period = 4 * fm.MAP_CYCLES
    tiles = [tile_choice(rng) for _ in range(3)]
    shots_per_group = (period - fm.BEATS_PER_TILE) // 4
    stim.add(stim.config(*typical_config(rng)) + stim.tile(tiles[0]))
    stim.idle(fm.MAP_CYCLES)
    for k in range(3):
        shots = stim.shots(shots_per_group)
        items = []
        if k + 1 < len(tiles):
            if k + 1 == 2:
                items += stim.config(*typical_config(rng))
            items += stim.tile(tiles[k + 1])
        items += paced(shots, 3)
        stim.add(items + [stim.group_end()])
    return stim, "Partial load: one shot every four cycles (idle gaps of 3), %d shots a group, " \
                 "one tile every %d cycles sent as a block at the start of the previous group, 3 tiles, " \
                 "out_ready high." % (shots_per_group, period)


def run_idle(rng):
    stim = Stim(rng)
    stim.reset(8)
    stim.idle(5000)
    return stim, "Reset, then no records for 5000 cycles, out_ready high. Nothing comes out."


def run_burst(rng):
    stim = Stim(rng)
    stim.add(stim.config(*typical_config(rng)) + stim.tile(layout_tile(rng)))
    stim.idle(fm.MAP_CYCLES + 600)
    stim.add(stim.shots(3000) + [stim.group_end()])
    return stim, "One tile, %d idle cycles so that its map is ready, then a group of 3000 shots back to back." % (
        fm.MAP_CYCLES + 600)


def run_config(rng):
    stim = Stim(rng, junk=True)
    tiles = [tile_choice(rng) for _ in range(7)]
    packets = [stim.config(*typical_config(rng)) for _ in range(8)]
    packets[3] = stim.config(gaussian_kernel(rng, 0x8000), 0)
    packets[5] = stim.config(gaussian_kernel(rng, 0x10000), fm.MASK16)
    size = 360

    # Packet for tile 0 just before its beat 0, packet for tile 1 inside tile 0
    density = stim.tile(tiles[0])
    stim.add(packets[0] + density[:200] + packets[1] + density[200:])

    # Packet for tile 2 spread over tile 1, then a rejected kernel inside tile 1
    density = stim.tile(tiles[1])
    rejected = stim.config(rejected_kernel(rng), rng.randint(0, fm.MASK16))
    stim.add(density[:10] + packets[2][:1] + density[10:100] + packets[2][1:2] + density[100:300]
             + packets[2][2:] + density[300:400] + rejected + density[400:])

    # Group 0 with tile 2, then beats 0 and 1 of the packet for tile 3
    shots = stim.shots(size)
    stim.add(interleave(shots, stim.tile(tiles[2]), 100))
    stim.add(packets[3][:2] + stim.shots(20) + [stim.group_end()])

    # Group 1 with tile 3, whose beat 0 directly follows the packet's third beat
    density = stim.tile(tiles[3])
    chunks = [[packets[3][2], density[0]]] + density[1:]
    stim.add(interleave(stim.shots(size), chunks, 100) + [stim.group_end()])

    # Group 2 with tile 4, two packets before it and one inside it for tile 5
    density = stim.tile(tiles[4])
    chunks = [packets[4], packets[5]] + density[:256] + [packets[6]] + density[256:]
    stim.add(interleave(stim.shots(size), chunks, 100) + [stim.group_end()])

    # Group 3 with tile 5, which keeps packet 6
    stim.add(interleave(stim.shots(size), stim.tile(tiles[5]), 100) + [stim.group_end()])

    # Group 4 with tile 6, packet 7 and a rejected kernel right after it
    rejected = stim.config(rejected_kernel(rng, fm.KERNEL_SUM_LIMIT), 0x1234)
    chunks = [packets[7], rejected] + stim.tile(tiles[6])
    stim.add(interleave(stim.shots(size), chunks, 100) + [stim.group_end()])
    for _ in range(2):
        stim.add(stim.shots(size) + [stim.group_end()])
    return stim, "Configuration binding: a different kernel and theta on each of tiles 0 to 6, tile k+2 " \
                 "interleaved into the first 100 shots of group k, packets just before beat 0, inside " \
                 "the previous tile, spread over density beats and over shots, two packets before one " \
                 "tile, rejected kernels between them, theta 0 and 0xFFFF, random bits in every ignored " \
                 "field."


def run_groups(rng):
    stim = Stim(rng)
    tiles = [tile_choice(rng) for _ in range(9)]
    stim.add(stim.config(*typical_config(rng)) + stim.tile(tiles[0]) + stim.tile(tiles[1]))

    # Groups 0 and 1 empty, at the queue head long before map 0 exists
    stim.add([stim.group_end(), stim.group_end()])
    stim.add(stim.tile(tiles[2]) + stim.tile(tiles[3]))

    # Group 2 with shots, out_ready low just after its end
    stim.add(stim.shots(300) + [stim.group_end()])
    stim.out_stall(300)
    stim.add(stim.tile(tiles[4]))
    stim.add(stim.shots(200) + [stim.group_end()])

    # Groups 4, 5 and 6 empty in a row
    stim.add(stim.tile(tiles[5]) + [stim.group_end()] + stim.tile(tiles[6]) + [stim.group_end(), stim.group_end()])

    # Group 7 with shots and tile 8 interleaved, out_ready low after its end
    stim.add(stim.config(*typical_config(rng)) + stim.tile(tiles[7]))
    shots = stim.shots(400)
    stim.add(interleave(shots, stim.tile(tiles[8])) + [stim.group_end()])
    stim.out_stall(200)
    stim.add(stim.shots(250) + [stim.group_end()])
    return stim, "Group ends: groups 0 and 1 empty and waiting at the queue head before map 0 is done, " \
                 "groups 4, 5 and 6 empty in a row, out_ready low for 300 and 200 cycles just after " \
                 "the ends of groups 2 and 7, 9 tiles."


def run_status(rng):
    stim = Stim(rng)
    tiles = [tile_choice(rng) for _ in range(3)]
    stim.add(stim.config(*typical_config(rng)) + stim.tile(tiles[0]) + stim.tile(tiles[1]))
    stim.add(stim.shots(100) + [stim.group_end()])

    # Rejected and accepted packets while out_ready is low
    stim.out_stall(800)
    totals = [fm.KERNEL_SUM_LIMIT, None, fm.KERNEL_SUM_LIMIT + 1, 33 * fm.MASK16, None, None, None]
    packets = []
    for index, total in enumerate(totals):
        packets += stim.config(rejected_kernel(rng, total), rng.randint(0, fm.MASK16))
        if index in (1, 4):
            packets += stim.config(*typical_config(rng))
    rest = stim.tile(tiles[2])
    density = packets[:12] + rest[:1] + packets[12:] + rest[1:]
    stim.add(interleave(stim.shots(150), density, 60) + [stim.group_end()])

    # Configuration framing error while out_ready is low
    stim.add(stim.shots(150))
    stim.out_stall(200)
    stim.add(stim.config(*typical_config(rng), last_flags=(0, 1, 0))[:2])
    stim.halt_and_drain()

    # Short normal stream after reset
    stim.reset(8)
    tiles = [tile_choice(rng) for _ in range(2)]
    stim.add(stim.config(*typical_config(rng)) + stim.tile(tiles[0]) + stim.tile(tiles[1]))
    stim.add(stim.shots(200) + [stim.group_end()] + stim.shots(200) + [stim.group_end()])
    return stim, "Status packets: out_ready low for 800 cycles while 7 rejected and 2 accepted packets " \
                 "arrive, then a configuration framing error (in_last on beat 1) while out_ready is " \
                 "low, halt, drain, reset, then a short normal stream of 2 tiles."


def run_reset(rng):
    stim = Stim(rng)

    # Minimum reset from the start state, then a tile cut short
    stim.reset(8)
    stim.add(stim.config(*typical_config(rng)))
    stim.add(stim.tile(tile_choice(rng))[:200])

    # Reset inside a tile, then shots queued behind an unfinished map
    stim.reset(8)
    stim.add(stim.config(*typical_config(rng)) + stim.tile(tile_choice(rng)) + stim.shots(100))

    # Reset with shots queued, then shots flowing through the dose pipeline
    stim.reset(8)
    stim.add(stim.tile(tile_choice(rng)))
    stim.wait_for_maps()
    stim.add(stim.shots(300))

    # Reset with the dose pipeline full, then egress stalled and the queue full
    stim.reset(8)
    stim.add(stim.config(*typical_config(rng)) + stim.tile(tile_choice(rng)))
    stim.wait_for_maps()
    stim.out_stall(300)
    stim.add(stim.shots(200))

    # Reset with egress stalled, then a staged packet and a 30-cycle reset while idle
    stim.reset(8)
    stim.add(stim.config(*typical_config(rng)))
    stim.idle(40)
    stim.reset(30)

    # Complete final stream with no packet before tile 0
    tiles = [tile_choice(rng) for _ in range(3)]
    configs = {1: stim.config(*typical_config(rng)), 2: stim.config(*typical_config(rng))}
    pipelined_groups(stim, rng, tiles, [400, 400, 300], configs)
    return stim, "Resets: 8 cycles from the start state, then resets inside a tile, with shots queued " \
                 "behind an unfinished map, with the dose pipeline full, with egress stalled and the " \
                 "queue full (8 cycles each), and a 30-cycle reset while idle after a configuration " \
                 "packet; a record follows each reset at once. The final complete stream of 3 tiles " \
                 "sends no packet before tile 0, so tile 0 uses the all-zero configuration."


def run_framing(rng):
    stim = Stim(rng)

    # Short tile 1 with in_last on beat 300
    stim.add(stim.config(*typical_config(rng)) + stim.tile(tile_choice(rng)))
    density = stim.tile(tile_choice(rng), early_last=300)
    stim.add(interleave(stim.shots(250), density[:-1]) + density[-1:])
    stim.halt_and_drain()
    stim.reset(8)

    # Tile 1 without in_last on beat 511
    stim.add(stim.config(*typical_config(rng)) + stim.tile(tile_choice(rng)))
    density = stim.tile(tile_choice(rng), missing_last=True)
    stim.add(interleave(stim.shots(250), density[:-1]) + density[-1:])
    stim.halt_and_drain()
    stim.reset(8)

    # in_last on beat 0 of tile 0
    stim.add(stim.tile(tile_choice(rng), early_last=0))
    stim.halt_and_drain()
    stim.reset(8)

    # Configuration beat 2 without in_last, inside tile 1
    stim.add(stim.config(*typical_config(rng)) + stim.tile(tile_choice(rng)) + stim.shots(100))
    stim.add(stim.tile(tile_choice(rng))[:50] + stim.config(*typical_config(rng), last_flags=(0, 0, 0)))
    stim.halt_and_drain()
    stim.reset(8)

    # Normal tiles, checked bit-exact
    tiles = [tile_choice(rng) for _ in range(3)]
    pipelined_groups(stim, rng, tiles, [300, 300, 300], {0: stim.config(*typical_config(rng))})
    return stim, "Framing errors, each fatal and followed by a halt, a drain and a reset: in_last on " \
                 "beat 300 of tile 1, tile 1 without in_last on beat 511, in_last on beat 0 of tile 0, " \
                 "configuration beat 2 without in_last inside tile 1; then 3 normal tiles."


def run_fatal(rng):
    stim = Stim(rng)

    def tile_and_group():
        stim.add(stim.config(*typical_config(rng)) + stim.tile(tile_choice(rng)))
        stim.add(stim.shots(100) + [stim.group_end()])
        stim.wait_for_maps()

    def packets(totals):
        records = []
        for total in totals:
            if total:
                records += stim.config(rejected_kernel(rng, total), rng.randint(0, fm.MASK16))
            else:
                records += stim.config(*typical_config(rng))
        return records

    # While out_ready is low the first two statuses wait in the egress output
    # and skid registers, so five statuses leave three in the status FIFO.

    # Three statuses in the FIFO, a staged packet fills it, and tile 1 starts
    # with in_last on beat 0, which ingress must hold until the FIFO has room
    tile_and_group()
    stim.out_stall(300)
    stim.add(packets([fm.KERNEL_SUM_LIMIT, None, None, 33 * fm.MASK16, fm.KERNEL_SUM_LIMIT + 7]))
    stim.add(packets([None]) + stim.tile(tile_choice(rng), early_last=0))
    stim.halt_and_drain()
    stim.reset(8)

    # Three statuses in the FIFO, the last from the staged packet, and the same
    # beat, which finds one entry free
    tile_and_group()
    stim.out_stall(300)
    stim.add(packets([fm.KERNEL_SUM_LIMIT, None, 33 * fm.MASK16 - 2, fm.KERNEL_SUM_LIMIT + 1, None]))
    stim.add(stim.tile(tile_choice(rng), early_last=0))
    stim.halt_and_drain()
    stim.reset(8)

    # Short normal stream after the reset
    tiles = [tile_choice(rng) for _ in range(2)]
    stim.add(stim.config(*typical_config(rng)) + stim.tile(tiles[0]) + stim.tile(tiles[1]))
    stim.add(stim.shots(100) + [stim.group_end()] + stim.shots(100) + [stim.group_end()])
    return stim, "Fatal framing error with the status FIFO nearly full: out_ready low, five packets " \
                 "leave three statuses in the status FIFO, a staged accepted packet fills it, and tile 1 " \
                 "starts with in_last on beat 0; after a reset the same with the staged packet's status " \
                 "third in the FIFO, so the beat finds one entry free; each time out_ready rises after " \
                 "300 cycles, then halt, drain and reset; then a short normal stream of 2 tiles."


def exposure_targets(kernel):
    """Tile code giving each reachable E with a delta kernel, as a dictionary E -> T."""
    table = {}
    for code in range(fm.MASK16 + 1):
        value = fm.round_accumulator(fm.round_accumulator(code * kernel[0]) * kernel[0])
        table.setdefault(value, code)
    return table


def crafted_tile(rng, cells, background):
    """Tile whose central cells hold the given codes, for a kernel with only k0 set."""
    tile = [[rng.randint(0, background) for _ in range(fm.TILE_SIZE)] for _ in range(fm.TILE_SIZE)]
    for (r, c), code in cells.items():
        tile[fm.HALO + r][fm.HALO + c] = code
    return tile


def run_extremes(rng):
    stim = Stim(rng, junk=True)
    extremes = [0, 1, 0x7FFF, 0x8000, 0xFFFE, fm.MASK16]

    def shots_for(cells_and_doses):
        return [stim.shot(dose, cell) for cell, dose in cells_and_doses]

    def mixed(count):
        return [stim.shot(rng.choice(extremes)) for _ in range(count)] + stim.shots(count)

    # Tile 0 with the all-zero configuration of reset
    stim.add(stim.tile(random_tile(rng)) + mixed(60) + [stim.group_end()])

    # All-ones tile 1 with kernel sum 2^20 - 1 and theta 0xFFFF
    stim.add(stim.config(kernel_with_sum(rng, fm.KERNEL_SUM_LIMIT - 1), fm.MASK16))
    stim.add(stim.config(rejected_kernel(rng, fm.KERNEL_SUM_LIMIT), 0x1111))
    stim.add(stim.tile(constant_tile(fm.MASK16)))
    stim.add(stim.config(rejected_kernel(rng, 33 * fm.MASK16), 0x2222))
    stim.add(mixed(60) + [stim.group_end()])

    # Zero tile 2 with theta 0x2000, where odd doses tie in the divider
    stim.add(stim.config(random_kernel(rng, 4000), 0x2000) + stim.tile(constant_tile(0)))
    stim.add(shots_for([(rng.randrange(1024), d) for d in range(1, 200, 2)]) + mixed(30) + [stim.group_end()])

    # Delta kernel tile 3 with divider ties and doses that round up to 65536
    delta = [0] * fm.TAPS
    delta[0] = fm.MASK16
    table = exposure_targets(delta)
    cells = {}
    doses = []
    positions = list(range(1024))
    rng.shuffle(positions)
    for cell in positions[:200]:
        cells[(cell >> 5, cell & 31)] = table[0x8000]
        doses.append((cell, rng.randrange(1, 43690, 2)))
    edge_found = 0
    for cell in positions[200:600]:
        exposure = rng.choice(sorted(table))
        numerator, denominator = fm.dose_terms(1, 0x8000, exposure)
        dose = (2 * 65535 * denominator + denominator + numerator - 1) // (2 * numerator)
        if dose > fm.MASK16:
            continue
        cells[(cell >> 5, cell & 31)] = table[exposure]
        doses.append((cell, dose))
        doses.append((cell, dose - 1))
        edge_found += 1
    stim.add(stim.config(delta, 0x8000) + stim.tile(crafted_tile(rng, cells, 0x4000)))
    rng.shuffle(doses)
    stim.add(shots_for(doses) + [stim.group_end()])

    # Tile 4 with ties in both passes and theta 0xFFFF
    stim.add(stim.config(tie_kernel(), fm.MASK16) + stim.tile(random_tile(rng)) + mixed(100) + [stim.group_end()])

    # Ties that round to 65536 in the row pass of tile 5 and the column pass of tile 6
    kernel = saturating_round_kernel(rng)
    stim.add(stim.config(kernel, 0x4000) + stim.tile(constant_tile(0x2000)) + mixed(40) + [stim.group_end()])
    stim.add(stim.tile(constant_tile(0x0400)) + mixed(40) + [stim.group_end()])

    # Near ties in both passes of tile 7
    # A tile of ones under a kernel with code sum 0x8004 puts every accumulator of
    # both passes at 0x8004 with an even quotient, which rounds up to 1 only if
    # remainder bit 2 is seen. Every map cell but those of odd row and odd column
    # takes such an output at an even index of one pass, and with theta 0xFFFF
    # these doses tell E = 1 from E = 0.
    stim.add(stim.config(kernel_with_sum(rng, NEAR_TIE_SUM), fm.MASK16) + stim.tile(constant_tile(1)))
    stim.add(stim.config(typical_config(rng)[0], 0x0C00) + stim.tile(layout_tile(rng)))
    stim.wait_for_tile_maps()
    cells = [cell for cell in range(1024) if not (cell & 0x21 == 0x21)]
    rng.shuffle(cells)
    doses = [d for d in range(6000, 13100)
             if fm.corrected_dose(d, fm.MASK16, 1) != fm.corrected_dose(d, fm.MASK16, 0)]
    near_tie_shots = shots_for([(cell, rng.choice(doses)) for cell in cells[:64]])

    # Group 7 and group 8, whose theta differs, move through a full exposure buffer
    # Both maps are complete, the shots enter while out_ready is low, and then
    # out_ready opens for one cycle in every eight. Each shot then lands in the
    # last slot of the full exposure buffer and moves down through every slot,
    # also across the group boundary.
    records = near_tie_shots + [stim.group_end()] + stim.shots(60) + [stim.group_end()]
    stim.out_stall(BOUNDARY_HOLD)
    stim.add(records)
    stim.idle(BOUNDARY_HOLD - len(records))
    for _ in range(BOUNDARY_PULSES):
        stim.out_stall(BOUNDARY_PERIOD - 1)
        stim.idle(BOUNDARY_PERIOD)
    return stim, "Extremes: reset configuration (zero kernel, theta 0), all-ones tile with kernel sum " \
                 "2^20 - 1 and theta 0xFFFF, rejected sums 2^20 and 33 * 0xFFFF, zero tile with theta " \
                 "0x2000 (divider ties at E = 0), a delta kernel tile with E = 0x8000 cells and theta " \
                 "0x8000 (divider ties) and %d cells whose doses round up to 65536, a tile with ties in " \
                 "both passes, row-pass and column-pass ties that round to 65536, a tile of ones whose " \
                 "kernel sum 0x8004 gives near ties (remainder 0x8004, even quotient) in both passes, two groups " \
                 "with different theta passing through a full exposure buffer while out_ready opens one cycle " \
                 "in eight, doses 0, 1, 0x7FFF, 0x8000, 0xFFFE and 0xFFFF, random bits in every ignored field." % edge_found


def run_stalls(rng):
    stim = Stim(rng, junk=True)
    tiles = [tile_choice(rng) for _ in range(5)]
    configs = {0: stim.config(*typical_config(rng)), 3: stim.config(*typical_config(rng))}
    pipelined_groups(stim, rng, tiles, [500] * 5, configs)
    stim.items = random_stalls(rng, stim.items, 0.03, 40, 150, 200)
    return stim, "Stalls: 5 tiles, groups of 500 shots with tile k+2 interleaved, in_valid gaps of 1 to " \
                 "40 cycles after 3% of records, out_ready low for 1 to 200 cycles about every 100 " \
                 "records, random bits in every ignored field."


RUNS = [
    ("workload", 101, run_workload),
    ("partial", 102, run_partial),
    ("idle", 103, run_idle),
    ("burst", 104, run_burst),
    ("config", 105, run_config),
    ("groups", 106, run_groups),
    ("status", 107, run_status),
    ("reset", 108, run_reset),
    ("framing", 109, run_framing),
    ("extremes", 110, run_extremes),
    ("stalls", 111, run_stalls),
    ("fatal", 112, run_fatal),
]


def check_identifiers(items):
    previous = -1
    for item in items:
        if isinstance(item, fm.Record) and item.kind == fm.KIND_SHOT:
            identifier = (item.data >> 32) & 0xFFFFFFFF
            assert identifier > previous, "shot identifiers must increase"
            previous = identifier


def check_stalls(items):
    """An out_ready stall must end before the next one starts, counting one cycle per record at least."""
    elapsed = None
    length = 0
    for item in items:
        if isinstance(item, fm.Record):
            step = 1
        elif item.code == fm.COMMAND_OUT_STALL:
            assert elapsed is None or elapsed >= length, "out_ready stalls overlap"
            elapsed = 0
            length = item.count
            continue
        else:
            step = item.count
        if elapsed is not None:
            elapsed += step


def write_run(root, name, seed, builder):
    rng = random.Random(seed)
    stim, description = builder(rng)
    items = stim.items
    check_identifiers(items)
    check_stalls(items)
    segments = fm.run_stim(items)
    estimate = fm.estimate_cycles(items)
    separator = [fm.SEGMENT_SEPARATOR]
    shot_lines = []
    status_lines = []
    for index, segment in enumerate(segments):
        if index:
            shot_lines += separator
            status_lines += separator
        shot_lines += segment.shots
        status_lines += segment.statuses
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "stim.hex"), [fm.stim_word(item) for item in items], 33)
    write_lines(os.path.join(folder, "shots.hex"), shot_lines, 16)
    write_lines(os.path.join(folder, "status.hex"), status_lines, 16)
    write_lines(os.path.join(folder, "counts.hex"), [len(items), len(shot_lines), len(status_lines)], 8)
    records = sum(isinstance(item, fm.Record) for item in items)
    idle = sum(item.count for item in items if isinstance(item, fm.Command) and item.code == fm.COMMAND_IDLE)
    summary = {
        "lines": len(items),
        "records": records,
        "shots": sum(len(segment.shots) for segment in segments),
        "statuses": sum(len(segment.statuses) for segment in segments),
        "segments": len(segments),
        "tiles": sum(segment.tiles for segment in segments),
        "groups": sum(segment.groups for segment in segments),
        "cycles": estimate.total(),
        "idle": idle,
    }
    lines = [
        "Generated by %s with seed %d (run %s)." % (GENERATOR, seed, name),
        description,
        "",
        "stim.hex: %d lines (%d records, %d bench commands, %d idle cycles)." % (
            len(items), records, len(items) - records, idle),
        "shots.hex: %d corrected shots, status.hex: %d status packets, over %d reset segments." % (
            summary["shots"], summary["statuses"], len(segments)),
        "counts.hex: line counts of stim.hex, shots.hex and status.hex (separator lines included).",
        "Complete tiles %d, ended groups %d. Estimated length %d cycles at %d lanes (coarse, not cycle "
        "accurate)." % (summary["tiles"], summary["groups"], summary["cycles"], fm.LANES),
    ]
    for index, segment in enumerate(segments):
        lines.append("Segment %d: %d shots, %d statuses, %d tiles, %d groups%s." % (
            index, len(segment.shots), len(segment.statuses), segment.tiles, segment.groups,
            ", halted by a framing error" if segment.halted else ""))
    if len(estimate.group_first_output) > 1:
        firsts = estimate.group_first_output
        lines.append("Estimated first-shot cycles of the groups with shots: %s." % ", ".join(str(t) for t in firsts))
    write_info(folder, lines)
    return summary


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors in tests/cases.")
    parser.add_argument("--output", default=DEFAULT_OUTPUT, help="folder to write (tests/cases)")
    parser.add_argument("--only", choices=["conv", "dose", "runs"], help="write one part only")
    arguments = parser.parse_args()
    root = os.path.normpath(arguments.output)
    os.makedirs(root, exist_ok=True)
    if arguments.only in (None, "conv"):
        shutil.rmtree(os.path.join(root, "conv"), ignore_errors=True)
        for name, ties, saturated in write_conv(root):
            print("conv %-15s ties %s saturated %d" % (name, ties, saturated))
    if arguments.only in (None, "dose"):
        lines, ties, rounded, saturated = write_dose(root)
        print("dose %d vectors, %d ties, %d rounded to 65536, %d saturated" % (lines, ties, rounded, saturated))
    if arguments.only in (None, "runs"):
        total = 0
        for name, seed, builder in RUNS:
            shutil.rmtree(os.path.join(root, name), ignore_errors=True)
            summary = write_run(root, name, seed, builder)
            total += summary["cycles"]
            print("run %-9s lines %6d records %6d shots %6d statuses %3d segments %d cycles %6d" % (
                name, summary["lines"], summary["records"], summary["shots"], summary["statuses"],
                summary["segments"], summary["cycles"]))
        print("estimated cycles over all runs %d" % total)


if __name__ == "__main__":
    main()
