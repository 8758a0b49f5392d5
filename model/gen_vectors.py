#!/usr/bin/env python3
import argparse
import pathlib
import random

from hambo_model import (
    Config, MAX_LIST, Source, TILE_LATENCY, TILES, Target, encode_float20, exponent_range,
    interaction, run_cluster, source_word, target_word, to_unsigned,
)

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

COORD_MIN = -(1 << 31)
COORD_MAX = (1 << 31) - 1

# V of the top's default build; the top_v4 and top_v8 cases cover other sizes
TARGETS = 10

# sign of a 20-bit float
SIGN_BIT = 1 << 19

# cfg ports must hold from a pass_start in cycle c to cycle c + 22
CONFIG_HOLD = 23

# configuration of the sustained workload, shared by the top case and the tile set
WORKLOAD_CONFIG = Config(encode_float20(0, 127 + 28, 0), 64, 48)

# On the top's spine the next source reaches tile n0's ports four cycles before its load.
SOURCE_LEAD = 4

# one-round passes of the ring update, more than the 3.4 us that its two writes span at V cycles a pass
SHORT_UPDATE_PASSES = 400


# FILE OUTPUT

def write_lines(path, lines):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(line + "\n" for line in lines))


def hex_lines(values, digits):
    return [f"{value:0{digits}x}" for value in values]


# RANDOM OPERANDS

def clip(value):
    return max(COORD_MIN, min(COORD_MAX, value))


def random_mass(rnd, spread=6):
    pick = rnd.random()
    sign = rnd.getrandbits(1)
    if pick < 0.04:
        return encode_float20(sign, 0, rnd.getrandbits(11))           # flushed to zero
    if pick < 0.07:
        return encode_float20(sign, rnd.choice([1, 2, 254, 255]), rnd.getrandbits(11))
    return encode_float20(sign, 127 + rnd.randint(-spread, spread), rnd.getrandbits(11))


def random_softening(rnd, reach):
    pick = rnd.random()
    if pick < 0.2:
        return 0
    if pick < 0.3:
        return encode_float20(0, 0, rnd.getrandbits(11))              # flushed to zero
    if pick < 0.4:
        return encode_float20(0, rnd.choice([1, 2, 200, 254, 255]), rnd.getrandbits(11))
    return encode_float20(0, 127 + max(-10, 2 * reach + rnd.randint(-24, 2)), rnd.getrandbits(11))


def random_config(rnd, reach):
    """Scales that put terms at a distance of about 2^reach in range, or at random."""
    pick = rnd.random()
    if pick < 0.15:
        scale_acc = rnd.randint(-128, 127)
        scale_pot = rnd.randint(-128, 127)
    elif pick < 0.25:
        scale_acc = rnd.choice([126, 127])                             # saturating
        scale_pot = rnd.choice([126, 127])
    else:
        scale_acc = min(127, 2 * reach + rnd.randint(5, 35))
        scale_pot = min(127, reach + rnd.randint(5, 35))
    return Config(random_softening(rnd, reach), scale_acc, scale_pot)


def random_position(rnd):
    pick = rnd.random()
    if pick < 0.1:
        return tuple(rnd.choice([COORD_MIN, COORD_MAX, COORD_MIN + 1, COORD_MAX - 1]) for _ in range(3))
    if pick < 0.5:
        return tuple(rnd.randint(-(1 << 20), 1 << 20) for _ in range(3))
    return tuple(rnd.randint(COORD_MIN, COORD_MAX) for _ in range(3))


def nearby(rnd, position, reach):
    pick = rnd.random()
    if pick < 0.06:
        return position                                               # zero distance
    if pick < 0.12:
        return tuple(COORD_MAX if coordinate < 0 else COORD_MIN for coordinate in position)
    if pick < 0.25:
        return random_position(rnd)
    if pick < 0.4:
        reach = rnd.randint(0, 31)
    return tuple(clip(coordinate + rnd.randint(-(1 << reach), 1 << reach)) for coordinate in position)


# TILE VECTORS

def tile_line(stimulus, expected):
    line = stimulus["src_load"]
    line |= stimulus["src_valid"] << 1
    line |= to_unsigned(stimulus["src_x"], 32) << 2
    line |= to_unsigned(stimulus["src_y"], 32) << 34
    line |= to_unsigned(stimulus["src_z"], 32) << 66
    line |= stimulus["src_mass"] << 98
    line |= stimulus["tgt_valid"] << 118
    line |= to_unsigned(stimulus["tgt_x"], 32) << 119
    line |= to_unsigned(stimulus["tgt_y"], 32) << 151
    line |= to_unsigned(stimulus["tgt_z"], 32) << 183
    line |= stimulus["pass_start"] << 215
    line |= stimulus["cfg_softening"] << 216
    line |= to_unsigned(stimulus["cfg_scale_acc"], 8) << 236
    line |= to_unsigned(stimulus["cfg_scale_pot"], 8) << 244
    line |= int(expected.valid) << 252
    line |= to_unsigned(expected.ax, 40) << 253
    line |= to_unsigned(expected.ay, 40) << 293
    line |= to_unsigned(expected.az, 40) << 333
    line |= to_unsigned(expected.pot, 40) << 373
    assert line >> 413 == 0
    return f"{line:0104x}"


class TileBench:
    """Cycle model of the tile's source and configuration registers."""

    def __init__(self):
        self.source = None
        self.config = None
        self.lines = []

    def cycle(self, stimulus):
        if stimulus["src_load"]:
            if stimulus["src_valid"]:
                self.source = Source(stimulus["src_x"], stimulus["src_y"], stimulus["src_z"], stimulus["src_mass"])
            else:
                self.source = None
        if stimulus["pass_start"]:
            self.config = Config(stimulus["cfg_softening"], stimulus["cfg_scale_acc"], stimulus["cfg_scale_pot"])
        target = None
        if stimulus["tgt_valid"]:
            target = Target(stimulus["tgt_x"], stimulus["tgt_y"], stimulus["tgt_z"])
        if target is not None and self.source is not None:
            assert self.config is not None, "interaction before the first pass_start"
        expected = interaction(self.source, target, self.config)
        self.lines.append(tile_line(stimulus, expected))
        return expected

    def drain(self):
        for _ in range(TILE_LATENCY):
            self.cycle(idle_stimulus(self.config))


def idle_stimulus(config):
    config = config or Config()
    return {
        "src_load": 0, "src_valid": 0, "src_x": 0, "src_y": 0, "src_z": 0, "src_mass": 0,
        "tgt_valid": 0, "tgt_x": 0, "tgt_y": 0, "tgt_z": 0, "pass_start": 0,
        "cfg_softening": config.softening, "cfg_scale_acc": config.scale_acc,
        "cfg_scale_pot": config.scale_pot,
    }


def write_tile_set(directory, name, bench):
    write_lines(directory / f"{name}.hex", bench.lines)
    write_lines(directory / f"{name}.count", [f"{len(bench.lines):x}"])


def tile_basic():
    """Hand-checked interactions, one source at a time, for bring-up."""
    bench = TileBench()
    one = encode_float20(0, 127, 0)
    cases = [
        (Config(0, 20, 20), Source(4, 0, 0, one), [(0, 0, 0), (8, 0, 0), (4, 4, 0), (4, 0, 0), (1, 0, 0)]),
        (Config(0, 30, 30), Source(3, 4, 0, one), [(0, 0, 0), (3, 4, 0), (6, 8, 0)]),
        (Config(encode_float20(0, 129, 0), 10, 10), Source(5, 6, 7, one), [(5, 6, 7), (5, 6, 3)]),
        (Config(0, 100, 60), Source(COORD_MAX, 0, 0, one), [(COORD_MIN, 0, 0), (COORD_MAX, COORD_MIN, 0)]),
        (Config(0, 0, 0), Source(4, -4, 0, encode_float20(1, 255, 2047)), [(0, 0, 0), (4, -4, 0)]),
    ]
    for config, source, targets in cases:
        for index, position in enumerate(targets):
            stimulus = idle_stimulus(config)
            stimulus.update(src_load=int(index == 0), src_valid=1)
            stimulus.update(src_x=source.x, src_y=source.y, src_z=source.z, src_mass=source.mass)
            stimulus.update(tgt_valid=1, tgt_x=position[0], tgt_y=position[1], tgt_z=position[2])
            stimulus["pass_start"] = int(index == 0)
            bench.cycle(stimulus)

        # hold the configuration until the strobe has passed the scale stage
        for _ in range(CONFIG_HOLD - len(targets)):
            bench.cycle(idle_stimulus(config))
    bench.drain()
    return bench


def tile_random(cycles=3000, seed=7):
    rnd = random.Random(seed)
    bench = TileBench()
    reach = rnd.randint(0, 31)
    config = random_config(rnd, reach)
    last_start = None
    hold = 0
    source_position = random_position(rnd)
    junk_config = rnd.random() < 0.5

    for cycle in range(cycles):
        stimulus = idle_stimulus(config)

        # source slot, reloaded every 4 to 10 cycles, sometimes empty
        if hold == 0:
            hold = rnd.randint(4, 10)
            source_position = random_position(rnd)
            stimulus.update(src_load=1, src_valid=int(rnd.random() < 0.9))
            stimulus.update(src_x=source_position[0], src_y=source_position[1], src_z=source_position[2])
            stimulus["src_mass"] = random_mass(rnd)
        else:
            stimulus.update(src_x=rnd.randint(COORD_MIN, COORD_MAX), src_y=rnd.randint(COORD_MIN, COORD_MAX))
            stimulus.update(src_z=rnd.randint(COORD_MIN, COORD_MAX), src_mass=rnd.getrandbits(20))
            stimulus["src_valid"] = rnd.getrandbits(1)
        hold -= 1

        # target broadcast, sometimes an empty slot with noise on the ports
        if cycle == 0 or rnd.random() < 0.88:
            position = nearby(rnd, source_position, reach)
            stimulus.update(tgt_valid=1, tgt_x=position[0], tgt_y=position[1], tgt_z=position[2])
        else:
            stimulus.update(tgt_x=rnd.randint(COORD_MIN, COORD_MAX), tgt_y=rnd.randint(COORD_MIN, COORD_MAX))
            stimulus["tgt_z"] = rnd.randint(COORD_MIN, COORD_MAX)

        # pass start, with a new configuration only once the last strobe has left the window
        if stimulus["tgt_valid"] and (cycle == 0 or rnd.random() < 0.04):
            if last_start is None or cycle - last_start >= CONFIG_HOLD:
                reach = rnd.randint(0, 31)
                config = random_config(rnd, reach)
                junk_config = rnd.random() < 0.5
            last_start = cycle
            stimulus["pass_start"] = 1
        in_window = last_start is not None and cycle - last_start < CONFIG_HOLD
        if in_window or not junk_config:
            stimulus.update(cfg_softening=config.softening, cfg_scale_acc=config.scale_acc)
            stimulus["cfg_scale_pot"] = config.scale_pot
        else:
            stimulus.update(cfg_softening=rnd.getrandbits(20), cfg_scale_acc=rnd.randint(-128, 127))
            stimulus["cfg_scale_pot"] = rnd.randint(-128, 127)

        bench.cycle(stimulus)
    bench.drain()
    return bench


def tile_config(passes=20, seed=41):
    """Back-to-back passes, each under a new configuration, with a valid interaction every cycle."""
    rnd = random.Random(seed)
    bench = TileBench()
    reach = 12
    for _ in range(passes):
        config = Config(encode_float20(0, 127 + 2 * reach + rnd.randint(-6, 2), rnd.getrandbits(11)),
                        2 * reach + rnd.randint(10, 30), reach + rnd.randint(10, 30))
        for cycle in range(CONFIG_HOLD):
            stimulus = idle_stimulus(config)
            if cycle % 8 == 0:
                position = tuple(rnd.randint(-(1 << reach), 1 << reach) for _ in range(3))
                stimulus.update(src_load=1, src_valid=1, src_mass=random_mass(rnd, spread=2))
                stimulus.update(src_x=position[0], src_y=position[1], src_z=position[2])
            target = tuple(rnd.randint(-(1 << reach), 1 << reach) for _ in range(3))
            stimulus.update(tgt_valid=1, tgt_x=target[0], tgt_y=target[1], tgt_z=target[2])
            stimulus["pass_start"] = int(cycle == 0)
            bench.cycle(stimulus)
    bench.drain()
    return bench


def tile_workload(lists=2, seed=43):
    """Tile n0's part of the top's sustained workload, with a source every V cycles and no idle cycle."""
    rnd = random.Random(seed)
    tags = Tags(rnd)

    # every eighth source of a list, against each of the list's groups in turn
    rounds = []
    for _ in range(lists):
        sources, groups = workload_list(rnd, tags)
        for group in groups:
            for index, source in enumerate(sources[::TILES]):
                rounds.append((source, group, index == 0))

    bench = TileBench()
    for number, (source, group, first) in enumerate(rounds):
        following = rounds[number + 1][0] if number + 1 < len(rounds) else source
        for slot, target in enumerate(group):
            shown = following if slot >= TARGETS - SOURCE_LEAD else source
            stimulus = idle_stimulus(WORKLOAD_CONFIG)
            stimulus.update(src_load=int(slot == 0), src_valid=1, src_mass=shown.mass)
            stimulus.update(src_x=shown.x, src_y=shown.y, src_z=shown.z)
            stimulus.update(tgt_valid=1, tgt_x=target.x, tgt_y=target.y, tgt_z=target.z)
            stimulus["pass_start"] = int(first and slot == 0)
            bench.cycle(stimulus)
    bench.drain()
    return bench


def tile_coincident(seed=47):
    """Sources at a target's own position and one LSB from it, under zero and non-zero softenings."""
    rnd = random.Random(seed)
    bench = TileBench()
    one = encode_float20(0, 127, 0)
    masses = [one, encode_float20(1, 128, 1024), encode_float20(0, 0, 0), encode_float20(1, 0, 321),
              encode_float20(0, 255, 2047), encode_float20(1, 1, 0), encode_float20(0, 130, 77)]
    top = (COORD_MAX,) * 3
    bottom = (COORD_MIN,) * 3
    mixed = (COORD_MAX, COORD_MIN, 0)

    # (softening, SCALE.ACC, SCALE.POT, position, targets in the group)
    passes = [
        (encode_float20(0, 127, 0), 24, 24, (0, 0, 0), TARGETS),
        (0, 24, 24, (0, 0, 0), TARGETS),
        (encode_float20(0, 1, 0), 24, 24, (-123456, 7, 99), TARGETS),
        (encode_float20(0, 255, 2047), 127, 90, (5, -5, 5), TARGETS),
        (encode_float20(0, 0, 1365), 24, 24, (1 << 20, -(1 << 20), 3), 3),
        (encode_float20(0, 147, 1024), 40, 34, (77, 88, -99), 1),
        (encode_float20(0, 127, 2047), 36, 36, top, TARGETS),
        (0, 36, 36, bottom, TARGETS),
        (encode_float20(0, 129, 0), 36, 36, mixed, 7),
        (encode_float20(0, 127, 0), 36, 36, bottom, TARGETS),
        (0, 24, 24, (-7, -7, -7), TARGETS),
        (encode_float20(0, 140, 5), 30, 30, (-7, -7, -7), TARGETS),
    ]

    last_start = 0
    for number, (softening, scale_acc, scale_pot, position, size) in enumerate(passes):
        config = Config(softening, scale_acc, scale_pot)
        even = number % 2 == 0

        # the position itself, its one-LSB neighbours and far points, the position first or last
        group = [position] + [step(position, offset) for offset in ONE_LSB_OFFSETS]
        group += [far_point(rnd, position) for _ in range(TARGETS - len(group))]
        group = group[:size]
        if not even:
            group.reverse()

        # coincident sources in mid-list with several masses, between one-LSB and far sources
        sources = [Source(*far_point(rnd, position), one)]
        for mass in rnd.sample(masses, 3):
            sources.append(Source(*position, mass))
            sources.append(Source(*step(position, rnd.choice(ONE_LSB_OFFSETS)), rnd.choice(masses)))
        sources += [None, Source(*far_point(rnd, position), encode_float20(1, 127, 0))]

        # a coincident interaction in the first cycle of even passes and the last of odd ones
        if even:
            sources.insert(0, Source(*position, one))
        else:
            sources.append(Source(*position, one))

        # Unused ports carry the position, so only the valid bits and the held source decide.
        junk_config = number % 3 == 1
        for index, source in enumerate(sources):
            for slot in range(TARGETS):
                stimulus = idle_stimulus(config)
                shown = source or Source(*position, one)
                if slot == 0:
                    stimulus.update(src_load=1, src_valid=int(source is not None), src_mass=shown.mass)
                    stimulus.update(src_x=shown.x, src_y=shown.y, src_z=shown.z)
                else:
                    stimulus.update(src_x=position[0], src_y=position[1], src_z=position[2])
                    stimulus.update(src_valid=rnd.getrandbits(1), src_mass=one)
                target = group[slot] if slot < len(group) else position
                stimulus.update(tgt_valid=int(slot < len(group)), tgt_x=target[0], tgt_y=target[1], tgt_z=target[2])
                stimulus["pass_start"] = int(index == 0 and slot == 0)
                if stimulus["pass_start"]:
                    last_start = len(bench.lines)
                elif junk_config and len(bench.lines) - last_start >= CONFIG_HOLD:
                    stimulus["cfg_softening"] = 0 if softening else one
                bench.cycle(stimulus)
    bench.drain()
    return bench


# one LSB on one axis and on two, in both directions
ONE_LSB_OFFSETS = [(1, 0, 0), (0, -1, 0), (0, 0, 1), (1, 1, 0), (0, -1, 1), (-1, 0, -1), (-1, 1, 0)]


def step(position, offset):
    """position moved by offset, turned back inward at the ends of the range."""
    return tuple(coordinate - delta if not COORD_MIN <= coordinate + delta <= COORD_MAX else coordinate + delta
                 for coordinate, delta in zip(position, offset))


def far_point(rnd, position):
    """The far end of the range, a point exactly 2^31 away on every axis, or a near one."""
    pick = rnd.random()
    if pick < 0.4:
        return tuple(COORD_MAX if coordinate < 0 else COORD_MIN for coordinate in position)
    if pick < 0.7:
        return tuple(coordinate - (1 << 31) if coordinate >= 0 else coordinate + (1 << 31) for coordinate in position)
    return tuple(clip(coordinate + rnd.randint(-(1 << 12), 1 << 12)) for coordinate in position)


# TOP CASES

def build_streams(rnd, lists, targets_per_group, flag_full_list=True, flag_full_group=1.0, reserved=False):
    """Words of lists of sources, each with its groups of targets.

    lists is a sequence of (sources, groups). A 512-source list sets its end
    flag if flag_full_list, and a group of exactly V targets sets its own with
    the probability flag_full_group.
    """
    source_words = []
    target_words = []
    for sources, groups in lists:
        for index, source in enumerate(sources):
            last = index == len(sources) - 1
            end = last and (flag_full_list or len(sources) < MAX_LIST)
            noise = rnd.getrandbits(11) if reserved else 0
            source_words.append(source_word(source, end=end, reserved=noise))
        for group_index, group in enumerate(groups):
            assert 1 <= len(group) <= targets_per_group
            flag_full = rnd.random() < flag_full_group
            for index, target in enumerate(group):
                last = index == len(group) - 1
                end = last and (flag_full or len(group) < targets_per_group)
                final = last and group_index == len(groups) - 1
                noise = rnd.getrandbits(14) if reserved else 0
                target_words.append(target_word(target, end=end, last=final, reserved=noise))
    return source_words, target_words


def write_top_case(directory, source_words, target_words, config, targets=TARGETS, alternative=None):
    name = "/".join(directory.parts[-2:])
    run = run_cluster(source_words, target_words, config, targets)
    assert sum(run.pass_sizes) == len(run.results)
    write_lines(directory / "src.hex", hex_lines(source_words, 32))
    write_lines(directory / "tgt.hex", hex_lines(target_words, 32))
    write_lines(directory / "res.hex", hex_lines(run.results, 52))
    write_lines(directory / "cfg.hex", hex_lines([config.softening, config.scale_register()], 8))
    write_lines(directory / "count.hex", hex_lines([len(source_words), len(target_words), len(run.results)], 8))
    write_lines(directory / "passes.hex", hex_lines(run.pass_sizes, 8))
    write_lines(directory / "flags.hex", hex_lines(run.saturated, 8))
    summary = [(name, len(source_words), len(target_words), len(run.pass_sizes),
                len(run.results), run.overflow, run.largest_sum)]
    if alternative is not None:
        # Between the SOFTENING and SCALE writes the cluster runs the new softening with the old scale.
        mixed = Config(alternative.softening, config.scale_acc, config.scale_pot)
        other = run_cluster(source_words, target_words, alternative, targets)
        between = run_cluster(source_words, target_words, mixed, targets)
        assert other.pass_sizes == run.pass_sizes == between.pass_sizes
        assert_passes_differ(run, between, other)
        write_lines(directory / "cfg_alt.hex", hex_lines([alternative.softening, alternative.scale_register()], 8))
        write_lines(directory / "res_alt.hex", hex_lines(other.results, 52))
        write_lines(directory / "flags_alt.hex", hex_lines(other.saturated, 8))
        write_lines(directory / "res_mix.hex", hex_lines(between.results, 52))
        write_lines(directory / "flags_mix.hex", hex_lines(between.saturated, 8))
        for label, extra in ((" (alt)", other), (" (mix)", between)):
            summary.append((name + label, len(source_words), len(target_words),
                            len(extra.pass_sizes), len(extra.results), extra.overflow, extra.largest_sum))
    return summary


def assert_passes_differ(*runs):
    """Every pass of every run differs from the same pass of each other run in at least one result."""
    first = 0
    for size in runs[0].pass_sizes:
        words = [tuple(run.results[first:first + size]) for run in runs]
        assert len(set(words)) == len(words), f"pass at result {first} is the same under two configurations"
        first += size


class Tags:
    def __init__(self, rnd):
        self.rnd = rnd
        self.used = set()

    def next(self):
        while True:
            tag = self.rnd.getrandbits(16)
            if tag not in self.used:
                self.used.add(tag)
                return tag


def cluster_points(rnd, center, spread, count):
    points = []
    for _ in range(count):
        points.append(tuple(clip(int(round(coordinate + rnd.gauss(0, spread)))) for coordinate in center))
    return points


def mixed_sources(rnd, count, center, spread):
    sources = []
    for position in cluster_points(rnd, center, spread, count):
        sources.append(Source(*position, random_mass(rnd, spread=3)))
    return sources


def mixed_group(rnd, tags, count, center, spread):
    return [Target(*position, tags.next()) for position in cluster_points(rnd, center, spread, count)]


def random_center(rnd):
    return tuple(rnd.randint(-(1 << 30), 1 << 30) for _ in range(3))


def workload_list(rnd, tags):
    """512 sources in four subclusters, a fifth of the masses negative, with four full groups."""
    center = random_center(rnd)
    sources = []
    for _ in range(4):
        subcenter = tuple(coordinate + rnd.randint(-(1 << 22), 1 << 22) for coordinate in center)
        for position in cluster_points(rnd, subcenter, 1 << 20, 128):
            sign = int(rnd.random() < 0.2)
            sources.append(Source(*position, encode_float20(sign, 127 + rnd.randint(-3, 2), rnd.getrandbits(11))))
    groups = [mixed_group(rnd, tags, TARGETS, center, 1 << 21) for _ in range(4)]
    return sources, groups


def top_workload():
    rnd = random.Random(11)
    tags = Tags(rnd)
    lists = [workload_list(rnd, tags) for _ in range(4)]
    return build_streams(rnd, lists, TARGETS), WORKLOAD_CONFIG


def top_stalls(seed, targets, lengths):
    rnd = random.Random(seed)
    tags = Tags(rnd)
    lists = []
    for length in lengths:
        center = random_center(rnd)
        sources = mixed_sources(rnd, length, center, 1 << 18)
        groups = []
        for _ in range(rnd.randint(2, 4)):
            groups.append(mixed_group(rnd, tags, rnd.randint(1, targets), center, 1 << 19))
        groups[rnd.randrange(len(groups))] = mixed_group(rnd, tags, targets, center, 1 << 19)
        lists.append((sources, groups))
    config = Config(encode_float20(0, 127 + 20, 1234), 60, 40)
    return build_streams(rnd, lists, targets, flag_full_list=False, flag_full_group=0.5, reserved=True), config


def top_short():
    rnd = random.Random(13)
    tags = Tags(rnd)
    lists = []
    for index in range(16):
        center = random_center(rnd)
        sources = mixed_sources(rnd, index % 8 + 1, center, 1 << 12)
        groups = [mixed_group(rnd, tags, rnd.randint(1, TARGETS), center, 1 << 12) for _ in range(rnd.randint(1, 3))]
        lists.append((sources, groups))
    config = Config(encode_float20(0, 127 + 6, 0), 40, 24)
    return build_streams(rnd, lists, TARGETS), config


def top_edge():
    rnd = random.Random(17)
    tags = Tags(rnd)
    one = encode_float20(0, 127, 0)
    huge = encode_float20(0, 255, 2047)
    lists = []

    # zero distance without softening, beside ordinary sources 2^22 to 2^23 away
    near = [Source(100, 200, 300, one), Source(100, 200, 300, encode_float20(0, 128, 0)),
            Source(100 + (1 << 22), 200, 300, one), Source(100, 200 - (3 << 21), 300 + (1 << 23), one),
            Source(-5000, 77, 0, encode_float20(1, 127, 0))]
    lists.append((near, [[Target(100, 200, 300, tags.next()), Target(-5000, 77, 0, tags.next()),
                          Target(100, 200, 300 + (1 << 22), tags.next())]]))

    # corners of the coordinate range, giving 33-bit differences
    corners = [Source(COORD_MAX, COORD_MAX, COORD_MAX, one), Source(COORD_MIN, COORD_MIN, COORD_MIN, one),
               Source(COORD_MAX, COORD_MIN, 0, one), Source(COORD_MIN, COORD_MAX, COORD_MAX, encode_float20(1, 130, 5))]
    lists.append((corners, [[Target(COORD_MIN, COORD_MIN, COORD_MIN, tags.next()),
                             Target(COORD_MAX, COORD_MAX, COORD_MAX, tags.next()),
                             Target(COORD_MIN, COORD_MAX, 0, tags.next())],
                            [Target(0, 0, 0, tags.next())]]))

    # full lists that saturate every sum, positive then negative masses
    for sign in (0, 1):
        sources = [Source(rnd.randint(1, 64), rnd.randint(1, 64), rnd.randint(1, 64),
                          encode_float20(sign, 255, 2047)) for _ in range(MAX_LIST)]
        group = [Target(0, 0, 0, tags.next()), Target(-8, -8, -8, tags.next())]
        lists.append((sources, [group]))

    # 512 terms of exactly 2^38 on z: +2^47 saturates, -2^47 is the last value that fits
    boundary = encode_float20(0, 127 - 38, 0)
    sources = [Source(7, 7, 11, boundary) for _ in range(MAX_LIST)]
    lists.append((sources, [[Target(7, 7, 7, tags.next()), Target(7, 7, 15, tags.next())]]))

    # 511 such terms and one huge source at the target's own position, which adds nothing
    sources = [Source(7, 7, 7, huge)] + [Source(7, 7, 11, boundary) for _ in range(MAX_LIST - 1)]
    lists.append((sources, [[Target(7, 7, 7, tags.next())]]))

    config = Config(0, 80, 50)
    return build_streams(rnd, lists, TARGETS), config


def top_ring_update():
    rnd = random.Random(19)
    tags = Tags(rnd)
    lists = []

    # a few passes of several rounds
    passes = 0
    while passes < 12:
        center = random_center(rnd)
        sources = mixed_sources(rnd, rnd.randint(8, 120), center, 1 << 16)
        groups = [mixed_group(rnd, tags, rnd.randint(1, TARGETS), center, 1 << 16) for _ in range(rnd.randint(1, 3))]
        groups = groups[:12 - passes]
        passes += len(groups)
        lists.append((sources, groups))

    # one-round passes back to back for the whole span of the two writes
    while passes < 12 + SHORT_UPDATE_PASSES:
        center = random_center(rnd)
        # no zero mass, so that every pass tells the three configurations apart
        sources = [Source(*position, encode_float20(rnd.getrandbits(1), 127 + rnd.randint(-3, 3), rnd.getrandbits(11)))
                   for position in cluster_points(rnd, center, 1 << 13, rnd.randint(1, TILES))]
        groups = [mixed_group(rnd, tags, rnd.randint(1, 3), center, 1 << 13) for _ in range(rnd.randint(1, 3))]
        passes += len(groups)
        lists.append((sources, groups))

    config = Config(encode_float20(0, 127 + 16, 0), 56, 36)
    alternative = Config(encode_float20(0, 127 + 24, 1536), 58, 30)
    return build_streams(rnd, lists, TARGETS), config, alternative


def top_resets():
    rnd = random.Random(23)
    tags = Tags(rnd)
    lists = []
    for length in (40, 96, 65):
        center = random_center(rnd)
        sources = mixed_sources(rnd, length, center, 1 << 18)
        groups = [mixed_group(rnd, tags, rnd.randint(3, TARGETS), center, 1 << 18) for _ in range(2)]
        lists.append((sources, groups))
    config = Config(encode_float20(0, 127 + 20, 0), 60, 40)
    return build_streams(rnd, lists, TARGETS), config


def top_reset_values():
    """One-round passes that tell the reset values (SOFTENING 0, SCALE 0) from a written pair.

    Under SCALE 0 the terms are m/r^2 and m/r in units, so the sources are heavy and close to their targets, and
    the written softening is near r^2 so that it changes every term.
    """
    rnd = random.Random(59)
    tags = Tags(rnd)
    lists = []

    # a list of 7 against a group of 4 first, so that the first pass after a reset can start early
    passes = 0
    while passes < 120:
        center = random_center(rnd)
        count = 7 if not lists else rnd.randint(1, TILES)
        sources = [Source(*position, encode_float20(rnd.getrandbits(1), 127 + rnd.randint(20, 26), rnd.getrandbits(11)))
                   for position in cluster_points(rnd, center, 1 << 8, count)]
        sizes = [4] if not lists else [rnd.randint(1, 4) for _ in range(rnd.randint(1, 3))]
        groups = [mixed_group(rnd, tags, size, center, 1 << 8) for size in sizes]
        passes += len(groups)
        lists.append((sources, groups))

    config = Config(0, 0, 0)
    written = Config(encode_float20(0, 127 + 16, 1024), 6, -4)
    return build_streams(rnd, lists, TARGETS), config, written


def top_coincident():
    rnd = random.Random(53)
    tags = Tags(rnd)
    one = encode_float20(0, 127, 0)
    lists = []

    def near(center, count):
        return [Source(*point, random_mass(rnd, spread=3)) for point in cluster_points(rnd, center, 1 << 12, count)]

    # three rounds with coincident sources of positive, negative and zero mass in mid-list
    center = (1000, -2000, 3000)
    sources = near(center, 20)
    sources[9] = Source(*center, one)
    sources[12] = Source(*center, encode_float20(1, 129, 512))
    sources[14] = Source(*center, 0)
    sources[3] = Source(*step(center, (1, 0, 0)), one)
    sources[10] = Source(*step(center, (0, 0, -1)), encode_float20(1, 127, 0))
    sources[5] = Source(*step(center, (0, 1, 1)), one)
    sources[17] = Source(*step(center, (-1, 0, 1)), encode_float20(0, 126, 99))
    full = [far_point(rnd, center) for _ in range(TARGETS)]
    full[4] = center
    full[0] = (sources[1].x, sources[1].y, sources[1].z)
    full[7] = step(center, (0, -1, 0))
    full[8] = step(center, (1, 0, 1))
    partial = [step(center, (0, 1, 0)), center, (sources[19].x, sources[19].y, sources[19].z)]
    groups = [[Target(*point, tags.next()) for point in group] for group in (full, partial)]
    lists.append((sources, groups))

    # one round with three empty tiles, against a lone target at the coincident source
    center = (-77, 5, -(1 << 20))
    sources = near(center, 5)
    sources[2] = Source(*center, encode_float20(1, 127, 2047))
    lists.append((sources, [[Target(*center, tags.next())]]))

    # the ends of the coordinate range, with differences of 2^31 and 2^32 - 1
    top = (COORD_MAX,) * 3
    bottom = (COORD_MIN,) * 3
    mixed = (COORD_MAX, COORD_MIN, 0)
    large = encode_float20(0, 127 + 24, 0)
    sources = [Source(*top, large), Source(*step(top, (1, 0, 0)), large), Source(*bottom, encode_float20(1, 127 + 24, 0)),
               Source(*step(bottom, (0, 1, 1)), large), Source(*mixed, large), Source(0, 0, 0, large),
               Source(-1, -1, -1, large), Source(*step(mixed, (0, 0, 1)), encode_float20(1, 127 + 20, 0)), Source(*bottom, one)]
    group = [top, bottom, mixed, (0, 0, 0), (-1, -1, -1), step(top, (0, 1, 1)), step(bottom, (1, 0, 0)),
             (COORD_MIN, COORD_MAX, 0), (COORD_MIN, 0, COORD_MAX), step(mixed, (1, 1, 0))]
    lists.append((sources, [[Target(*point, tags.next()) for point in group]]))

    # coincident sources last in one round and first in the next, met by the last and first targets
    first = (40000, 40000, -40000)
    second = (40001, 40000, -40000)
    sources = near(first, 16)
    sources[7] = Source(*first, encode_float20(0, 128, 0))
    sources[8] = Source(*second, encode_float20(1, 127, 1000))
    group = [second] + [far_point(rnd, first) for _ in range(TARGETS - 2)] + [first]
    lists.append((sources, [[Target(*point, tags.next()) for point in group]]))

    config = Config(encode_float20(0, 127, 0), 36, 36)
    return build_streams(rnd, lists, TARGETS), config


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=pathlib.Path, default=CASES)
    parser.add_argument("--verbose", "-v", action="store_true")
    arguments = parser.parse_args()
    output = arguments.output
    summary = []

    tile_sets = (("basic", tile_basic()), ("config", tile_config()), ("random", tile_random()),
                 ("workload", tile_workload()), ("coincident", tile_coincident()))
    for name, bench in tile_sets:
        write_tile_set(output / "tile", name, bench)
        valid = [line for line in bench.lines if (int(line, 16) >> 252) & 1]
        summary.append((f"tile/{name}", len(bench.lines), len(valid)))

    (source_words, target_words), config = top_workload()
    summary += write_top_case(output / "top" / "workload", source_words, target_words, config)

    (source_words, target_words), config = top_stalls(29, TARGETS, [1, 9, 12, 505, 512, 37, 3, 200])
    summary += write_top_case(output / "top" / "stalls", source_words, target_words, config)

    (source_words, target_words), config = top_short()
    summary += write_top_case(output / "top" / "short", source_words, target_words, config)

    (source_words, target_words), config = top_edge()
    summary += write_top_case(output / "top" / "edge", source_words, target_words, config)

    (source_words, target_words), config, alternative = top_ring_update()
    summary += write_top_case(output / "top" / "ring_update", source_words, target_words, config,
                              alternative=alternative)

    (source_words, target_words), config = top_resets()
    summary += write_top_case(output / "top" / "resets", source_words, target_words, config)

    (source_words, target_words), config, written = top_reset_values()
    summary += write_top_case(output / "top" / "reset_values", source_words, target_words, config,
                              alternative=written)

    # The coincident lists under SOFTENING 1.0, under zero softening, and under 1.0 with the sign bit set, which the
    # cluster ignores because the register holds a square: the third case's results equal the first's.
    (source_words, target_words), config = top_coincident()
    summary += write_top_case(output / "top_coincident" / "short", source_words, target_words, config)
    zero = Config(0, config.scale_acc, config.scale_pot)
    summary += write_top_case(output / "top_coincident_zero" / "short", source_words, target_words, zero)
    signed = Config(config.softening | SIGN_BIT, config.scale_acc, config.scale_pot)
    summary += write_top_case(output / "top_softening_sign" / "short", source_words, target_words, signed)
    unsigned_run = run_cluster(source_words, target_words, config, TARGETS)
    signed_run = run_cluster(source_words, target_words, signed, TARGETS)
    assert signed_run.results == unsigned_run.results and signed_run.saturated == unsigned_run.saturated
    assert run_cluster(source_words, target_words, zero, TARGETS).results != unsigned_run.results

    (source_words, target_words), config = top_stalls(31, 4, [1, 9, 12, 505, 512, 24, 5])
    summary += write_top_case(output / "top_v4" / "stalls", source_words, target_words, config, targets=4)

    (source_words, target_words), config = top_stalls(37, 8, [1, 9, 12, 505, 512, 70, 8])
    summary += write_top_case(output / "top_v8" / "stalls", source_words, target_words, config, targets=8)

    if arguments.verbose:
        for row in summary:
            print(*row)
        print("exponent range", exponent_range.low, exponent_range.high)


if __name__ == "__main__":
    main()
