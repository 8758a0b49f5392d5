import filecmp
import math
import pathlib
import random
import subprocess
import sys

import pytest

from hambo_model import (
    Config, Fp, RESULT_MAX, RESULT_MIN, Source, TERM_MAX, Target, decode_float20,
    decode_result_word, encode_float20, exponent_range, fmul, int_to_fp, interaction,
    inverse_sqrt, pair_passes, predict_schedule, result_word, rne12, run_cluster,
    softened_sum, source_word, target_word, to_fixed,
)
from seed_table import seed, table

ONE = encode_float20(0, 127, 0)
MINUS_ONE = encode_float20(1, 127, 0)
ORIGIN = Target(0, 0, 0)


# SEED TABLE

def test_seed_table_matches_formula():
    for index, value in enumerate(table()):
        parity = index >> 6
        column = index & 63
        middle = (1 + (column + 0.5) / 64) * 2 ** parity
        assert value == round(4096 / math.sqrt(middle))
        assert 2048 <= value <= 4095


def test_newton_step_over_every_significand():
    """Every significand and parity gives y within 12-bit rounding of 1/sqrt(S)."""
    for exponent in (-2, -1, 0, 1):
        for mantissa in range(2048, 4096):
            y = inverse_sqrt(Fp(0, mantissa, exponent))
            exact = (mantissa * 2.0 ** (exponent - 11)) ** -0.5
            assert y.mantissa * 2.0 ** (y.exponent - 11) == pytest.approx(exact, rel=5e-4)


# ROUNDING

def test_rne12_exact_below_13_bits():
    assert rne12(1) == (2048, 1)
    assert rne12(3) == (3072, 2)
    assert rne12(4095) == (4095, 12)


def test_rne12_ties_to_even():
    # 4097 keeps 2048 with a dropped half, 2048 is even so it stays
    assert rne12(4097) == (2048, 13)
    # 4099 keeps 2049 with a dropped half, 2049 is odd so it rounds up
    assert rne12(4099) == (2050, 13)
    assert rne12(4101) == (2050, 13)
    assert rne12(4103) == (2052, 13)


def test_rne12_carry():
    # 8191 keeps 4095 plus a half, rounds to 4096 and carries
    assert rne12(8191) == (2048, 14)
    assert int_to_fp(8191) == Fp(0, 2048, 13)


def test_difference_conversion_ties():
    assert int_to_fp(4097) == Fp(0, 2048, 12)
    assert int_to_fp(-4099) == Fp(1, 2050, 12)
    assert int_to_fp(0) is None


def test_fixed_point_ties():
    # power -1 halves the significand, 2049 / 2 = 1024.5 goes to 1024
    assert to_fixed(Fp(0, 2049, 10), 0) == 1024
    # 2051 / 2 = 1025.5 goes to 1026
    assert to_fixed(Fp(0, 2051, 10), 0) == 1026
    assert to_fixed(Fp(1, 2051, 10), 0) == -1026
    # power -12, 2048 / 4096 is a tie at 0.5 that goes to 0
    assert to_fixed(Fp(0, 2048, -1), 0) == 0
    assert to_fixed(Fp(0, 2049, -1), 0) == 1


# FLOAT FORMAT

def test_float20_decode():
    assert decode_float20(ONE) == Fp(0, 2048, 0)
    assert decode_float20(encode_float20(1, 130, 1024)) == Fp(1, 3072, 3)
    assert decode_float20(encode_float20(0, 255, 2047)) == Fp(0, 4095, 128)
    assert decode_float20(encode_float20(0, 1, 0)) == Fp(0, 2048, -126)


def test_subnormal_input_flushes_to_zero():
    # a biased exponent of 0 is zero whatever the significand and sign
    assert decode_float20(encode_float20(0, 0, 1)) is None
    assert decode_float20(encode_float20(1, 0, 2047)) is None

    # a subnormal mass gives a valid interaction with zero terms
    terms = interaction(Source(4, 0, 0, encode_float20(0, 0, 5)), ORIGIN, Config(0, 20, 20))
    assert terms == (True, 0, 0, 0, 0)

    # a subnormal softening counts as no softening
    plain = interaction(Source(3, 4, 0, ONE), ORIGIN, Config(0, 20, 20))
    flushed = interaction(Source(3, 4, 0, ONE), ORIGIN, Config(encode_float20(0, 0, 99), 20, 20))
    assert plain == flushed


# HAND-WORKED INTERACTIONS

def test_distance_four_unit_mass():
    """Source at (4, 0, 0), target at the origin, m = 1, no softening.

    dx = 4 is M 2048, E 2. qx = 2048 * 2048 = 2^22, below 2^23, so M 2048, E 4 (16).
    S = 16 has p 0 and M[10:5] = 0, so Y0 = round(4096 / sqrt(1 + 0.5/64)) = 4080.
    Q = 16646400, Tn = 2048 * Q / 2^19 = 65025, H = 196608 - 65025 = 131583,
    Y1 = 4080 * 131583 = 536858640 (29 bits), which rounds to 4096 and carries,
    so y = M 2048, E 30 - 30 - 2 = -2, exactly 1/4.
    y2 = 1/16, my = 1/4, w = 1/64, fx = 4/64 = 1/16, u = -1/4.
    SCALE.ACC 20 gives ax = 2^16, SCALE.POT 20 gives pot = -2^18.
    """
    assert softened_sum([Fp(0, 2048, 4), None, None, None]) == Fp(0, 2048, 4)
    assert seed(0, 0) == 4080
    assert inverse_sqrt(Fp(0, 2048, 4)) == Fp(0, 2048, -2)
    terms = interaction(Source(4, 0, 0, ONE), ORIGIN, Config(0, 20, 20))
    assert terms == (True, 1 << 16, 0, 0, -(1 << 18))


def test_distance_four_signs():
    # the term points from the target to the source and scales with the mass
    terms = interaction(Source(0, -4, 0, ONE), ORIGIN, Config(0, 20, 20))
    assert terms == (True, 0, -(1 << 16), 0, -(1 << 18))
    terms = interaction(Source(0, 0, 4, MINUS_ONE), ORIGIN, Config(0, 20, 20))
    assert terms == (True, 0, 0, -(1 << 16), 1 << 18)

    # moving both by the same offset changes nothing
    shifted = interaction(Source(1004, -7, 3, ONE), Target(1000, -7, 3), Config(0, 20, 20))
    assert shifted == (True, 1 << 16, 0, 0, -(1 << 18))


def test_three_four_five():
    """Source at (3, 4, 0), m = 1, no softening.

    dx = 3 is M 3072, E 1 and dy = 4 is M 2048, E 2.
    qx: 3072^2 = 9 * 2^20, at least 2^23, so M 2304, E 3 (9).
    qy: 2^22, so M 2048, E 4 (16).
    Aligned to E 4: 2048 * 16 + (2304 * 16 >> 1) = 32768 + 18432 = 51200,
    16 bits, so S = M 3200, E 4 (25).
    The terms are then within the 12-bit rounding of 3/125, 4/125 and -1/5.
    """
    assert int_to_fp(3) == Fp(0, 3072, 1)
    assert fmul(Fp(0, 3072, 1), Fp(0, 3072, 1)) == Fp(0, 2304, 3)
    assert softened_sum([Fp(0, 2304, 3), Fp(0, 2048, 4), None, None]) == Fp(0, 3200, 4)

    terms = interaction(Source(3, 4, 0, ONE), ORIGIN, Config(0, 30, 30))
    assert terms.valid
    assert terms.ax == pytest.approx(3 / 125 * 2 ** 30, rel=2e-3)
    assert terms.ay == pytest.approx(4 / 125 * 2 ** 30, rel=2e-3)
    assert terms.az == 0
    assert terms.pot == pytest.approx(-1 / 5 * 2 ** 30, rel=2e-3)


def test_softening_one_unit_away():
    """Source one unit away on x with softening 3 (e 128, f 1024): S = 4, y = 1/2.

    qx = M 2048, E 0 and the softening is M 3072, E 1. Aligned to E 1:
    (2048 * 16 >> 1) + 3072 * 16 = 65536, 17 bits, so S = M 2048, E 2 (4).
    S has p 0, the entry of 16 again, so y is exactly 1/2, w = 1/8 and u = -1/2.
    SCALE.ACC and SCALE.POT 10 give 128 and -512.
    """
    softening = encode_float20(0, 128, 1024)
    terms = interaction(Source(6, 6, 7, ONE), Target(5, 6, 7), Config(softening, 10, 10))
    assert terms == (True, 128, 0, 0, -512)

    # one unit on x and y with softening 2 is again S = 4
    terms = interaction(Source(6, 7, 7, ONE), Target(5, 6, 7), Config(encode_float20(0, 128, 0), 10, 10))
    assert terms == (True, 128, 128, 0, -512)


def test_zero_distance_without_softening():
    terms = interaction(Source(-9, 9, 123, ONE), Target(-9, 9, 123), Config(0, 127, 127))
    assert terms == (True, 0, 0, 0, 0)


def test_softening_sign_ignored():
    """SOFTENING holds a square, so its sign bit (bit 19) changes no term; the top's top_softening_sign case sets it.

    Sources lie 0 to 3 units from the target on each axis, where a softening of 1 to 8 is a large part of the sum.
    """
    rnd = random.Random(19)
    for softening in (encode_float20(0, 127, 0), encode_float20(0, 128, 1024), encode_float20(0, 130, 77)):
        for _ in range(50):
            target = Target(rnd.randint(-1000, 1000), rnd.randint(-1000, 1000), rnd.randint(-1000, 1000))
            source = Source(target.x + rnd.randint(-3, 3), target.y + rnd.randint(-3, 3), target.z + rnd.randint(-3, 3),
                            ONE)
            plain = interaction(source, target, Config(softening, 20, 20))
            assert interaction(source, target, Config(softening | 1 << 19, 20, 20)) == plain


# COINCIDENT SOURCES

SOFTENINGS = [
    encode_float20(0, 129, 0),            # 4, which gave a potential of -m / 2 in release 1.1
    encode_float20(0, 1, 0),              # smallest
    encode_float20(0, 255, 2047),         # largest
    encode_float20(0, 127, 1234),
    encode_float20(0, 0, 1234),           # flushed to zero
]

MASSES = [ONE, MINUS_ONE, encode_float20(0, 255, 2047), encode_float20(1, 255, 2047),
          encode_float20(0, 1, 0), encode_float20(1, 0, 77), 0]

CORNERS = [(0, 0, 0), (2 ** 31 - 1, 2 ** 31 - 1, 2 ** 31 - 1), (-2 ** 31, -2 ** 31, -2 ** 31),
           (2 ** 31 - 1, -2 ** 31, 0), (-9, 9, 123)]


def test_zero_distance_with_softening():
    # four zero terms whatever the softening, mass, position and scales
    for softening in SOFTENINGS:
        for mass in MASSES:
            for position in CORNERS:
                for scales in ((10, 10), (127, 127), (-128, -128)):
                    terms = interaction(Source(*position, mass), Target(*position), Config(softening, *scales))
                    assert terms == (True, 0, 0, 0, 0), (softening, mass, position, scales)


def test_one_unit_away_still_counts():
    # one LSB on one or two axes from the target gives a potential under every softening
    for softening in SOFTENINGS:
        for offset in ((1, 0, 0), (0, -1, 0), (0, 0, 1), (1, -1, 0), (0, 1, -1), (-1, 0, 1)):
            for position in CORNERS:
                moved = [coordinate - step if abs(coordinate + step) >= 2 ** 31 else coordinate + step
                         for coordinate, step in zip(position, offset)]
                terms = interaction(Source(*moved, ONE), Target(*position), Config(softening, 40, 100))
                assert terms.valid and terms.pot < 0, (softening, offset, position)

                # the largest softening puts the accelerations below the grid
                if softening != encode_float20(0, 255, 2047):
                    for axis in range(3):
                        assert (terms[1 + axis] != 0) == (moved[axis] != position[axis])


def test_differences_near_33_bits_count():
    # No pair of coordinates gives a difference of 2^32, whose low 32 bits would be zero.
    top = 2 ** 31 - 1
    bottom = -2 ** 31
    assert top - bottom == 2 ** 32 - 1

    # differences of 2^31 and 2^32 - 1, low 31 bits zero or all ones, still count
    config = Config(encode_float20(0, 127, 0), 100, 60)
    for source, target in ((bottom, 0), (0, bottom), (top, -1), (top, bottom), (bottom, top)):
        terms = interaction(Source(source, 0, 0, ONE), Target(target, 0, 0), config)
        assert terms.valid and terms.pot < 0
        assert (terms.ax > 0) == (source > target) and terms.ax != 0


def test_coincident_source_adds_nothing_to_a_list():
    huge = encode_float20(0, 255, 2047)
    softening = encode_float20(0, 127, 0)
    target = target_word(Target(5, 5, 5, tag=0x77), end=True, last=True)
    near = [source_word(Source(6, 5, 5, ONE)), source_word(Source(5, 4, 4, MINUS_ONE))]
    alone = near[:]
    alone[-1] |= 1 << 127
    coincident = [near[0], source_word(Source(5, 5, 5, huge)), near[1] | (1 << 127)]
    config = Config(softening, 30, 30)
    assert run_cluster(coincident, [target], config).results == run_cluster(alone, [target], config).results

    # 512 sources of the largest mass at the target itself set no flag, with or without softening
    for config in (Config(softening, 0, 0), Config(0, 0, 0)):
        run = run_cluster(sources_at((5, 5, 5), huge, 512), [target], config)
        assert decode_result_word(run.results[0]) == (0x77, 0, 0, 0, 0)
        assert run.overflow == 0


def test_invalid_slots():
    assert interaction(None, ORIGIN, Config()) == (False, 0, 0, 0, 0)
    assert interaction(Source(1, 2, 3, ONE), None, Config()) == (False, 0, 0, 0, 0)


def test_33_bit_differences():
    """x of 2^31 - 1 against -2^31 is dx = 2^32 - 1, which rounds to 2^32.

    S = 2^64 (M 2048, E 64), the entry of 16 again, so y = 2^-32 exactly.
    ax = m / dx^2 = 2^-64, so SCALE.ACC 100 gives 2^36.
    pot = -2^-32, so SCALE.POT 60 gives -2^28.
    """
    assert int_to_fp(2 ** 32 - 1) == Fp(0, 2048, 32)
    top = 2 ** 31 - 1
    bottom = -2 ** 31
    config = Config(0, 100, 60)
    assert interaction(Source(top, 0, 0, ONE), Target(bottom, 0, 0), config) == (True, 1 << 36, 0, 0, -(1 << 28))
    assert interaction(Source(0, bottom, 0, ONE), Target(0, top, 0), config) == (True, 0, -(1 << 36), 0, -(1 << 28))


def test_term_saturation():
    huge = encode_float20(0, 255, 2047)
    terms = interaction(Source(4, -4, 0, huge), ORIGIN, Config(0, 0, 0))
    assert terms == (True, TERM_MAX, -TERM_MAX, 0, -TERM_MAX)
    terms = interaction(Source(4, -4, 0, huge | (1 << 19)), ORIGIN, Config(0, 0, 0))
    assert terms == (True, -TERM_MAX, TERM_MAX, 0, TERM_MAX)

    # scale 2^27 keeps the distance-four term 2^-4 * 2^27 below 2^39
    assert interaction(Source(4, 0, 0, ONE), ORIGIN, Config(0, 27, 0)).ax == 1 << 23


def test_close_to_physics():
    """The 12-bit arithmetic stays within a few parts in a thousand of the real values."""
    rnd = random.Random(3)
    for _ in range(500):
        reach = rnd.randint(4, 30)
        source = Source(*[rnd.randint(-(1 << reach), 1 << reach) for _ in range(3)],
                        encode_float20(rnd.getrandbits(1), rnd.randint(120, 134), rnd.getrandbits(11)))
        softening = encode_float20(0, 127 + 2 * reach - rnd.randint(2, 12), rnd.getrandbits(11))
        config = Config(softening, 2 * reach + 20, reach + 20)
        terms = interaction(source, ORIGIN, config)

        mass = (-1) ** (source.mass >> 19) * 2.0 ** (((source.mass >> 11) & 255) - 127) * (1 + (source.mass & 2047) / 2048)
        square = source.x ** 2 + source.y ** 2 + source.z ** 2 + 2.0 ** (((softening >> 11) & 255) - 127) * (1 + (softening & 2047) / 2048)
        expected = [mass * coordinate / square ** 1.5 * 2.0 ** config.scale_acc for coordinate in (source.x, source.y, source.z)]
        expected.append(-mass / square ** 0.5 * 2.0 ** config.scale_pot)
        for value, reference in zip(terms[1:], expected):
            if 2 ** 12 < abs(reference) < 2 ** 38:
                assert value == pytest.approx(reference, rel=4e-3)


# CLUSTER

def sources_at(position, mass, count):
    words = [source_word(Source(*position, mass)) for _ in range(count)]
    words[-1] |= 1 << 127
    return words


def test_sum_saturation_and_overflow_flags():
    huge = encode_float20(0, 255, 2047)
    target = target_word(Target(0, 0, 0, tag=0x1234), end=True, last=True)

    # 256 saturated terms sum to 2^47 - 256, inside the 48-bit range
    run = run_cluster(sources_at((4, 4, -4), huge, 256), [target], Config(0, 0, 0))
    assert decode_result_word(run.results[0]) == (0x1234, 256 * TERM_MAX, 256 * TERM_MAX, -256 * TERM_MAX, -256 * TERM_MAX)
    assert run.overflow == 0

    # 512 of them pass 2^47, so each sum saturates and sets its flag
    run = run_cluster(sources_at((4, 4, -4), huge, 512), [target], Config(0, 0, 0))
    assert decode_result_word(run.results[0]) == (0x1234, RESULT_MAX, RESULT_MAX, RESULT_MIN, RESULT_MIN)
    assert run.overflow == 0b1111

    # only the potential overflows when the accelerations are scaled down
    run = run_cluster(sources_at((1, 0, 0), huge, 512), [target], Config(encode_float20(0, 127, 0), -128, 0))
    tag, ax, ay, az, pot = decode_result_word(run.results[0])
    assert 0 < ax < RESULT_MAX and (ay, az, pot) == (0, 0, RESULT_MIN)
    assert run.overflow == 0b1000


def test_list_and_group_boundaries():
    # a list of 512 ends without its flag, a group ends at the V-th target
    sources = [source_word(Source(index, 0, 0, ONE)) for index in range(515)]
    sources[-1] |= 1 << 127
    targets = [target_word(Target(0, 0, 0, tag)) for tag in range(4)]
    targets += [target_word(Target(0, 0, 0, 4), end=True, last=True)]
    targets += [target_word(Target(0, 0, 0, 5), end=True, last=True)]
    passes, lists, groups = pair_passes(sources, targets, targets=4)
    assert [len(words) for _, words in lists] == [512, 3]
    assert [len(group.words) for group in groups] == [4, 1, 1]
    assert [(item.list_index, item.targets) for item in passes] == [(0, 4), (0, 1), (1, 1)]


def test_results_in_order_with_tags():
    sources = sources_at((4, 0, 0), ONE, 3)
    targets = [
        target_word(Target(0, 0, 0, 7)),
        target_word(Target(8, 0, 0, 9), end=True, last=True),
    ]
    run = run_cluster(sources, targets, Config(0, 20, 20))
    assert run.pass_sizes == [2]
    assert decode_result_word(run.results[0]) == (7, 3 << 16, 0, 0, -3 << 18)
    assert decode_result_word(run.results[1]) == (9, -3 << 16, 0, 0, -3 << 18)
    assert run.results[1] == result_word(9, -3 << 16, 0, 0, -3 << 18)


def test_reserved_bits_ignored():
    plain = run_cluster(sources_at((4, 0, 0), ONE, 1), [target_word(Target(0, 0, 0, 1), end=True, last=True)], Config(0, 20, 20))
    noisy_source = source_word(Source(4, 0, 0, ONE), end=True, reserved=0x7FF)
    noisy_target = target_word(Target(0, 0, 0, 1), end=True, last=True, reserved=0x3FFF)
    noisy = run_cluster([noisy_source], [noisy_target], Config(0, 20, 20))
    assert plain.results == noisy.results


# PASS SCHEDULE

def test_schedule_prediction():
    sources = sources_at((4, 0, 0), ONE, 9)          # two rounds
    targets = [target_word(Target(0, 0, 0, 1), end=True)]
    targets += [target_word(Target(0, 0, 0, 2), end=True, last=True)]
    source_cycles = list(range(10, 19))
    target_cycles = [5, 30]
    first, second = predict_schedule(sources, targets, source_cycles, target_cycles, targets=8)
    assert first.start == 21 and first.first_result == 21 + 8 + 40
    assert second.start == 37 and second.first_result == 37 + 8 + 40


# EXPONENT RANGE

def test_exponent_extremes_stay_in_11_bits():
    masses = [encode_float20(0, 1, 0), encode_float20(1, 255, 2047)]
    softenings = [0, encode_float20(0, 1, 0), encode_float20(0, 255, 2047)]
    positions = [(0, 0, 0), (1, 0, 0), (2 ** 31 - 1, 2 ** 31 - 1, 2 ** 31 - 1)]
    for mass in masses:
        for softening in softenings:
            for position in positions:
                interaction(Source(*position, mass), Target(-2 ** 31, -2 ** 31, -2 ** 31), Config(softening, 0, 0))
                interaction(Source(*position, mass), ORIGIN, Config(softening, 0, 0))
    assert -460 <= exponent_range.low and exponent_range.high <= 470


# COMMITTED VECTORS

def test_committed_vectors_reproduce(tmp_path):
    model = pathlib.Path(__file__).resolve().parent
    committed = model.parent / "tests" / "cases"
    subprocess.run([sys.executable, str(model / "gen_vectors.py"), "--output", str(tmp_path)], check=True)
    generated = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*.*"))
    assert generated
    for path in generated:
        assert filecmp.cmp(tmp_path / path, committed / path, shallow=False), path
