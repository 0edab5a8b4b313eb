import os
import re

CANONICAL_NAN = 0x7FC00000
POSITIVE_ZERO = 0x00000000
LANES = 8
SEGMENT = 32
STAGING_WORDS = 256

OP_LOAD = 0x1
OP_RUN = 0x2
OP_ACT = 0x3
OP_DRAIN = 0x4


# PACKAGE SIZES

def read_columns(package_path=None):
    """Return COLUMNS as set in pim_pkg."""
    if package_path is None:
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        package_path = os.path.join(root, "rtl", "pim_pkg.sv")
    with open(package_path) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+(?:int\s+)?COLUMNS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError("no COLUMNS localparam in " + package_path)
    return int(match.group(1))


# FLOATING POINT

def _round_fp32(sign, significand, exponent):
    """Round sign * significand * 2**exponent to FP32, nearest even, flush below 2**-126."""
    if significand == 0:
        return sign << 31
    length = significand.bit_length()
    if length > 24:
        shift = length - 24
        quotient = significand >> shift
        remainder = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
            if quotient == 1 << 24:
                quotient >>= 1
                shift += 1
        exponent += shift
    else:
        quotient = significand << (24 - length)
        exponent -= 24 - length
    biased = exponent + 23 + 127
    if biased >= 255:
        return (sign << 31) | 0x7F800000
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (quotient - (1 << 23))


def _split_fp32(value):
    """Return (kind, sign, significand, exponent) with subnormals read as zero."""
    sign = (value >> 31) & 1
    biased = (value >> 23) & 0xFF
    fraction = value & 0x7FFFFF
    if biased == 0xFF:
        return ("nan" if fraction else "inf"), sign, 0, 0
    if biased == 0:
        return "zero", sign, 0, 0
    return "normal", sign, (1 << 23) | fraction, biased - 150


def bf16_mul(a, b):
    """BF16 x BF16 -> FP32 as the tile arithmetic defines it."""
    kind_a, sign_a, man_a, exp_a = _split_fp32((a & 0xFFFF) << 16)
    kind_b, sign_b, man_b, exp_b = _split_fp32((b & 0xFFFF) << 16)
    sign = sign_a ^ sign_b
    if kind_a == "nan" or kind_b == "nan":
        return CANONICAL_NAN
    if kind_a == "inf" or kind_b == "inf":
        if kind_a == "zero" or kind_b == "zero":
            return CANONICAL_NAN
        return (sign << 31) | 0x7F800000
    if kind_a == "zero" or kind_b == "zero":
        return sign << 31
    return _round_fp32(sign, man_a * man_b, exp_a + exp_b)


def fp32_add(a, b):
    """FP32 + FP32 -> FP32 as the tile arithmetic defines it."""
    kind_a, sign_a, man_a, exp_a = _split_fp32(a & 0xFFFFFFFF)
    kind_b, sign_b, man_b, exp_b = _split_fp32(b & 0xFFFFFFFF)
    if kind_a == "nan" or kind_b == "nan":
        return CANONICAL_NAN
    if kind_a == "inf" and kind_b == "inf":
        if sign_a != sign_b:
            return CANONICAL_NAN
        return (sign_a << 31) | 0x7F800000
    if kind_a == "inf":
        return (sign_a << 31) | 0x7F800000
    if kind_b == "inf":
        return (sign_b << 31) | 0x7F800000
    if kind_a == "zero" and kind_b == "zero":
        return (sign_a & sign_b) << 31
    if kind_a == "zero":
        return _round_fp32(sign_b, man_b, exp_b)
    if kind_b == "zero":
        return _round_fp32(sign_a, man_a, exp_a)
    exponent = min(exp_a, exp_b)
    total = (-1) ** sign_a * (man_a << (exp_a - exponent)) + (-1) ** sign_b * (man_b << (exp_b - exponent))
    if total == 0:
        return POSITIVE_ZERO
    return _round_fp32(1 if total < 0 else 0, abs(total), exponent)


# HAND-CHECKED CASES

ARITHMETIC_CASES = [
    ("mul", 0x3F80, 0x3F80, 0x3F800000),    # 1 x 1
    ("mul", 0x3FC0, 0x4000, 0x40400000),    # 1.5 x 2 = 3
    ("mul", 0xBF80, 0x3F80, 0xBF800000),    # -1 x 1
    ("mul", 0x3FFF, 0x3FFF, 0x407E0100),    # (255/128)^2 exact in FP32
    ("mul", 0x7F00, 0x7F00, 0x7F800000),    # 2^127 x 2^127 overflows
    ("mul", 0xFF00, 0x7F00, 0xFF800000),    # negative overflow
    ("mul", 0x0080, 0x3F00, 0x00000000),    # 2^-126 x 0.5 is below the normal range
    ("mul", 0x8080, 0x3F00, 0x80000000),    # same with negative sign
    ("mul", 0x0080, 0x3F80, 0x00800000),    # 2^-126 x 1 stays normal
    ("mul", 0x0040, 0x3F80, 0x00000000),    # subnormal input read as +0
    ("mul", 0x8040, 0x3F80, 0x80000000),    # subnormal input read as -0
    ("mul", 0x8000, 0x4000, 0x80000000),    # -0 x 2
    ("mul", 0x7F80, 0x0000, CANONICAL_NAN), # inf x 0
    ("mul", 0x7F80, 0x0001, CANONICAL_NAN), # inf x subnormal, read as 0
    ("mul", 0xFF80, 0x4000, 0xFF800000),    # -inf x 2
    ("mul", 0x7FC1, 0x3F80, CANONICAL_NAN), # NaN input made canonical
    ("add", 0x3F800000, 0x3F800000, 0x40000000),  # 1 + 1
    ("add", 0x3F800000, 0xBF800000, 0x00000000),  # 1 - 1 is +0
    ("add", 0xBF800000, 0x3F800000, 0x00000000),  # -1 + 1 is +0
    ("add", 0x80000000, 0x80000000, 0x80000000),  # -0 + -0
    ("add", 0x80000000, 0x00000000, 0x00000000),  # -0 + +0
    ("add", 0x3F800000, 0x33800000, 0x3F800000),  # 1 + 2^-24 tie, stays even
    ("add", 0x3F800001, 0x33800000, 0x3F800002),  # tie from odd rounds up
    ("add", 0x3F800000, 0x33800001, 0x3F800001),  # just above the tie rounds up
    ("add", 0x4B800000, 0xBF800000, 0x4B7FFFFF),  # 2^24 - 1 is exact
    ("add", 0x7F7FFFFF, 0x73000000, 0x7F800000),  # max + half ulp ties up to overflow
    ("add", 0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),  # max + under half ulp stays
    ("add", 0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),  # negative overflow
    ("add", 0x00800001, 0x80800000, 0x00000000),  # difference 2^-149 flushed to +0
    ("add", 0x80800001, 0x00800000, 0x80000000),  # negative tiny sum flushed to -0
    ("add", 0x00400000, 0x3F800000, 0x3F800000),  # subnormal input read as zero
    ("add", 0x00400000, 0x80000000, 0x00000000),  # subnormal +0 plus -0
    ("add", 0x7F800000, 0xFF800000, CANONICAL_NAN),  # inf - inf
    ("add", 0x7F800000, 0xC0000000, 0x7F800000),  # inf + finite
    ("add", 0xFF800000, 0xFF800000, 0xFF800000),  # -inf + -inf
    ("add", 0xFFC00001, 0x3F800000, CANONICAL_NAN),  # NaN input made canonical
    ("add", 0x40400000, 0xC0000000, 0x3F800000),  # 3 - 2 = 1
    ("add", 0x3FC00000, 0x40000000, 0x40600000),  # 1.5 + 2 = 3.5
]


def self_test():
    """Check the arithmetic against the hand-worked cases; return the number checked."""
    failures = []
    for operation, left, right, expected in ARITHMETIC_CASES:
        function = bf16_mul if operation == "mul" else fp32_add
        result = function(left, right)
        if result != expected:
            failures.append("%s(%08x, %08x) = %08x, expected %08x" % (operation, left, right, result, expected))
    if failures:
        raise AssertionError("arithmetic self-test failed:\n  " + "\n  ".join(failures))
    return len(ARITHMETIC_CASES)


# BLOCK MODEL

class Block:
    """Command-level model of valongo_pim: accepted commands and read beats in order.

    Unknown staging words and accumulator values are None. A DRAIN that reads any
    unknown value returns None in place of its beats.
    """

    def __init__(self, columns=None):
        self.columns = read_columns() if columns is None else columns
        self.groups = (SEGMENT + self.columns - 1) // self.columns
        self.max_rows = min(16, 128 // self.groups)
        self.parts = (self.columns + 3) // 4
        self.slots = self.groups * self.columns
        self.staging = [[None] * STAGING_WORDS for _ in range(LANES)]
        self.accumulator = [[[None] * self.slots for _ in range(16)] for _ in range(LANES)]
        self.illegal_cmd = 0
        self.unexpected_beat = 0
        self.mac_ops = 0
        self.tiles = 0
        self.count_enable = 1
        self._reset_control()
        self._touched_words = set()
        self._touched_rows = set()

    def _reset_control(self):
        self.drain_rows = self.max_rows
        self.run_rows = 0
        self.run_samples = 0
        self.run_clear = 0
        self.samples_accepted = 0
        self.owed = []

    @property
    def expects_samples(self):
        return self.samples_accepted < self.run_samples

    # COMMANDS

    def command(self, word):
        """Take one accepted command; return (legal, beats owed, write beats or None)."""
        opcode = word & 0xF
        if opcode == OP_LOAD:
            beats = ((word >> 8) & 0xFF) + 1
            first = (word >> 16) & 0xFF
            if self.expects_samples:
                return self._illegal(beats)
            for index in range(beats):
                self.owed.append(("load", (first + index) % STAGING_WORDS))
            return True, beats, []
        if opcode == OP_RUN:
            rows = ((word >> 8) & 0xF) + 1
            samples = ((word >> 16) & 0x3F) + 1
            if self.expects_samples or rows > self.max_rows:
                return self._illegal(0)
            self.run_rows = rows
            self.run_samples = samples
            self.run_clear = (word >> 24) & 1
            self.samples_accepted = 0
            self.drain_rows = rows
            self._touched_rows.update(range(rows))
            return True, 0, []
        if opcode == OP_ACT:
            if not self.expects_samples:
                return self._illegal(1)
            sample = self.samples_accepted
            self.samples_accepted += 1
            self.owed.append(("act", sample, self.run_rows, self.run_samples, self.run_clear))
            return True, 1, []
        if opcode == OP_DRAIN:
            if self.expects_samples:
                return self._illegal(0)
            return True, 0, self._drain()
        return self._illegal(0)

    def _illegal(self, beats):
        self.illegal_cmd = 1
        self.owed.extend([("discard",)] * beats)
        return False, beats, []

    # READ BEATS

    def beat(self, data):
        """Take one read beat; return what it was used for."""
        if not self.owed:
            self.unexpected_beat = 1
            return "unexpected"
        entry = self.owed.pop(0)
        if entry[0] == "load":
            word = entry[1]
            for lane in range(LANES):
                self.staging[lane][word] = (data >> (64 * lane)) & 0xFFFFFFFFFFFFFFFF
            self._touched_words.add(word)
        elif entry[0] == "act":
            self._sample(data, *entry[1:])
        return entry[0]

    def gradient(self, lane, sample, row):
        address = 16 * sample + row
        word = self.staging[lane][address // 4]
        if word is None:
            return None
        return (word >> (16 * (address % 4))) & 0xFFFF

    def _sample(self, data, sample, rows, samples, clear):
        activation = [(data >> (16 * k)) & 0xFFFF for k in range(SEGMENT)]
        for lane in range(LANES):
            for row in range(rows):
                gradient = self.gradient(lane, sample, row)
                values = self.accumulator[lane][row]
                for slot in range(self.slots):
                    if slot >= SEGMENT:
                        values[slot] = POSITIVE_ZERO
                        continue
                    previous = POSITIVE_ZERO if (sample == 0 and clear) else values[slot]
                    if gradient is None or previous is None:
                        values[slot] = None
                    else:
                        values[slot] = fp32_add(previous, bf16_mul(gradient, activation[slot]))
        if self.count_enable:
            self.mac_ops = (self.mac_ops + rows * self.groups) & 0xFFFFFFFF
            if sample == samples - 1:
                self.tiles = (self.tiles + 1) & 0xFFFFFFFF

    # DRAIN

    def _drain(self):
        beats = []
        for row in range(self.drain_rows):
            for group in range(self.groups):
                for part in range(self.parts):
                    for half in range(2):
                        data = 0
                        for quarter in range(4):
                            lane = 4 * half + quarter
                            for index in range(4):
                                if 4 * part + index >= self.columns:
                                    continue
                                slot = self.columns * group + 4 * part + index
                                if slot >= SEGMENT:
                                    continue
                                value = self.accumulator[lane][row][slot]
                                if value is None:
                                    return None
                                data |= value << (128 * quarter + 32 * index)
                        beats.append(data)
        return beats

    # REGISTERS

    def status_sticky(self):
        return self.illegal_cmd | (self.unexpected_beat << 1)

    def write_status(self, value):
        if value & 1:
            self.illegal_cmd = 0
        if value & 2:
            self.unexpected_beat = 0

    def clear_counters(self, value):
        if value & 1:
            self.mac_ops = 0
        if value & 4:
            self.tiles = 0

    def write_control(self, value):
        self.count_enable = value & 1

    # RESETS AND QUIESCENT POINTS

    def sync(self):
        """Everything accepted so far has completed in the block."""
        if self.owed:
            raise ValueError("sync with %d read beats still owed" % len(self.owed))
        self._touched_words.clear()
        self._touched_rows.clear()

    def core_reset(self):
        """rst_n: anything started since the last quiescent point is lost."""
        for word in self._touched_words:
            for lane in range(LANES):
                self.staging[lane][word] = None
        for row in self._touched_rows:
            for lane in range(LANES):
                self.accumulator[lane][row] = [None] * self.slots
        self._touched_words.clear()
        self._touched_rows.clear()
        self._reset_control()
        self.illegal_cmd = 0
        self.unexpected_beat = 0
        self.mac_ops = 0
        self.tiles = 0
        self.count_enable = 1


if __name__ == "__main__":
    print("pim_model: %d arithmetic cases pass, COLUMNS = %d" % (self_test(), read_columns()))
