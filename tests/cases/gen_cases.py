#!/usr/bin/env python3
import os
import random
import struct
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import pim_model  # noqa: E402

# STEP KINDS (must match tb/valongo_pim_tb.sv)
STEP_END = 0x00
STEP_CONFIG = 0x01
STEP_CMD = 0x02
STEP_STRAY = 0x03
STEP_SYNC = 0x04
STEP_CHECK = 0x05
STEP_WRITE = 0x06
STEP_ARM = 0x07
STEP_WAIT_RESET = 0x08
STEP_MARK = 0x09

# CMD flags
CMD_ILLEGAL = 0x01
CMD_UNCHECKED = 0x02

# CHECK flags
CHECK_STICKY = 0x01
CHECK_COUNTERS = 0x02
CHECK_FIGURE = 0x04
CHECK_STATUS = 0x08

# ARM flags
RESET_CORE = 0x01
RESET_FABRIC = 0x02
RESET_BEAT = 0x04
PROBE_WAITING = 0x08
PROBE_DURING = 0x10
PROBE_AFTER = 0x20

# MARK numbers
MARK_AHB_CHECKS = 1
MARK_FABRIC_SWEEP_START = 2
MARK_FABRIC_SWEEP_WAIT = 3
MARK_SNAPSHOT_START = 4
MARK_SNAPSHOT_WAIT = 5

REG_CONTROL = 0x004
REG_STATUS = 0x008
REG_COUNTER_CLEAR = 0x00C

NONE16 = 0xFFFF

# Bits of the 64-bit cmd_data word that each command leaves unused (Valongo-PIM interface, Commands):
# the decode must ignore them.
WORD_MASK = (1 << 64) - 1
UNUSED_BITS = {
    pim_model.OP_LOAD: WORD_MASK & ~0x00FFFF0F,     # fields [15:8] and [23:16]
    pim_model.OP_RUN: WORD_MASK & ~0x013F0F0F,      # fields [11:8], [21:16] and [24]
    pim_model.OP_ACT: WORD_MASK & ~0xF,
    pim_model.OP_DRAIN: WORD_MASK & ~0xF,
}


def bf16(rng, special=0.0):
    """A BF16 value of moderate range, with an occasional special value."""
    sign = rng.getrandbits(1) << 15
    if rng.random() < special:
        pick = rng.randrange(6)
        if pick == 0:
            return sign
        if pick == 1:
            return sign | rng.randrange(1, 0x80)           # subnormal
        if pick == 2:
            return sign | 0x7F80                           # infinity
        if pick == 3:
            return sign | 0x7F80 | rng.randrange(1, 0x80)  # NaN
        if pick == 4:
            return sign | (rng.randrange(0xF0, 0xFF) << 7) | rng.getrandbits(7)
        return sign | (rng.randrange(0x01, 0x10) << 7) | rng.getrandbits(7)
    return sign | (rng.randrange(112, 143) << 7) | rng.getrandbits(7)


def pack(values, width):
    data = 0
    for index, value in enumerate(values):
        data |= value << (width * index)
    return data


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.seed = seed
        self.model = pim_model.Block()
        self.steps = []
        self.beats = []
        self.writes = []
        self.special = 0.0
        self.last_act_beat = -1
        self.unchecked = 0
        self.step(STEP_CONFIG, params=self.model.columns)

    def step(self, kind, flags=0, first=0, second=0, third=0, params=0):
        self.steps.append([kind, flags, first, second, third, params])
        return len(self.steps) - 1

    def random_beat(self):
        return pack([bf16(self.rng, self.special) for _ in range(32)], 16)

    # COMMANDS

    def command(self, word, payload=None, wait_for_beats=False):
        """Offer one command and give the model its read beats."""
        wait_index = 0
        if wait_for_beats and self.model.run_samples and not self.model.expects_samples:
            wait_index = self.last_act_beat + 1
        legal, owed, drained = self.model.command(word)
        flags = 0 if legal else CMD_ILLEGAL
        if drained is None:
            flags |= CMD_UNCHECKED
            drained = [0] * (2 * self.model.drain_rows * self.model.groups * self.model.parts)
        for index in range(owed):
            data = payload[index] if payload is not None else self.random_beat()
            use = self.model.beat(data)
            if use == "act":
                self.last_act_beat = len(self.beats)
            self.beats.append(data)
        if flags & CMD_UNCHECKED:
            self.unchecked += len(drained)
        self.writes.extend(drained)
        self.step(STEP_CMD, flags, owed, len(drained), wait_index, word)
        return legal

    # unused: bits set in the command's unused fields (UNUSED_BITS); any other bit is an error.

    def _unused(self, opcode, unused):
        if unused & ~UNUSED_BITS[opcode]:
            raise ValueError("bits %#x are fields of opcode %d" % (unused & ~UNUSED_BITS[opcode], opcode))
        return unused

    def load(self, first=0, beats=256, wait=False, unused=0):
        word = pim_model.OP_LOAD | ((beats - 1) << 8) | (first << 16) | self._unused(pim_model.OP_LOAD, unused)
        return self.command(word, [self.random_beat() for _ in range(beats)], wait_for_beats=wait)

    def run(self, rows, samples, clear=1, wait=False, unused=0):
        word = pim_model.OP_RUN | ((rows - 1) << 8) | ((samples - 1) << 16) | (clear << 24) \
            | self._unused(pim_model.OP_RUN, unused)
        return self.command(word, wait_for_beats=wait)

    def act(self, unused=0):
        return self.command(pim_model.OP_ACT | self._unused(pim_model.OP_ACT, unused), [self.random_beat()])

    def drain(self, wait=False, unused=0):
        return self.command(pim_model.OP_DRAIN | self._unused(pim_model.OP_DRAIN, unused), wait_for_beats=wait)

    def tile(self, rows, samples, clear=1, drain=True, unused=None):
        """A tile; unused maps an opcode to the unused-field bits its commands carry."""
        unused = unused or {}
        self.run(rows, samples, clear, unused=unused.get(pim_model.OP_RUN, 0))
        for _ in range(samples):
            self.act(unused=unused.get(pim_model.OP_ACT, 0))
        if drain:
            self.drain(unused=unused.get(pim_model.OP_DRAIN, 0))

    def undefined(self, opcode):
        return self.command(opcode | (self.rng.getrandbits(28) << 4))

    def stray(self):
        data = self.random_beat()
        if self.model.beat(data) != "unexpected":
            raise ValueError("stray beat with beats owed")
        self.beats.append(data)
        self.step(STEP_STRAY)

    # REGISTERS AND QUIESCENT POINTS

    def sync(self):
        self.model.sync()
        self.step(STEP_SYNC)

    def check(self, figure=False):
        flags = CHECK_STICKY | CHECK_COUNTERS | (CHECK_FIGURE if figure else 0)
        params = (self.model.mac_ops << 32) | (self.model.tiles << 16) | self.model.status_sticky()
        if self.model.tiles > 0xFFFF:
            raise ValueError("TILES beyond the step field")
        self.step(STEP_CHECK, flags, params=params)

    def check_status(self, value, mask):
        """STATUS under a mask, for states that hold while the bench offers nothing."""
        value |= self.model.status_sticky()
        mask |= 0x3
        self.step(STEP_CHECK, CHECK_STATUS, params=(value << 32) | mask)

    def write(self, address, value):
        if address == REG_STATUS:
            self.model.write_status(value)
        elif address == REG_COUNTER_CLEAR:
            self.model.clear_counters(value)
        elif address == REG_CONTROL:
            self.model.write_control(value)
        self.step(STEP_WRITE, params=(value << 32) | address)

    def mark(self, number):
        self.step(STEP_MARK, params=number)

    # RESETS

    def arm(self, flags, beats_at=None, writes_at=None, delay=0, spread=0):
        """Arm a reset; it fires once the condition holds and the delay has passed."""
        beat_condition = NONE16 if beats_at is None else beats_at
        write_condition = NONE16 if writes_at is None else writes_at
        params = (beat_condition << 48) | (write_condition << 32) | (delay << 16) | spread
        self.armed = self.step(STEP_ARM, flags, params=params)
        self.armed_flags = flags

    def wait_reset(self):
        """End of the section that the armed reset cuts; the model loses what was in flight."""
        if self.armed_flags & RESET_BEAT:
            self.beats.append(self.random_beat())
        if self.armed_flags & RESET_CORE:
            self.model.core_reset()
        self.step(STEP_WAIT_RESET)
        record = self.steps[self.armed]
        record[2] = len(self.beats)
        record[3] = len(self.writes)
        record[4] = len(self.steps)

    # OUTPUT

    def write_files(self, directory):
        self.step(STEP_END)
        for limit, name in ((8192, "beats"), (16384, "writes"), (1024, "steps")):   # array sizes of the bench
            if len(getattr(self, name)) >= limit:
                raise ValueError("%s: too many %s" % (self.name, name))
        header = "// generated by tests/cases/gen_cases.py from model/pim_model.py (case %s, seed %d); do not edit\n"
        lines = []
        for kind, flags, first, second, third, params in self.steps:
            word = (kind << 120) | (flags << 112) | (first << 96) | (second << 80) | (third << 64) | params
            lines.append("%032x" % word)
        self._write(directory, "steps", header, lines)
        self._write(directory, "beats", header, ["%0128x" % beat for beat in self.beats])
        self._write(directory, "writes", header, ["%0128x" % beat for beat in self.writes])

    def _write(self, directory, kind, header, lines):
        path = os.path.join(directory, "%s.%s.hex" % (self.name, kind))
        with open(path, "w") as handle:
            handle.write(header % (self.name, self.seed))
            for line in lines:
                handle.write(line + "\n")


# CORNER VALUES

def _exponent(value):
    return (value >> 23) & 0xFF


def _cancellation(total, product):
    """Leading bits cancelled by total + product, -1 for a carry out, None if not a finite cancellation."""
    result = pim_model.fp32_add(total, product)
    if _exponent(total) in (0, 255) or _exponent(product) in (0, 255) or _exponent(result) in (0, 255):
        return None
    return max(_exponent(total), _exponent(product)) - _exponent(result)


def _outcome(total, product):
    """Cancellation depth of total + product, or 'bottom' for an exact sum in [2^-127, 2^-126)."""
    if _exponent(total) in (0, 255) or _exponent(product) in (0, 255):
        return None
    exact = abs(struct.unpack("<f", struct.pack("<I", total))[0] + struct.unpack("<f", struct.pack("<I", product))[0])
    if 2.0 ** -127 <= exact < 2.0 ** -126:
        return "bottom"
    return _cancellation(total, product)


def _bf16_quotient(total, gradient):
    """The BF16 value nearest to -total / gradient, or None."""
    if _exponent(total) in (0, 255) or (gradient >> 7) & 0xFF in (0, 255):
        return None
    value = -struct.unpack("<f", struct.pack("<I", total))[0] / struct.unpack("<f", struct.pack("<I", gradient << 16))[0]
    try:
        bits = struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return None
    return (bits + 0x8000) >> 16 & 0xFFFF


def corner_tile(case, rows=4, samples=6):
    """One tile whose sums cancel to every depth, flush at the bottom of the range, and use tiny operands.

    Every lane gets the same gradients, so every column instance sees every value.
    """
    rng = case.rng
    gradient = [[0x3F80 | rng.getrandbits(7) for _ in range(rows)] for _ in range(samples)]
    gradient[0][1] = 0x0400                      # biased exponent 8
    gradient[1][2] = 0x0080 | rng.getrandbits(7)  # smallest normal range
    gradient[2][3] = 0x0040                      # subnormal, read as zero
    words = {}
    for sample in range(samples):
        for row in range(rows):
            address = 16 * sample + row
            words[address // 4] = words.get(address // 4, 0) | (gradient[sample][row] << (16 * (address % 4)))
    for word, value in sorted(words.items()):
        lane_word = value & 0xFFFFFFFFFFFFFFFF
        case.command(pim_model.OP_LOAD | (word << 16), [pack([lane_word] * 8, 64)])

    seen = set()
    totals = [[0] * 32 for _ in range(rows)]
    activations = []
    for sample in range(samples):
        segment = []
        for k in range(32):
            column = k % case.model.columns
            if sample == 0:
                group = k // case.model.columns
                pick = [0x3F80, 0x0100, 0x80A0, 0x0400, 0xC000, 0x4B00][group % 6] ^ (rng.getrandbits(7) if group >= 6 else 0)
                segment.append(pick)
                continue
            best = None
            candidates = []
            for row in range(rows):
                quotient = _bf16_quotient(totals[row][k], gradient[sample][row])
                candidates += [quotient + step for step in range(-40, 41)] if quotient is not None else []
            for _ in range(200):
                sign = 0x8000 ^ (totals[0][k] >> 16 & 0x8000)
                guess = (totals[0][k] >> 16) & 0x7FFF
                candidates.append(sign | max(0x0080, min(0x7F00, guess + rng.randrange(-300, 301))))
            for candidate in candidates:
                depths = {(column, row, _outcome(totals[row][k], pim_model.bf16_mul(gradient[sample][row], candidate))) for row in range(rows)}
                gain = len(depths - seen)
                if best is None or gain > best[0]:
                    best = (gain, candidate, depths)
            segment.append(best[1])
            seen |= best[2]
        for row in range(rows):
            for k in range(32):
                product = pim_model.bf16_mul(gradient[sample][row], segment[k])
                totals[row][k] = product if sample == 0 else pim_model.fp32_add(totals[row][k], product)
        activations.append(pack(segment, 16))

    case.run(rows, samples)
    for data in activations:
        case.command(pim_model.OP_ACT, [data])
    case.drain()
    return sorted({str(depth) for _, _, depth in seen if depth is not None})


def directed_tile(case, gradient, activation):
    """A tile from fixed gradients gradient[n][r] and activations activation[n][g], the same in every lane.

    Element k of a segment takes the value of its group k // COLUMNS, so every column sees every group value.
    """
    rows = len(gradient[0])
    samples = len(gradient)
    beats = []
    for sample in range(samples):
        for word in range(4):
            values = [gradient[sample][4 * word + i] if 4 * word + i < rows else 0 for i in range(4)]
            beats.append(pack([pack(values, 16)] * 8, 64))
    case.command(pim_model.OP_LOAD | ((len(beats) - 1) << 8), beats)
    case.run(rows, samples)
    for sample in range(samples):
        segment = [activation[sample][k // case.model.columns] for k in range(32)]
        case.command(pim_model.OP_ACT, [pack(segment, 16)])
    case.drain()


def special_tiles(case):
    """Overflowing products, infinities, NaN inputs and zero times infinity in every lane and column."""
    # products at and around the top of the exponent range (one sample)
    near = [0x7F00, 0xFF7F, 0x5F80, 0xDFFF, 0x5F00, 0x7F80, 0xFF80, 0x7FC1,
            0xFFA5, 0x0000, 0x8000, 0x0005, 0x3F80, 0xC040, 0x6000, 0x5FC0]
    directed_tile(case, [near], [[0x5F80, 0xDF7F, 0x3F80, 0x5F00, 0xC000, 0x0000]])
    directed_tile(case, [[value ^ 0x8000 for value in near]], [[0xDF80, 0x5F7F, 0x5F40, 0xDF00, 0x7F80, 0x3F80]])

    # infinities, NaN and overflow in the add (two samples)
    first = [0x7F80, 0x4040, 0x7F80, 0x7FC1, 0x4040, 0x0000, 0x7F80, 0x0001,
             0x7F7F, 0x7F7F, 0x7F7F, 0x7F00, 0xFF80, 0xC0A0, 0x0000, 0x8000]
    second = [0x4040, 0x7F80, 0x7F80, 0x4040, 0xFF81, 0x7F80, 0x0000, 0xFF80,
              0x7F7F, 0x7300, 0x7B80, 0x7F00, 0x7FC0, 0x7F80, 0x0000, 0x7F80]
    directed_tile(case, [first, second], [[0x3F80, 0xBF80, 0x3F80, 0xBF80, 0x4000, 0x3F80],
                                          [0x3F80, 0x3F80, 0xBF80, 0xBF80, 0x3F80, 0x0000]])

    # special activations against finite, zero and special gradients
    first = [0x3F80, 0xBF80, 0x0000, 0x3F80, 0x0001, 0x7F80, 0x4000, 0x7FC3]
    second = [0x3F80, 0x4040, 0x3F80, 0x0000, 0x8000, 0xFF80, 0xC000, 0x3F80]
    directed_tile(case, [first, second], [[0x7F80, 0xFF80, 0x7FC5, 0x0000, 0x0003, 0x3F80],
                                          [0x3F80, 0xBF80, 0x4000, 0x7F80, 0xFF80, 0x7FC0]])
    directed_tile(case, [second, first], [[0xBF80, 0x4000, 0x7F80, 0xFF80, 0x7FC0, 0x3F80],
                                          [0xFF80, 0x7FC5, 0x0000, 0x7F80, 0x8003, 0x3F80]])


def cancellation_tiles(case):
    """Sums a + b - a that cancel to the distance of b below a, for every depth 0 to 24 and every sign pair.

    Each row holds a coarse distance and a sign pair, and group g adds g to the distance. Returns the
    (depth, result sign) pairs reached in groups 0 to 4, which every column computes.
    """
    depths = set()
    for coarse_levels, mantissa in (((0, 5, 10, 15), 0x00), ((18, 20, 22, 24), 0x00), ((0, 5, 10, 15), 0x55), ((16, 19, 21, 23), 0x2B)):
        first = []
        second = []
        for coarse in coarse_levels:
            for signs in range(4):
                base = 0x3F80 | (mantissa if coarse % 2 else 0) | ((signs & 1) << 15)
                first.append(base)
                second.append(((signs >> 1) << 15) | ((127 - coarse) << 7) | (mantissa >> 1))
        activation = [[0x3F80] * 6, [(127 - group) << 7 for group in range(6)], [0xBF80] * 6]
        directed_tile(case, [first, second, first], activation)
        for row in range(len(first)):
            for group in range(5):
                total = pim_model.fp32_add(0, pim_model.bf16_mul(first[row], activation[0][group]))
                for sample, gradient in ((1, second), (2, first)):
                    product = pim_model.bf16_mul(gradient[row], activation[sample][group])
                    depth = _cancellation(total, product)
                    if depth is not None:
                        depths.add((depth, (pim_model.fp32_add(total, product) >> 31) & 1))
                    total = pim_model.fp32_add(total, product)
    return depths


# CASES

def case_load_run_drain(case):
    case.load()
    case.sync()
    case.tile(16, 8)
    case.sync()
    case.check()
    order = list(range(16))
    case.rng.shuffle(order)
    for piece in order:
        case.load(first=16 * piece, beats=16)
    case.tile(16, 64)
    case.sync()
    case.check()
    case.load(first=250, beats=16)
    case.sync()
    case.tile(16, 4, clear=0)
    case.drain()
    case.sync()
    case.check()


def case_revisit(case):
    case.load()
    case.sync()
    case.tile(1, 64)
    case.tile(1, 64, clear=0)
    case.sync()
    case.tile(2, 32)
    case.tile(3, 20)
    case.tile(3, 12, clear=0)
    case.sync()
    case.check()
    special_tiles(case)
    case.cancellation_depths = cancellation_tiles(case)
    case.sync()
    case.check()


def case_row_gaps(case):
    case.load()
    case.sync()
    case.tile(4, 32)
    case.load(first=16, beats=64)
    case.tile(16, 6)
    case.tile(16, 3, clear=0)
    case.sync()
    case.check()


def case_backpressure(case):
    case.load(beats=128)
    case.tile(16, 4)
    case.tile(8, 5)
    case.drain()
    case.load(first=128, beats=128)
    case.tile(16, 3, clear=0)
    case.drain()
    case.sync()
    case.check()


def unused_fields(case):
    """Legal commands with bits set in their unused fields, which the decode must ignore: every such bit
    at once, each bit of RUN's [15:12] alone (the bits above its row count), then random patterns."""
    every = dict(UNUSED_BITS)
    case.load(beats=64, unused=every[pim_model.OP_LOAD])
    case.sync()
    case.tile(16, 3, unused=every)
    case.sync()
    case.check()
    for bit, rows in zip((12, 13, 14, 15), (1, 7, 15, 16)):
        case.tile(rows, 2, unused={pim_model.OP_RUN: 1 << bit})
    case.sync()
    case.check()
    for _ in range(4):
        junk = {opcode: case.rng.getrandbits(64) & mask for opcode, mask in UNUSED_BITS.items()}
        case.load(first=case.rng.randrange(256), beats=case.rng.randrange(1, 33), unused=junk[pim_model.OP_LOAD])
        case.tile(case.rng.randrange(1, 17), case.rng.randrange(1, 4), clear=case.rng.getrandbits(1), unused=junk)
    case.sync()
    case.check()


def case_illegal(case):
    for opcode in (0x0, 0x5, 0xF):
        case.undefined(opcode)
    case.act()
    case.sync()
    case.check()
    case.write(REG_STATUS, 0x1)
    case.check()

    case.load(beats=64)
    case.run(4, 3)
    case.check_status(0x430, 0x770)
    case.load(beats=3)
    case.run(2, 2)
    case.drain()
    case.undefined(0x7)
    case.act()
    case.undefined(0xA)
    case.load(first=9, beats=1)
    case.act()
    case.act()
    case.act()
    case.load(first=64, beats=8, wait=True)
    case.drain()
    case.act()
    case.undefined(0xC)
    case.stray()
    case.sync()
    case.check()
    case.write(REG_STATUS, 0x2)
    case.check()
    case.write(REG_STATUS, 0x1)
    case.check()

    case.run(16, 2)
    case.check_status(0x430, 0x770)
    case.act()
    case.run(16, 2)
    case.act()
    case.run(8, 1, wait=True)
    case.drain()
    case.act()
    case.run(8, 2)
    case.drain()
    case.load(beats=2)
    case.act()
    case.act()
    case.drain(wait=True)
    case.act()
    case.load(first=32, beats=4)
    case.run(8, 1, clear=0)
    case.act()
    case.drain(wait=True)
    case.sync()
    case.check()
    case.stray()
    case.sync()
    case.check()
    case.write(REG_STATUS, 0x3)
    case.check()
    unused_fields(case)


def case_credits(case):
    case.load()
    case.sync()
    case.tile(1, 64)
    case.tile(2, 40)
    case.sync()
    case.check()


def case_ahb(case):
    case.load(beats=64)
    case.tile(4, 16)
    case.sync()
    case.check()
    case.mark(MARK_AHB_CHECKS)
    case.write(REG_CONTROL, 0)
    case.tile(4, 8, clear=0)
    case.sync()
    case.check()
    case.write(REG_CONTROL, 1)
    case.tile(2, 8)
    case.sync()
    case.check()
    case.write(REG_COUNTER_CLEAR, 0x1)
    case.check()
    case.tile(4, 4)
    case.sync()
    case.write(REG_COUNTER_CLEAR, 0x4)
    case.check()
    case.tile(4, 4)
    case.sync()
    case.write(REG_COUNTER_CLEAR, 0x7)
    case.check()
    case.mark(MARK_SNAPSHOT_START)
    case.tile(16, 6)
    case.mark(MARK_SNAPSHOT_WAIT)
    case.sync()
    case.check()


def case_core_reset(case):
    case.load()
    case.sync()
    case.tile(16, 4)
    case.sync()
    case.check()

    case.arm(RESET_CORE | PROBE_AFTER, writes_at=len(case.writes) + 100, delay=3)
    case.drain()
    case.wait_reset()
    case.drain()
    case.sync()
    case.check()

    case.arm(RESET_CORE | RESET_BEAT | PROBE_WAITING, beats_at=len(case.beats) + 40, delay=2)
    case.load(beats=64)
    case.wait_reset()
    case.load(beats=64)
    case.sync()
    case.check()

    case.arm(RESET_CORE | PROBE_DURING, beats_at=len(case.beats) + 2, delay=60)
    case.tile(8, 4, drain=False)
    case.wait_reset()
    case.tile(8, 4)
    case.sync()
    case.check()
    case.stray()
    case.sync()
    case.check()
    case.write(REG_STATUS, 0x2)
    case.check()


def case_fabric_reset(case):
    case.load()
    case.sync()
    case.tile(16, 2)
    case.sync()
    case.mark(MARK_FABRIC_SWEEP_START)
    case.tile(16, 16, clear=0)
    case.tile(16, 16)
    case.mark(MARK_FABRIC_SWEEP_WAIT)
    case.sync()
    case.check()


def random_traffic(case, commands):
    for _ in range(commands):
        pick = case.rng.random()
        model = case.model
        if model.expects_samples and pick < 0.75:
            case.act()
        elif pick < 0.15:
            case.load(first=case.rng.randrange(256), beats=case.rng.randrange(1, 65))
        elif pick < 0.45:
            case.run(case.rng.randrange(1, 17), case.rng.randrange(1, 7), clear=case.rng.getrandbits(1))
        elif pick < 0.65:
            case.drain()
        elif pick < 0.72:
            case.undefined(case.rng.choice((0x0, 0x5, 0x6, 0x8, 0xB, 0xD, 0xE, 0xF)))
        else:
            case.act()


def finish_samples(case):
    while case.model.expects_samples:
        case.act()


def case_both_resets(case):
    for section in range(2):
        case.arm(RESET_CORE | RESET_FABRIC | RESET_BEAT, delay=40, spread=900)
        case.load(beats=32)
        random_traffic(case, 30)
        finish_samples(case)
        case.wait_reset()
        case.load()
        case.tile(16, 3)
        case.sync()
        case.check()


def case_workload(case):
    case.load()
    case.sync()
    case.write(REG_COUNTER_CLEAR, 0x7)
    for _ in range(3):
        case.tile(16, 24)
    case.sync()
    case.check(figure=True)


def case_random(case):
    case.special = 0.02
    case.corner_depths = corner_tile(case)
    case.sync()
    case.load()
    case.tile(16, 2)
    for _ in range(6):
        random_traffic(case, 25)
        finish_samples(case)
        if case.rng.random() < 0.3:
            case.stray()
        case.sync()
        case.check()
        if case.rng.random() < 0.5:
            case.write(REG_STATUS, case.rng.randrange(4))
            case.check()


CASES = [
    ("load_run_drain", case_load_run_drain),
    ("revisit", case_revisit),
    ("row_gaps", case_row_gaps),
    ("backpressure", case_backpressure),
    ("illegal", case_illegal),
    ("credits", case_credits),
    ("ahb", case_ahb),
    ("core_reset", case_core_reset),
    ("fabric_reset", case_fabric_reset),
    ("both_resets", case_both_resets),
    ("workload", case_workload),
    ("random", case_random),
]


def main():
    out = sys.argv[sys.argv.index("--out") + 1] if "--out" in sys.argv else HERE
    checked = pim_model.self_test()
    print("arithmetic: %d hand-worked cases pass" % checked)
    for index, (name, build) in enumerate(CASES):
        seed = 7 if name == "random" else 1000 + index
        case = Case(name, seed)
        build(case)
        case.write_files(out)
        if hasattr(case, "corner_depths"):
            print("%-16s cancellation depths %s" % (name, case.corner_depths))
        if hasattr(case, "cancellation_depths"):
            missing = [(depth, sign) for depth in range(25) for sign in (0, 1) if (depth, sign) not in case.cancellation_depths]
            print("%-16s cancellation depths 0 to 24, both result signs, missing %s" % (name, missing))
        print("%-16s %5d steps %6d read beats %6d write beats (%d unchecked)" % (name, len(case.steps), len(case.beats), len(case.writes), case.unchecked))


if __name__ == "__main__":
    main()
