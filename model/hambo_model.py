from dataclasses import dataclass, field
from typing import NamedTuple

from seed_table import seed

# WORD FORMATS
COORD_BITS = 32
MASS_BITS = 20
TAG_BITS = 16
TERM_BITS = 40
ACC_BITS = 48
SUM_BITS = 49
MAX_LIST = 512
TILES = 8

TERM_MAX = (1 << (TERM_BITS - 1)) - 1
RESULT_MAX = (1 << (ACC_BITS - 1)) - 1
RESULT_MIN = -(1 << (ACC_BITS - 1))

# TIMING
PASS_LATENCY = 40
TILE_LATENCY = 24
SCHEDULE_ACCEPT_DELAY = 3
MIN_PASS_SPACING = 8

# 11-bit two's complement
EXPONENT_MIN = -1024
EXPONENT_MAX = 1023


# BIT HELPERS

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# FLOATS

class Fp(NamedTuple):
    sign: int        # 1 for negative
    mantissa: int    # 2048 to 4095, hidden one included
    exponent: int    # value is (-1)^sign * mantissa * 2^(exponent - 11)


class ExponentRange:
    def __init__(self):
        self.low = None
        self.high = None

    def note(self, exponent):
        assert EXPONENT_MIN <= exponent <= EXPONENT_MAX, f"exponent {exponent} leaves 11 bits"
        if self.low is None or exponent < self.low:
            self.low = exponent
        if self.high is None or exponent > self.high:
            self.high = exponent


exponent_range = ExponentRange()


def make_fp(sign, mantissa, exponent):
    assert 2048 <= mantissa <= 4095
    exponent_range.note(exponent)
    return Fp(sign, mantissa, exponent)


def round_shift(value, shift):
    """value / 2^shift rounded to nearest, ties to even, for value >= 0."""
    if shift <= 0:
        return value << -shift
    kept = value >> shift
    dropped = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if dropped > half or (dropped == half and kept & 1):
        kept += 1
    return kept


def rne12(value):
    """Round a positive integer to 12 significant bits.

    Returns (M, length) with M * 2^(length - 12) the rounded value, where
    length is the bit length of value, plus one if rounding carried to 4096.
    """
    assert value > 0
    length = value.bit_length()
    if length <= 12:
        return value << (12 - length), length
    mantissa = round_shift(value, length - 12)
    if mantissa == 4096:
        mantissa = 2048
        length += 1
    return mantissa, length


def decode_float20(word):
    """20-bit float to Fp, or None for zero (a biased exponent of 0)."""
    biased = (word >> 11) & 0xFF
    if biased == 0:
        return None
    return make_fp((word >> 19) & 1, 2048 + (word & 0x7FF), biased - 127)


def encode_float20(sign, biased, stored):
    assert 0 <= biased <= 255 and 0 <= stored <= 2047
    return (sign << 19) | (biased << 11) | stored


def int_to_fp(value):
    if value == 0:
        return None
    mantissa, length = rne12(abs(value))
    return make_fp(1 if value < 0 else 0, mantissa, length - 1)


def fmul(a, b):
    if a is None or b is None:
        return None
    mantissa, length = rne12(a.mantissa * b.mantissa)
    return make_fp(a.sign ^ b.sign, mantissa, a.exponent + b.exponent + length - 23)


def negate(number):
    if number is None:
        return None
    return Fp(number.sign ^ 1, number.mantissa, number.exponent)


def softened_sum(terms):
    """Sum of non-negative floats, aligned to the largest with four guard bits."""
    present = [term for term in terms if term is not None]
    if not present:
        return None
    top = max(term.exponent for term in present)
    total = 0
    for term in present:
        shift = top - term.exponent
        if shift < 16:
            total += (term.mantissa << 4) >> shift
    assert 16 <= total.bit_length() <= 18
    mantissa, length = rne12(total)
    return make_fp(0, mantissa, top + length - 16)


def inverse_sqrt(number):
    parity = number.exponent % 2
    seed_value = seed(parity, (number.mantissa >> 5) & 63)

    # Newton step
    square = seed_value * seed_value
    product = number.mantissa * square
    scaled = product >> (19 - parity)
    factor = 3 * (1 << 16) - scaled
    assert factor > 0
    refined = seed_value * factor

    mantissa, length = rne12(refined)
    return make_fp(0, mantissa, length - 30 - (number.exponent - parity) // 2)


def to_fixed(number, scale):
    """Float to a 40-bit term with scale 2^scale, rounded and saturated."""
    if number is None:
        return 0
    power = number.exponent - 11 + scale
    if power >= TERM_BITS:
        magnitude = TERM_MAX
    elif power < -13:
        magnitude = 0
    else:
        magnitude = min(round_shift(number.mantissa, -power), TERM_MAX)
    return -magnitude if number.sign else magnitude


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    softening: int = 0    # SOFTENING register, a 20-bit float
    scale_acc: int = 0    # signed, -128 to 127
    scale_pot: int = 0

    @classmethod
    def from_registers(cls, softening, scale):
        return cls(softening & 0xFFFFF, to_signed(scale, 8), to_signed(scale >> 8, 8))

    def scale_register(self):
        return (to_unsigned(self.scale_pot, 8) << 8) | to_unsigned(self.scale_acc, 8)


# INTERACTION

@dataclass(frozen=True)
class Source:
    x: int
    y: int
    z: int
    mass: int    # 20-bit float


@dataclass(frozen=True)
class Target:
    x: int
    y: int
    z: int
    tag: int = 0


class Terms(NamedTuple):
    valid: bool
    ax: int
    ay: int
    az: int
    pot: int


INVALID_TERMS = Terms(False, 0, 0, 0, 0)


def interaction(source, target, config):
    """Terms of one source on one target, invalid if either is None."""
    if source is None or target is None:
        return INVALID_TERMS

    # differences and conversion
    differences = [source.x - target.x, source.y - target.y, source.z - target.z]
    for difference in differences:
        assert -(1 << COORD_BITS) < difference < (1 << COORD_BITS)
    dx, dy, dz = [int_to_fp(difference) for difference in differences]

    # A source at the target's own position gives four zero terms whatever the
    # softening, so the softened sum is formed only for a distance (release 1.2).
    if dx is None and dy is None and dz is None:
        return Terms(True, 0, 0, 0, 0)

    # softened sum, with the sign of SOFTENING ignored because it holds a square
    softening = decode_float20(config.softening)
    if softening is not None:
        softening = Fp(0, softening.mantissa, softening.exponent)
    total = softened_sum([fmul(dx, dx), fmul(dy, dy), fmul(dz, dz), softening])

    # inverse square root and products
    y = inverse_sqrt(total)
    y2 = fmul(y, y)
    my = fmul(decode_float20(source.mass), y)
    w = fmul(my, y2)
    fx = fmul(w, dx)
    fy = fmul(w, dy)
    fz = fmul(w, dz)
    u = negate(my)

    return Terms(
        True,
        to_fixed(fx, config.scale_acc),
        to_fixed(fy, config.scale_acc),
        to_fixed(fz, config.scale_acc),
        to_fixed(u, config.scale_pot),
    )


# WORDS

END_OF_LIST = 1 << 127
END_OF_GROUP = 1 << 112
LAST_GROUP = 1 << 113


def source_word(source, end=False, reserved=0):
    word = to_unsigned(source.x, 32)
    word |= to_unsigned(source.y, 32) << 32
    word |= to_unsigned(source.z, 32) << 64
    word |= (source.mass & 0xFFFFF) << 96
    word |= (reserved & 0x7FF) << 116
    if end:
        word |= END_OF_LIST
    return word


def decode_source_word(word):
    return Source(
        to_signed(word, 32),
        to_signed(word >> 32, 32),
        to_signed(word >> 64, 32),
        (word >> 96) & 0xFFFFF,
    )


def target_word(target, end=False, last=False, reserved=0):
    word = to_unsigned(target.x, 32)
    word |= to_unsigned(target.y, 32) << 32
    word |= to_unsigned(target.z, 32) << 64
    word |= (target.tag & 0xFFFF) << 96
    if end:
        word |= END_OF_GROUP
    if last:
        word |= LAST_GROUP
    word |= (reserved & 0x3FFF) << 114
    return word


def decode_target_word(word):
    return Target(
        to_signed(word, 32),
        to_signed(word >> 32, 32),
        to_signed(word >> 64, 32),
        (word >> 96) & 0xFFFF,
    )


def result_word(tag, ax, ay, az, pot):
    word = tag & 0xFFFF
    for offset, value in ((16, ax), (64, ay), (112, az), (160, pot)):
        word |= to_unsigned(value, ACC_BITS) << offset
    return word


def decode_result_word(word):
    return (
        word & 0xFFFF,
        to_signed(word >> 16, ACC_BITS),
        to_signed(word >> 64, ACC_BITS),
        to_signed(word >> 112, ACC_BITS),
        to_signed(word >> 160, ACC_BITS),
    )


# LISTS, GROUPS AND PASSES

@dataclass
class Group:
    first: int               # index of its first target word
    words: list
    last: bool               # last group of its list


@dataclass
class Pass:
    list_index: int
    group_index: int
    sources: int
    targets: int
    source_end: int          # index of the list's last source word
    target_end: int          # index of the group's last target word


def split_lists(source_words):
    """Complete lists as (first index, words), without an unfinished tail."""
    lists = []
    current = []
    first = 0
    for index, word in enumerate(source_words):
        current.append(word)
        if word & END_OF_LIST or len(current) == MAX_LIST:
            lists.append((first, current))
            current = []
            first = index + 1
    return lists


def split_groups(target_words, targets):
    groups = []
    current = []
    first = 0
    for index, word in enumerate(target_words):
        current.append(word)
        if word & END_OF_GROUP or len(current) == targets:
            groups.append(Group(first, current, bool(word & LAST_GROUP)))
            current = []
            first = index + 1
    return groups


def pair_passes(source_words, target_words, targets=8):
    """Passes in queue order, with the list and group of each."""
    lists = split_lists(source_words)
    groups = split_groups(target_words, targets)
    passes = []
    list_index = 0
    for group_index, group in enumerate(groups):
        if list_index >= len(lists):
            break
        first, words = lists[list_index]
        passes.append(Pass(
            list_index, group_index, len(words), len(group.words),
            first + len(words) - 1, group.first + len(group.words) - 1,
        ))
        if group.last:
            list_index += 1
    return passes, lists, groups


# CLUSTER

@dataclass
class ClusterRun:
    results: list = field(default_factory=list)        # 208-bit result words in order
    pass_sizes: list = field(default_factory=list)     # results of each pass
    overflow: int = 0                                  # STATUS bits 3:0, sticky
    saturated: list = field(default_factory=list)      # overflow bits of each pass
    largest_sum: int = 0                               # largest magnitude before saturation


def saturate(total):
    assert -(1 << (SUM_BITS - 1)) <= total < (1 << (SUM_BITS - 1)), "49-bit sum overflow"
    if total > RESULT_MAX:
        return RESULT_MAX, True
    if total < RESULT_MIN:
        return RESULT_MIN, True
    return total, False


def run_cluster(source_words, target_words, config, targets=8):
    """Result words of every complete pass of the two streams under one configuration."""
    passes, lists, groups = pair_passes(source_words, target_words, targets)
    run = ClusterRun()
    for current in passes:
        sources = [decode_source_word(word) for word in lists[current.list_index][1]]
        flags = 0
        for word in groups[current.group_index].words:
            target = decode_target_word(word)
            sums = [0, 0, 0, 0]
            for source in sources:
                terms = interaction(source, target, config)
                sums[0] += terms.ax
                sums[1] += terms.ay
                sums[2] += terms.az
                sums[3] += terms.pot
            values = []
            for component, total in enumerate(sums):
                run.largest_sum = max(run.largest_sum, abs(total))
                value, over = saturate(total)
                if over:
                    flags |= 1 << component
                values.append(value)
            run.results.append(result_word(target.tag, *values))
        run.pass_sizes.append(current.targets)
        run.saturated.append(flags)
        run.overflow |= flags
    return run


# PASS SCHEDULE

@dataclass
class PassTiming:
    start: int                 # S_P, first source read of the pass
    rounds: int
    first_result: int          # F_P
    result_cycles: list


def predict_schedule(source_words, target_words, source_cycles, target_cycles, targets=8):
    """Start and result cycles of every pass, from the acceptance cycle of each word.

    Assumes no configuration change is waiting, so the ring is idle.
    """
    passes, _, _ = pair_passes(source_words, target_words, targets)
    timings = []
    previous = None
    for current in passes:
        rounds = -(-current.sources // TILES)
        start = max(
            source_cycles[current.source_end] + SCHEDULE_ACCEPT_DELAY,
            target_cycles[current.target_end] + SCHEDULE_ACCEPT_DELAY,
        )
        if previous is not None:
            start = max(start, previous.start + max(previous.rounds * targets, MIN_PASS_SPACING))
        first_result = start + (rounds - 1) * targets + PASS_LATENCY
        timing = PassTiming(start, rounds, first_result,
                            [first_result + k for k in range(current.targets)])
        timings.append(timing)
        previous = timing
    return timings
