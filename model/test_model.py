"""Self-checks of the reference model and of the vectors in tests/cases."""

import contextlib
import io
import os
import random
import sys
import tempfile
import unittest
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import fec_model as fm
import gen_cases

CASES = os.environ.get("FEC_CASES", os.path.join(HERE, "..", "tests", "cases"))
RUN_NAMES = [name for name, _, _ in gen_cases.RUNS]


def rational_round(value):
    """Python rounds a Fraction half to even, independently of the model's integer code."""
    return min(round(value), fm.MASK16)


def direct_exposure(tile, kernel):
    """Both passes with the 33 taps written out, from the formula in the interface."""
    taps = {i: kernel[abs(i)] for i in range(-16, 17)}
    rows = [[rational_round(Fraction(sum(taps[i] * tile[y][16 + c + i] for i in taps), 1 << 16))
             for c in range(32)] for y in range(64)]
    return [[rational_round(Fraction(sum(taps[i] * rows[16 + r + i][c] for i in taps), 1 << 16))
             for c in range(32)] for r in range(32)], rows


def direct_dose(dose, theta, exposure):
    gain = 1 + Fraction(theta, 1 << 14)
    return rational_round(dose * gain / (1 + Fraction(theta, 1 << 14) * Fraction(exposure, 1 << 16)))


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def first_mismatch(expected, actual):
    """Index of the first differing line, or None when both lists are equal."""
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            return index
    if len(expected) != len(actual):
        return min(len(expected), len(actual))
    return None


def tile_records(tile, early_last=None, missing_last=False):
    records = []
    for b, word in enumerate(fm.tile_beats(tile)):
        last = b == 511 and not missing_last
        if b == early_last:
            records.append(fm.Record(fm.KIND_DENSITY, 1, word))
            break
        records.append(fm.Record(fm.KIND_DENSITY, int(last), word))
    return records


def config_records(kernel, theta, flags=(0, 0, 1)):
    return [fm.Record(fm.KIND_CONFIG, flag, word) for flag, word in zip(flags, fm.config_beats(kernel, theta))]


def shot(identifier, cell, dose):
    return fm.Record(fm.KIND_SHOT, 0, fm.shot_data(identifier, cell >> 5, cell & 31, dose))


GROUP_END = fm.Record(fm.KIND_GROUP_END, 0, 0)


class Rounding(unittest.TestCase):

    def test_ties_and_saturation(self):
        cases = {
            0x00008000: 0, 0x00018000: 2, 0x00028000: 2, 0x00017FFF: 1, 0x00018001: 2,
            0xFFFE8000: 0xFFFE, 0xFFFE8001: 0xFFFF, 0xFFFF7FFF: 0xFFFF, 0xFFFF8000: 0xFFFF,
            (1 << 36) - 1: 0xFFFF,
        }
        for acc, want in cases.items():
            self.assertEqual(fm.round_accumulator(acc), want, hex(acc))

    def test_wrong_expectation_is_caught(self):
        with self.assertRaises(AssertionError):
            self.assertEqual(fm.round_accumulator(0x00018000), 1)
        with self.assertRaises(AssertionError):
            self.assertEqual(fm.corrected_dose(3, 0x2000, 0), 5)


class Convolution(unittest.TestCase):

    def test_against_direct_formula(self):
        rng = random.Random(7)
        for kernel_limit in (3000, 31775):
            tile = [[rng.randint(0, fm.MASK16) for _ in range(64)] for _ in range(64)]
            kernel = [rng.randint(0, kernel_limit) for _ in range(17)]
            exposure, rows = direct_exposure(tile, kernel)
            self.assertEqual(fm.row_pass(tile, kernel), rows)
            self.assertEqual(fm.exposure_map(tile, kernel), exposure)

    def test_tile_layout_round_trip(self):
        rng = random.Random(8)
        tile = [[rng.randint(0, fm.MASK16) for _ in range(64)] for _ in range(64)]
        beats = fm.tile_beats(tile)
        self.assertEqual(beats[9] & fm.MASK16, tile[1][8])
        self.assertEqual(beats[9] >> 112, tile[1][15])
        self.assertEqual(fm.beats_to_tile(beats), tile)

    def test_conv_vectors(self):
        folder = os.path.join(CASES, "conv")
        names = sorted(os.listdir(folder))
        self.assertTrue({"random", "ones_limit", "zero", "ties", "impulse"} <= set(names))
        for name in names:
            case = os.path.join(folder, name)
            tile = fm.beats_to_tile(read_hex(os.path.join(case, "tile.hex")))
            kernel = read_hex(os.path.join(case, "kernel.hex"))
            exposure, rows = direct_exposure(tile, kernel)
            self.assertLess(fm.kernel_sum(kernel), fm.KERNEL_SUM_LIMIT, name)
            self.assertEqual(read_hex(os.path.join(case, "rowpass.hex")), [v for row in rows for v in row], name)
            self.assertEqual(read_hex(os.path.join(case, "expect.hex")), [v for row in exposure for v in row], name)


class Dose(unittest.TestCase):

    def test_against_rational(self):
        rng = random.Random(9)
        for _ in range(3000):
            d, t, e = (rng.randint(0, fm.MASK16) for _ in range(3))
            self.assertEqual(fm.corrected_dose(d, t, e), direct_dose(d, t, e), (d, t, e))

    def test_known_values(self):
        self.assertEqual(fm.corrected_dose(1234, 0, 777), 1234)
        self.assertEqual(fm.corrected_dose(3, 0x2000, 0), 4)
        self.assertEqual(fm.corrected_dose(5, 0x2000, 0), 8)
        self.assertEqual(fm.corrected_dose(1, 0x8000, 0x8000), 2)
        self.assertEqual(fm.corrected_dose(0xFFFF, 0xFFFF, 0xFFFF), 0xFFFF)

    def test_dose_vectors(self):
        values = read_hex(os.path.join(CASES, "dose", "vectors.hex"))
        self.assertGreater(len(values), 4000)
        for value in values:
            d, t, e, want = value >> 48, (value >> 32) & fm.MASK16, (value >> 16) & fm.MASK16, value & fm.MASK16
            self.assertEqual(want, direct_dose(d, t, e), hex(value))


class Stream(unittest.TestCase):

    def setUp(self):
        rng = random.Random(10)
        self.tiles = [[[rng.randint(0, fm.MASK16) for _ in range(64)] for _ in range(64)] for _ in range(4)]
        self.kernels = [[rng.randint(0, 2000) for _ in range(17)] for _ in range(4)]

    def exposure(self, k, kernel):
        return fm.exposure_map(self.tiles[k], kernel)

    def test_reset_configuration_is_zero(self):
        items = tile_records(self.tiles[0]) + [shot(5, 37, 0x1234), GROUP_END]
        segment, = fm.run_stim(items)
        self.assertEqual(segment.shots, [(5 << 32) | (37 << 16) | 0x1234])
        self.assertEqual(segment.statuses, [])

    def test_binding_at_beat_zero(self):
        a, b = self.kernels[0], self.kernels[1]
        tile0 = tile_records(self.tiles[0])
        items = config_records(a, 0x1000) + tile0[:1] + config_records(b, 0x3000) + tile0[1:]
        items += tile_records(self.tiles[1]) + [shot(1, 100, 0x4000), GROUP_END, shot(2, 100, 0x4000), GROUP_END]
        segment, = fm.run_stim(items)
        self.assertEqual(segment.statuses, [fm.status_packet(1, 0), fm.status_packet(1, 1)])
        e0 = self.exposure(0, a)[3][4]
        e1 = self.exposure(1, b)[3][4]
        self.assertEqual(segment.shots[0] & fm.MASK16, fm.corrected_dose(0x4000, 0x1000, e0))
        self.assertEqual(segment.shots[1] & fm.MASK16, fm.corrected_dose(0x4000, 0x3000, e1))

    def test_rejected_kernel_keeps_staged_set(self):
        big = [fm.MASK16] * 17
        items = config_records(self.kernels[0], 0x1000) + config_records(big, 0x2000)
        items += tile_records(self.tiles[0]) + [shot(1, 5, 0x4000)]
        segment, = fm.run_stim(items)
        self.assertEqual(segment.statuses, [fm.status_packet(1, 0), fm.status_packet(2, 0, 33 * fm.MASK16)])
        self.assertEqual(segment.statuses[1] >> 24, 33 * fm.MASK16)
        e = self.exposure(0, self.kernels[0])[0][5]
        self.assertEqual(segment.shots[0] & fm.MASK16, fm.corrected_dose(0x4000, 0x1000, e))

    def test_density_framing_errors_halt(self):
        for items, tile in ((tile_records(self.tiles[0], early_last=100), 0),
                            (tile_records(self.tiles[0]) + tile_records(self.tiles[1], missing_last=True), 1)):
            segment, = fm.run_stim(items + [fm.Command(fm.COMMAND_HALT, 0)])
            self.assertTrue(segment.halted)
            self.assertEqual(segment.statuses, [fm.status_packet(3, tile)])
            with self.assertRaises(fm.StreamRuleError):
                fm.run_stim(items + [fm.Command(fm.COMMAND_HALT, 0), GROUP_END])

    def test_config_framing_error(self):
        tile0 = tile_records(self.tiles[0])
        items = tile0[:10] + config_records(self.kernels[0], 1, flags=(0, 1, 0))[:2]
        segment, = fm.run_stim(items + [fm.Command(fm.COMMAND_HALT, 0)])
        self.assertEqual(segment.statuses, [fm.status_packet(4, 1)])
        with self.assertRaises(fm.StreamRuleError):
            fm.run_stim(items)

    def test_framing_beat_after_staged_packet(self):
        big = [fm.MASK16] * 17
        items = config_records(self.kernels[0], 0x1000) + tile_records(self.tiles[0]) + [shot(1, 5, 0x4000), GROUP_END]
        items += config_records(big, 0x2000) + config_records(self.kernels[1], 0x3000)
        items += tile_records(self.tiles[1], early_last=0)
        block = fm.FecBlock()
        raised = []
        for record in items:
            before = len(block.statuses)
            block.take(record)
            raised.append(block.statuses[before:])
        self.assertTrue(all(len(statuses) <= 1 for statuses in raised))
        self.assertEqual(raised[-2], [fm.status_packet(1, 1)])
        self.assertEqual(raised[-1], [fm.status_packet(3, 1)])
        self.assertEqual(block.statuses, [fm.status_packet(1, 0), fm.status_packet(2, 1, 33 * fm.MASK16),
                                          fm.status_packet(1, 1), fm.status_packet(3, 1)])
        self.assertTrue(block.halted)

    def test_reset_starts_again(self):
        items = config_records(self.kernels[0], 0x1000) + tile_records(self.tiles[0])
        items += [fm.Command(fm.COMMAND_RESET, 8)] + tile_records(self.tiles[0]) + [shot(9, 0, 0x100)]
        first, second = fm.run_stim(items)
        self.assertEqual(first.tiles, 1)
        self.assertEqual(second.shots, [(9 << 32) | 0x100])

    def test_empty_groups_and_rule_two(self):
        items = tile_records(self.tiles[0]) + tile_records(self.tiles[1]) + tile_records(self.tiles[2])
        items += [GROUP_END]
        segment, = fm.run_stim(items + tile_records(self.tiles[3]))
        self.assertEqual((segment.tiles, segment.groups), (4, 1))
        with self.assertRaises(fm.StreamRuleError):
            fm.run_stim(items[:-1] + tile_records(self.tiles[3]))

    def test_rule_one(self):
        tile0 = tile_records(self.tiles[0])
        with self.assertRaises(fm.StreamRuleError):
            fm.run_stim(tile0[:-1] + [shot(1, 0, 0)] + tile0[-1:])
        with self.assertRaises(fm.StreamRuleError):
            fm.run_stim(tile0 + [GROUP_END, GROUP_END])

    def test_halt_without_error_is_refused(self):
        with self.assertRaises(fm.StreamRuleError):
            fm.run_stim(tile_records(self.tiles[0]) + [fm.Command(fm.COMMAND_HALT, 0)])

    def test_stim_word_round_trip(self):
        items = config_records(self.kernels[0], 0xFFFF) + [shot(0xFFFFFFFF, 1023, fm.MASK16), GROUP_END]
        items += [fm.Command(code, 12345) for code in range(4)]
        for item in items:
            self.assertEqual(fm.stim_item(fm.stim_word(item)), item)
        self.assertEqual(fm.stim_word(fm.Command(fm.COMMAND_RESET, 8)), (9 << 128) | 8)


class Runs(unittest.TestCase):

    def expected_from_stim(self, name):
        folder = os.path.join(CASES, name)
        items = [fm.stim_item(word) for word in read_hex(os.path.join(folder, "stim.hex"))]
        shots, statuses = [], []
        for index, segment in enumerate(fm.run_stim(items)):
            if index:
                shots.append(fm.SEGMENT_SEPARATOR)
                statuses.append(fm.SEGMENT_SEPARATOR)
            shots += segment.shots
            statuses += segment.statuses
        return items, shots, statuses

    def test_runs_match_model(self):
        for name in RUN_NAMES:
            folder = os.path.join(CASES, name)
            items, shots, statuses = self.expected_from_stim(name)
            self.assertIsNone(first_mismatch(shots, read_hex(os.path.join(folder, "shots.hex"))), name)
            self.assertIsNone(first_mismatch(statuses, read_hex(os.path.join(folder, "status.hex"))), name)
            counts = read_hex(os.path.join(folder, "counts.hex"))
            self.assertEqual(counts, [len(items), len(shots), len(statuses)], name)

    def test_changed_expectation_is_caught(self):
        _, shots, _ = self.expected_from_stim("burst")
        changed = list(shots)
        changed[1234] ^= 1
        self.assertEqual(first_mismatch(changed, shots), 1234)
        self.assertEqual(first_mismatch(shots[:-1], shots), len(shots) - 1)

    def test_run_sizes(self):
        total = 0
        for name in RUN_NAMES:
            items = [fm.stim_item(word) for word in read_hex(os.path.join(CASES, name, "stim.hex"))]
            total += fm.estimate_cycles(items).total()
        self.assertLess(total, 600000)

    def test_generator_reproduces_files(self):
        with tempfile.TemporaryDirectory() as folder:
            sys.argv = ["gen_cases.py", "--output", folder]
            with contextlib.redirect_stdout(io.StringIO()):
                gen_cases.main()
            for run in RUN_NAMES + ["dose"] + ["conv/" + name for name in os.listdir(os.path.join(CASES, "conv"))]:
                for file_name in sorted(os.listdir(os.path.join(folder, run))):
                    with open(os.path.join(CASES, run, file_name)) as kept, \
                            open(os.path.join(folder, run, file_name)) as fresh:
                        self.assertEqual(kept.read(), fresh.read(), run + "/" + file_name)


if __name__ == "__main__":
    unittest.main()
