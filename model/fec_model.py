"""Bit-exact reference model of the FEC block (convolution, dose correction, record stream)."""

from collections import namedtuple

# Sizes
TILE_SIZE = 64
MAP_SIZE = 32
HALO = 16
TAPS = 17
BEATS_PER_TILE = 512
CELLS_PER_BEAT = 8
CONFIG_BEATS = 3
KERNEL_SUM_LIMIT = 1 << 20
MASK16 = 0xFFFF
MASK128 = (1 << 128) - 1

# Record kinds
KIND_DENSITY = 0
KIND_SHOT = 1
KIND_CONFIG = 2
KIND_GROUP_END = 3

# Bench commands
COMMAND_IDLE = 0
COMMAND_RESET = 1
COMMAND_OUT_STALL = 2
COMMAND_HALT = 3

# Status codes
STATUS_ACCEPTED = 1
STATUS_REJECTED = 2
STATUS_DENSITY_FRAMING = 3
STATUS_CONFIG_FRAMING = 4

SEGMENT_SEPARATOR = (1 << 64) - 1


# Rounding and convolution

def round_accumulator(acc):
    quotient = acc >> 16
    remainder = acc & MASK16
    if remainder > 0x8000 or (remainder == 0x8000 and quotient & 1):
        quotient += 1
    return min(quotient, MASK16)


def kernel_sum(kernel):
    return kernel[0] + 2 * sum(kernel[1:])


def filter_accumulator(line, kernel, centre):
    acc = kernel[0] * line[centre]
    for i in range(1, TAPS):
        acc += kernel[i] * (line[centre - i] + line[centre + i])
    return acc


def row_pass(tile, kernel):
    """R[y][c] for y in 0..63, c in 0..31, from tile rows T[y][x]."""
    return [[round_accumulator(filter_accumulator(row, kernel, HALO + c))
             for c in range(MAP_SIZE)]
            for row in tile]


def column_pass(rows, kernel):
    """E[r][c] for r, c in 0..31, from row-pass values R[y][c]."""
    columns = [[rows[y][c] for y in range(TILE_SIZE)] for c in range(MAP_SIZE)]
    by_column = [[round_accumulator(filter_accumulator(column, kernel, HALO + r))
                  for r in range(MAP_SIZE)]
                 for column in columns]
    return [[by_column[c][r] for c in range(MAP_SIZE)] for r in range(MAP_SIZE)]


def exposure_map(tile, kernel):
    return column_pass(row_pass(tile, kernel), kernel)


# Dose correction

def dose_terms(dose, theta, exposure):
    numerator = dose * ((1 << 14) + theta) << 16
    denominator = (1 << 30) + theta * exposure
    return numerator, denominator


def corrected_dose(dose, theta, exposure):
    numerator, denominator = dose_terms(dose, theta, exposure)
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient & 1):
        quotient += 1
    return min(quotient, MASK16)


# Tile and map layouts

def tile_beats(tile):
    beats = []
    for b in range(BEATS_PER_TILE):
        row = tile[b // 8]
        first = CELLS_PER_BEAT * (b % 8)
        word = 0
        for i in range(CELLS_PER_BEAT):
            word |= row[first + i] << (16 * i)
        beats.append(word)
    return beats


def beats_to_tile(beats):
    tile = [[0] * TILE_SIZE for _ in range(TILE_SIZE)]
    for b, word in enumerate(beats):
        first = CELLS_PER_BEAT * (b % 8)
        for i in range(CELLS_PER_BEAT):
            tile[b // 8][first + i] = (word >> (16 * i)) & MASK16
    return tile


# Record and packet formats

Record = namedtuple("Record", "kind last data")
Command = namedtuple("Command", "code count")


def stim_word(item):
    if isinstance(item, Command):
        return (1 << 131) | (item.code << 128) | (item.count & 0xFFFFFFFF)
    return (int(item.last) << 130) | (item.kind << 128) | (item.data & MASK128)


def stim_item(word):
    if word >> 131:
        return Command((word >> 128) & 7, word & 0xFFFFFFFF)
    return Record((word >> 128) & 3, (word >> 130) & 1, word & MASK128)


def shot_data(identifier, row, column, dose, junk=0):
    """Shot record payload; junk lands only in the ignored bits 127:64 and 31:26."""
    junk_bits = junk & ~((1 << 64) - 1) | ((junk & 0x3F) << 26)
    return (junk_bits & MASK128) | (identifier << 32) | (row << 21) | (column << 16) | dose


def config_beats(kernel, theta, junk=0):
    beat0 = sum(kernel[i] << (16 * i) for i in range(8))
    beat1 = sum(kernel[8 + i] << (16 * i) for i in range(8))
    beat2 = ((junk << 32) & MASK128) | (theta << 16) | kernel[16]
    return [beat0, beat1, beat2]


def shot_packet(identifier, cell, dose):
    return (identifier << 32) | (cell << 16) | dose


def status_packet(code, tile, total=0):
    return code | ((tile & MASK16) << 8) | (total << 24)


# Record stream

class StreamRuleError(Exception):
    pass


Segment = namedtuple("Segment", "shots statuses halted tiles groups maps")


class FecBlock:
    """Order-level model of the block between two resets.

    Outputs depend only on the order of records, so shots and statuses are
    produced as records are taken. Rule 1 and rule 2 of the stream and the
    halt after a framing error are checked on the way.
    """

    def __init__(self):
        self.staged_kernel = [0] * TAPS
        self.staged_theta = 0
        self.tile_number = 0
        self.beat = 0
        self.tile_rows = []
        self.bound_kernel = None
        self.bound_theta = None
        self.packet = []
        self.packet_tile = None
        self.maps = []
        self.group = 0
        self.halted = False
        self.shots = []
        self.statuses = []

    def first_tile_for_packet(self):
        return self.tile_number + 1 if self.beat > 0 else self.tile_number

    def take(self, record):
        if self.halted:
            raise StreamRuleError("record after a fatal framing error")
        if record.kind == KIND_DENSITY:
            self.take_density(record)
        elif record.kind == KIND_CONFIG:
            self.take_config(record)
        else:
            self.take_shot(record)

    def take_density(self, record):
        if self.beat == 0:
            if self.group < self.tile_number - 2:
                raise StreamRuleError(
                    "tile %d starts before group %d has ended" % (self.tile_number, self.tile_number - 3))
            self.bound_kernel = list(self.staged_kernel)
            self.bound_theta = self.staged_theta
            self.tile_rows = []
        self.tile_rows.append(record.data)
        last_beat = self.beat == BEATS_PER_TILE - 1
        if bool(record.last) != last_beat:
            self.statuses.append(status_packet(STATUS_DENSITY_FRAMING, self.tile_number))
            self.halted = True
            return
        self.beat += 1
        if last_beat:
            tile = beats_to_tile(self.tile_rows)
            self.maps.append((exposure_map(tile, self.bound_kernel), self.bound_theta, self.bound_kernel))
            self.tile_number += 1
            self.beat = 0

    def take_config(self, record):
        index = len(self.packet)
        self.packet.append(record.data)
        if bool(record.last) != (index == CONFIG_BEATS - 1):
            self.statuses.append(status_packet(STATUS_CONFIG_FRAMING, self.first_tile_for_packet()))
            self.halted = True
            return
        if index < CONFIG_BEATS - 1:
            return
        words = self.packet
        self.packet = []
        kernel = [(words[i // 8] >> (16 * (i % 8))) & MASK16 for i in range(16)]
        kernel.append(words[2] & MASK16)
        theta = (words[2] >> 16) & MASK16
        total = kernel_sum(kernel)
        tile = self.first_tile_for_packet()
        if total < KERNEL_SUM_LIMIT:
            self.staged_kernel = kernel
            self.staged_theta = theta
            self.statuses.append(status_packet(STATUS_ACCEPTED, tile))
        else:
            self.statuses.append(status_packet(STATUS_REJECTED, tile, total))

    def take_shot(self, record):
        if self.group >= len(self.maps):
            raise StreamRuleError("group %d starts before tile %d has ended" % (self.group, self.group))
        if record.kind == KIND_GROUP_END:
            self.group += 1
            return
        exposure, theta, _ = self.maps[self.group]
        data = record.data
        dose = data & MASK16
        cell = (data >> 16) & 0x3FF
        identifier = (data >> 32) & 0xFFFFFFFF
        value = exposure[cell >> 5][cell & 31]
        self.shots.append(shot_packet(identifier, cell, corrected_dose(dose, theta, value)))

    def segment(self):
        return Segment(self.shots, self.statuses, self.halted, self.tile_number, self.group, self.maps)


def run_stim(items):
    """Expected outputs of a stim list, one Segment per reset segment.

    Raises StreamRuleError for a stream that breaks rule 1 or 2, a record
    after a framing error, a framing error without a halt command right
    behind it, or a halt command without a framing error.
    """
    segments = []
    block = FecBlock()
    halt_pending = False
    for position, item in enumerate(items):
        if isinstance(item, Command):
            if item.code == COMMAND_HALT:
                if not halt_pending:
                    raise StreamRuleError("halt command at line %d without a framing error" % position)
                halt_pending = False
                continue
            if halt_pending:
                raise StreamRuleError("framing error at line %d not followed by a halt command" % (position - 1))
            if item.code == COMMAND_RESET:
                segments.append(block.segment())
                block = FecBlock()
            elif item.code not in (COMMAND_IDLE, COMMAND_OUT_STALL):
                raise StreamRuleError("unknown command %d at line %d" % (item.code, position))
            continue
        if halt_pending:
            raise StreamRuleError("framing error at line %d not followed by a halt command" % (position - 1))
        try:
            block.take(item)
        except StreamRuleError as error:
            raise StreamRuleError("line %d: %s" % (position, error))
        halt_pending = block.halted
    if halt_pending:
        raise StreamRuleError("stim ends on a framing error without a halt command")
    segments.append(block.segment())
    return segments


# Cycle estimate

LANES = 12
MAP_CYCLES = 17 * -(-3072 // LANES)


class CycleEstimate:
    """Rough cycle count of a stim at the design's lane count, for sizing runs and drain gaps.

    It follows the buffer handshakes, the shot queue and the egress stalls
    at a coarse level and is not cycle accurate.
    """

    ROW_PASS = -(-2048 // LANES) * 17 + 60
    COLUMN_PASS = -(-1024 // LANES) * 17 + 60
    QUEUE_DEPTH = 128
    DOSE_LATENCY = 30
    STATUS_DEPTH = 4

    def __init__(self):
        self.time = 0
        self.last_output = 0
        self.stalls = []
        self.group_first_output = []
        self.clear()

    def clear(self):
        self.loaded = []
        self.row_end = []
        self.column_end = []
        self.beat = 0
        self.packet = 0
        self.queue_pop = []
        self.group_end_pop = []
        self.group = 0
        self.group_started = False
        self.shot_out = []
        self.status_out = []

    def ready_after_stalls(self, time):
        moved = True
        while moved:
            moved = False
            for start, end in self.stalls:
                if start <= time < end:
                    time = end
                    moved = True
        return time

    def convolve(self, k):
        while len(self.row_end) <= k:
            j = len(self.row_end)
            previous = self.column_end[j - 1] if j else 0
            start = max(self.loaded[j], previous) + 4
            self.row_end.append(start + self.ROW_PASS)
            free = self.group_end_pop[j - 2] + 3 if j >= 2 else 0
            self.column_end.append(max(self.row_end[j], free) + self.COLUMN_PASS)

    def map_ready(self, k):
        self.convolve(k)
        return self.column_end[k] + 3

    def status(self, time):
        leave = max(time + 3, self.status_out[-1] + 1 if self.status_out else 0)
        leave = self.ready_after_stalls(leave)
        self.status_out.append(leave)
        self.last_output = max(self.last_output, leave)

    def status_space(self, time):
        if len(self.status_out) >= self.STATUS_DEPTH:
            return max(time, self.status_out[-self.STATUS_DEPTH])
        return time

    def take(self, record, framing_error):
        time = self.time
        if record.kind == KIND_DENSITY:
            k = len(self.loaded)
            if self.beat == 0 and k >= 2:
                self.convolve(k - 2)
                time = max(time, self.row_end[k - 2] + 2)
            if framing_error:
                time = self.status_space(time)
                self.status(time)
            self.beat += 1
            if record.last and not framing_error:
                self.loaded.append(time + 2)
                self.beat = 0
        elif record.kind == KIND_CONFIG:
            self.packet += 1
            if self.packet == CONFIG_BEATS or framing_error:
                time = self.status_space(time)
                self.status(time)
                self.packet = 0
        else:
            if len(self.queue_pop) >= self.QUEUE_DEPTH:
                time = max(time, self.queue_pop[-self.QUEUE_DEPTH] + 1)
            pop = max(time + 3, self.map_ready(self.group))
            if self.queue_pop:
                pop = max(pop, self.queue_pop[-1] + 1)
            if len(self.shot_out) > self.DOSE_LATENCY:
                pop = max(pop, self.shot_out[-self.DOSE_LATENCY] - self.DOSE_LATENCY)
            self.queue_pop.append(pop)
            if record.kind == KIND_GROUP_END:
                self.group_end_pop.append(pop)
                self.group += 1
                self.group_started = False
            else:
                leave = max(pop + self.DOSE_LATENCY, self.shot_out[-1] + 1 if self.shot_out else 0)
                leave = self.ready_after_stalls(leave)
                self.shot_out.append(leave)
                self.last_output = max(self.last_output, leave)
                if not self.group_started:
                    self.group_first_output.append(leave)
                    self.group_started = True
        self.time = time + 1

    def command(self, item):
        if item.code == COMMAND_IDLE:
            self.time += item.count
        elif item.code == COMMAND_OUT_STALL:
            self.stalls.append((self.time, self.time + item.count))
        elif item.code == COMMAND_RESET:
            self.time += item.count + 4
            self.last_output = min(self.last_output, self.time)
            self.clear()

    def drain_time(self):
        """Cycles from now until every expected output has left."""
        return max(0, self.last_output - self.time)

    def total(self):
        return max(self.time, self.last_output) + 10


def estimate_cycles(items):
    estimate = CycleEstimate()
    block = FecBlock()
    for item in items:
        if isinstance(item, Command):
            estimate.command(item)
            if item.code == COMMAND_RESET:
                block = FecBlock()
            continue
        before = len(block.statuses)
        block.take(item)
        framing_error = block.halted and len(block.statuses) > before and (block.statuses[-1] & 0xFF) in (
            STATUS_DENSITY_FRAMING, STATUS_CONFIG_FRAMING)
        estimate.take(item, framing_error)
    return estimate
