#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
import time
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sdm_model as sdm  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
NOMINAL = (16, 48, 80, 112)


# SIGNAL SOURCES
class LaneSource:
    def __init__(self, rng):
        self.rng = rng
        self.previous = 0

    def signal(self, levels, sigma):
        rng = self.rng
        spreads = sigma if isinstance(sigma, tuple) else (sigma,) * sdm.LEVELS
        samples = []
        for _ in range(sdm.LANE_SYMBOLS):
            v = rng.randrange(4)
            y = (v - self.previous) % 4
            self.previous = y
            x = math.floor(levels[y] + rng.gauss(0.0, spreads[y]) + 0.5)
            samples.append(min(sdm.SAMPLE_MAX, max(0, x)))
        return samples

    def quiet(self, low, high):
        return [self.rng.randint(low, high) for _ in range(sdm.LANE_SYMBOLS)]

    def held(self, code):
        return [code] * sdm.LANE_SYMBOLS

    def cycled(self, codes):
        return [codes[symbol % len(codes)] for symbol in range(sdm.LANE_SYMBOLS)]

    def impulses(self, levels, sigma, rate):
        return [0 if self.rng.random() < rate else x for x in self.signal(levels, sigma)]


def blend(start, end, fraction):
    return [a + (b - a) * fraction for a, b in zip(start, end)]


def valid_runs(rng, cycles, longest_valid, longest_gap):
    pattern = []
    while len(pattern) < cycles:
        pattern += [1] * rng.randint(1, longest_valid)
        pattern += [0] * rng.randint(1, longest_gap)
    return pattern[:cycles]


def build_traffic(seed, cycles, valid_pattern, lane_plan):
    rng = random.Random(seed)
    sources = [LaneSource(random.Random(seed * 10 + 1 + lane)) for lane in range(sdm.LANES)]
    filler = random.Random(seed * 10 + 9)
    traffic = []
    for cycle in range(cycles):
        valid = valid_pattern(rng, cycle)
        if valid:
            samples = []
            for lane, source in enumerate(sources):
                kind, *arguments = lane_plan(lane, cycle)
                samples += getattr(source, kind)(*arguments)
        else:
            # An idle cycle carries random codes, because the datapath must ignore them.
            samples = [filler.randint(0, sdm.SAMPLE_MAX) for _ in range(sdm.LANES * sdm.LANE_SYMBOLS)]
        traffic.append((valid, samples))
    return traffic


# SEGMENTS
def workload():
    levels = ((18, 47, 81, 110), (14, 49, 78, 113))
    sigma = (4.0, 4.3)
    traffic = build_traffic(11, 1600, lambda rng, c: 1,
                            lambda lane, c: ("signal", levels[lane], sigma[lane]))
    return (1, 1, 1, 1), traffic, "every cycle valid, levels near the initial ones, sigma 4.0 and 4.3 LSB"


def gaps():
    pattern = valid_runs(random.Random(22), 1200, 15, 10)
    levels = ((17, 49, 79, 111), (15, 47, 81, 113))
    traffic = build_traffic(21, 1200, lambda rng, c: pattern[c],
                            lambda lane, c: ("signal", levels[lane], 4.0))
    return (1, 0, 1, 2), traffic, "valid in random runs of 1 to 15 cycles, gaps of 1 to 10 cycles"


def drift():
    cycles = 2400
    start = ((16, 48, 80, 112), (15, 47, 81, 113))
    end = ((20, 52, 83, 116), (18, 46, 82, 110))
    sigma = ((3.0, 5.5), (5.0, 3.0))

    def plan(lane, cycle):
        fraction = cycle / (cycles - 1)
        spread = sigma[lane][0] + (sigma[lane][1] - sigma[lane][0]) * fraction
        return "signal", blend(start[lane], end[lane], fraction), spread

    traffic = build_traffic(31, cycles, lambda rng, c: int(rng.random() < 0.9), plan)
    return (1, 1, 1, 3), traffic, ("valid 90%, lane 0 levels rise by 4 LSB and sigma 3.0 to 5.5, "
                                   "lane 1 outer levels close in by 3 LSB and sigma 5.0 to 3.0")


LOSS_START = 600
LOSS_END = 1350


def saturation():
    extremes = (3, 43, 85, 125)

    def plan(lane, cycle):
        if cycle < LOSS_START:
            return "signal", extremes, 15.0
        if cycle < LOSS_END:
            return "quiet", 60, 68
        return "signal", NOMINAL, 4.0

    traffic = build_traffic(41, 1800, lambda rng, c: 1, plan)
    return (1, 0, 0, 3), traffic, (f"levels 3 43 85 125 with sigma 15 LSB, clipped at 0 and 127, then loss of "
                                   f"signal (codes 60 to 68) in cycles {LOSS_START} to {LOSS_END - 1}, "
                                   f"then levels 16 48 80 112 with sigma 4 LSB")


def short():
    traffic = build_traffic(51, 400, lambda rng, c: 1, lambda lane, c: ("signal", NOMINAL, 4.0))
    return (1, 1, 1, 1), traffic, "every cycle valid, nominal levels, sigma 4 LSB"


# One level per lane is nearly noise-free, so its error falls to the floor of A and its row saturates early,
# while a noisy level keeps large bins below 63. The large shifts keep such metric steps visible in the LLRs.
def unequal():
    sigma = ((3.0, 10.0, 3.0, 0.6), (0.6, 3.0, 10.0, 3.0))
    traffic = build_traffic(61, 800, lambda rng, c: 1, lambda lane, c: ("signal", NOMINAL, sigma[lane]))
    return (1, 3, 1, 2), traffic, ("every cycle valid, nominal levels, sigma per level 3.0 10 3.0 0.6 LSB on lane 0 "
                                   "and 0.6 3.0 10 3.0 LSB on lane 1")


# With every cycle valid, a window starts every 552 cycles: 41 groups, then the changeover delay.
WINDOW_PERIOD = sdm.WINDOW_GROUPS - 1 + sdm.CHANGEOVER_DELAY

# Each noise-free level sits where the tie between two tracked levels goes to the lower one, so the levels
# climb as far as a window can move them, and after three windows the lowest is at 64.
CLIMB = ((32, 64, 96, 127), (48, 80, 111, 127), (64, 95, 119, 127))
CLIMB_TAIL = 34


def climb():
    def plan(lane, cycle):
        step = cycle // WINDOW_PERIOD
        if step < len(CLIMB):
            return "signal", CLIMB[step], 0.0
        return "signal", NOMINAL, 4.0

    # The segment stops before the fourth window closes, so the third window's levels are the last computed.
    traffic = build_traffic(71, len(CLIMB) * WINDOW_PERIOD + CLIMB_TAIL, lambda rng, c: 1, plan)
    levels = ", then ".join(" ".join(map(str, step)) for step in CLIMB)
    return (1, 1, 1, 2), traffic, (f"every cycle valid, noise-free levels {levels} for one window each, "
                                   f"then levels 16 48 80 112 with sigma 4 LSB for {CLIMB_TAIL} cycles")


HOLD_CODE = 32
IMPULSE_LEVELS = (32, 64, 96, 127)
IMPULSE_RATE = 0.1


# The bench plays this segment after a tile reset that follows climb. The first window puts all 1,024
# symbols on level 0, so the tracker keeps the reset values of the other three. From level 0 at 32, an
# impulse to code 0 lies 32 codes away, and the random codes at the end read every bin of the new table.
def hold():
    def plan(lane, cycle):
        if cycle < WINDOW_PERIOD:
            return "held", HOLD_CODE
        if cycle < 2 * WINDOW_PERIOD:
            return "impulses", IMPULSE_LEVELS, 0.0, IMPULSE_RATE
        return "quiet", 0, sdm.SAMPLE_MAX

    traffic = build_traffic(81, 2 * WINDOW_PERIOD + 146, lambda rng, c: 1, plan)
    return (1, 0, 1, 1), traffic, (f"every cycle valid, both lanes held at code {HOLD_CODE} for one window, "
                                   f"then noise-free levels {' '.join(map(str, IMPULSE_LEVELS))} with "
                                   f"{IMPULSE_RATE:.0%} of the samples clipped to 0 by impulses for one window, "
                                   f"then random codes")


# One window of nominal levels, then sample pairs aimed at one table entry of each version: level 3, bin 6 of
# the reset row while the tracker waits for its changeover, and level 2, bin 12 of the row that the window wrote
# after it. The noisy level 2 keeps that entry below 63, and the quiet level 3 brings its bin 4 close to it, so
# that both LLRs of a pair stay inside the range of lane 0's shift of 2.
TABLE_SIGMA = (2.0, 2.0, 5.5, 2.0)
TABLE_SHIFTS = (2, 3)
RESET_ENTRY = (3, 6)
WRITTEN_ENTRY = (2, 12)
TABLE_PROBE_GROUPS = 32


def signed_llr(nibble):
    return nibble - 16 if nibble & 8 else nibble


# Pairs (previous, current) whose LLR byte moves when the entry moves by one, listed by the direction of that
# move. The current sample falls in the entry's bin with the entry's level among its candidates, and every LLR
# that moves is unsaturated in the model's own byte.
def entry_pairs(version, entry, shift):
    level, entry_bin = entry
    codes = range(sdm.SAMPLE_MAX + 1)
    currents = [x for x in codes
                if level in version.slices[x].candidates
                and min(abs(x - version.levels[level]) >> 1, sdm.BINS - 1) == entry_bin]
    pairs = {}
    for step in (-1, 1):
        value = version.table[level][entry_bin] + step
        if not 0 <= value <= sdm.METRIC_MAX:
            continue
        rows = [list(row) for row in version.table]
        rows[level][entry_bin] = value
        slices = [sdm.slice_sample(x, version.levels, rows, version.k) for x in codes]
        found = []
        for current in currents:
            for previous in codes:
                expected = version.llr(previous, current, shift)
                changed = sdm.llr_byte(slices[previous], slices[current], shift)
                moved = [n for n in (4, 0) if (expected ^ changed) >> n & 0xF]
                if moved and all(abs(signed_llr(expected >> n & 0xF)) < sdm.LLR_MAX for n in moved):
                    found.append((previous, current))
        if not found:
            raise SystemExit(f"table: no pair reads level {level}, bin {entry_bin} with a step of {step:+d} "
                             f"at shift {shift}, levels {version.levels}, errors {version.errors}")
        pairs[step] = found
    return pairs


# The aimed samples sit on odd lane symbols in even groups and on even ones in odd groups, each behind its own
# previous sample, so that every own symbol of a tile takes them in turn. Own symbol 0 of quarter 0 is the
# exception, because its previous sample ends the group before. Symbols left over take random codes.
def aimed_lane(rng, group, pairs_of_tile):
    lane = [rng.randint(0, sdm.SAMPLE_MAX) for _ in range(sdm.LANE_SYMBOLS)]
    parity = 1 - group % 2
    for slot, symbol in enumerate(range(2 - parity, sdm.LANE_SYMBOLS, 2)):
        pairs = pairs_of_tile[symbol // sdm.TILE_SYMBOLS]
        steps = sorted(pairs)
        lane[symbol - 1], lane[symbol] = rng.choice(pairs[steps[slot % len(steps)]])
    return lane


def table():
    config = (1, TABLE_SHIFTS[0], 1, TABLE_SHIFTS[1])
    traffic = build_traffic(91, sdm.WINDOW_GROUPS, lambda rng, c: 1,
                            lambda lane, c: ("signal", NOMINAL, TABLE_SIGMA))

    # versions in use before and after the changeover
    cluster = sdm.Cluster(track_en=(1, 1), llr_shift=TABLE_SHIFTS)
    for valid, samples in traffic:
        cluster.step(valid, samples)
    phases = (
        (sdm.CHANGEOVER_DELAY - 1, RESET_ENTRY, [tile.version for tile in cluster.tiles]),
        (TABLE_PROBE_GROUPS, WRITTEN_ENTRY, [tile.pending[1] for tile in cluster.tiles]),
    )

    rng = random.Random(92)
    for groups, entry, versions in phases:
        pairs = [[entry_pairs(versions[sdm.QUARTERS * lane + q], entry, TABLE_SHIFTS[lane])
                  for q in range(sdm.QUARTERS)] for lane in range(sdm.LANES)]
        for _ in range(groups):
            group = len(traffic)
            traffic.append((1, aimed_lane(rng, group, pairs[0]) + aimed_lane(rng, group, pairs[1])))

    sigma = " ".join(f"{s:g}" for s in TABLE_SIGMA)
    return config, traffic, (f"every cycle valid, one window of levels 16 48 80 112 with sigma {sigma} LSB, "
                             f"then pairs that read level {RESET_ENTRY[0]}, bin {RESET_ENTRY[1]} of the reset row "
                             f"until the changeover and level {WRITTEN_ENTRY[0]}, bin {WRITTEN_ENTRY[1]} of the "
                             f"rewritten row for {TABLE_PROBE_GROUPS} groups after it, each with an unsaturated "
                             f"LLR that a step of 1 in that entry moves")


# Each division of the update takes 20 cycles and a level's update 97 cycles, or 57 without enough symbols, so
# the next update starts at a fixed phase modulo 20 from the first update's last row. At full rate that is a
# whole number of divisions. The idle cycles at the start of the second window move it to 18 cycles past, the
# cycle in which a division begun with that row, and repeated, would take its last step.
PHASE_IDLE = 18
PHASE_PROBE_GROUPS = 32


def update_phase():
    second_start = WINDOW_PERIOD
    second_end = second_start + PHASE_IDLE + sdm.WINDOW_GROUPS - 1
    cycles = second_end + sdm.CHANGEOVER_DELAY + PHASE_PROBE_GROUPS
    traffic = build_traffic(101, cycles, lambda rng, c: int(not second_start <= c < second_start + PHASE_IDLE),
                            lambda lane, c: ("signal", NOMINAL, 4.0))
    return (1, 1, 1, 2), traffic, (f"every cycle valid but cycles {second_start} to {second_start + PHASE_IDLE - 1}, "
                                   f"at the start of the second window, nominal levels, sigma 4 LSB, "
                                   f"{PHASE_PROBE_GROUPS} groups after the second changeover")


# Every window of this segment gives each level of each tile its reset value back, so every version equals the
# reset version and the bench can replay the segment after each changeover with the same LLRs. The counted symbols
# of one level in one tile take their offsets from the level in blocks whose mean is 0 and whose mean distance is
# exactly 4 codes: +a, -a, +b, -b with a + b = 8, or +c, -c and c / 2 - 2 zeros, the signs drawn. A window's mean
# then rounds to the level and 4 e / n floors to 16 at any count above 80. The wide blocks put samples 10 to 14
# codes from their level, where the LLRs are not saturated. The symbols that the 41st group leaves uncounted take
# random codes, and symbol 99 takes 0, so that a replay pairs with 0 as after a reset.
STEADY_SHIFTS = (3, 2)
STEADY_REPLAYS = 9


def steady_offsets(rng):
    if rng.random() < 0.5:
        a = rng.randint(4, 7)
        first = rng.choice((-1, 1)) * a
        second = rng.choice((-1, 1)) * (8 - a)
        return [first, -first, second, -second]
    held = rng.randint(3, 5)
    wide = rng.choice((-1, 1)) * 2 * (held + 2)
    return [wide, -wide] + [0] * held


def steady():
    rng = random.Random(101)
    previous = [0] * sdm.LANES
    offsets = {}
    traffic = []
    for group in range(sdm.WINDOW_GROUPS):
        samples = []
        for lane in range(sdm.LANES):
            for symbol in range(sdm.LANE_SYMBOLS):
                v = rng.randrange(sdm.LEVELS)
                y = (v - previous[lane]) % sdm.LEVELS
                previous[lane] = y
                own = symbol % sdm.TILE_SYMBOLS
                if group == sdm.WINDOW_GROUPS - 1 and own >= sdm.LAST_GROUP_SYMBOLS:
                    samples.append(0 if symbol == sdm.LANE_SYMBOLS - 1 else rng.randint(0, sdm.SAMPLE_MAX))
                    continue
                key = (lane, symbol // sdm.TILE_SYMBOLS, y)
                if not offsets.get(key):
                    offsets[key] = steady_offsets(rng)
                samples.append(NOMINAL[y] + offsets[key].pop(0))
        traffic.append((1, samples))
    config = (1, STEADY_SHIFTS[0], 1, STEADY_SHIFTS[1])
    return config, traffic, ("every cycle valid for one window, nominal levels with offsets of up to 14 codes in "
                             "blocks that give every level its reset mean and A = 16, so that every version equals "
                             f"the reset version, replayed every {WINDOW_PERIOD} cycles")


# A division ends with its busy flag falling, while the step count of the divider, five bits wide, would run on and
# reach its last step every 32 cycles. The first update ends its last division 18 cycles before it returns to idle,
# so at full rate the second update enters 182 cycles after that step. Ten idle cycles at the start of the second
# window move the entry to 192 cycles, six whole turns of the step count.
WRAP_IDLE = 10
WRAP_PROBE_GROUPS = 32


def divider_wrap():
    second_start = WINDOW_PERIOD
    second_end = second_start + WRAP_IDLE + sdm.WINDOW_GROUPS - 1
    cycles = second_end + sdm.CHANGEOVER_DELAY + WRAP_PROBE_GROUPS
    traffic = build_traffic(111, cycles, lambda rng, c: int(not second_start <= c < second_start + WRAP_IDLE),
                            lambda lane, c: ("signal", NOMINAL, 4.0))
    return (1, 2, 1, 1), traffic, (f"every cycle valid but cycles {second_start} to {second_start + WRAP_IDLE - 1}, "
                                   f"at the start of the second window, nominal levels, sigma 4 LSB, "
                                   f"{WRAP_PROBE_GROUPS} groups after the second changeover")


# Every symbol of both lanes is an exact code, the four codes of its window in turn, so each window moves every
# level of every tile to its code and the status words are known in advance. The second window starts after the
# first changeover, and the segment ends with its last group, so the second changeover comes after the segment.
EXACT_CODES = ((20, 50, 84, 110), (18, 46, 78, 108))
EXACT_SECOND_START = 600


def exact_codes():
    starts = (0, EXACT_SECOND_START)
    cycles = EXACT_SECOND_START + sdm.WINDOW_GROUPS

    def valid(rng, cycle):
        return int(any(start <= cycle < start + sdm.WINDOW_GROUPS for start in starts))

    def plan(lane, cycle):
        return "cycled", EXACT_CODES[int(cycle >= EXACT_SECOND_START)]

    traffic = build_traffic(121, cycles, valid, plan)
    codes = ", then ".join(" ".join(map(str, window)) for window in EXACT_CODES)
    return (1, 1, 1, 1), traffic, (f"one window at full rate from cycle 0 and one from cycle {EXACT_SECOND_START}, "
                                   f"every symbol an exact code taken in turn from {codes}")


SEGMENTS = {
    "workload": workload,
    "gaps": gaps,
    "drift": drift,
    "saturation": saturation,
    "short": short,
    "unequal": unequal,
    "climb": climb,
    "hold": hold,
    "table": table,
    "update_phase": update_phase,
    "steady": steady,
    "divider_wrap": divider_wrap,
    "exact_codes": exact_codes,
}


# FILE LINES
def smp_line(valid, samples):
    return f"{valid:x}{sdm.pack_samples(samples):0350x}"


def dec_line(result):
    return f"{sdm.decision_word(result):0100x}"


def llr_line(result):
    return f"{int(result.valid):x}{sdm.llr_word(result):0400x}"


def sts_line(status):
    version, word, _ = status
    return f"{version:x}{word:08x}"


# RUN ONE SEGMENT
def render(name):
    config, traffic, description = SEGMENTS[name]()
    cluster = sdm.Cluster(track_en=(config[0], config[2]), llr_shift=(config[1], config[3]))
    results = [cluster.step(valid, samples) for valid, samples in traffic]
    cluster.settle()

    changes = [len(tile.log) for tile in cluster.tiles]
    valid_groups = sum(valid for valid, _ in traffic)
    meta = [
        f"cycles {len(traffic)}",
        f"valid_groups {valid_groups}",
        "changeovers " + " ".join(str(n) for n in changes),
        "generated by model/gen_vectors.py, do not edit",
        f"segment {name}: {description}",
    ]
    for change in cluster.changeovers():
        meta.append(f"tile {change.tile} window_end {change.window_end} effective {change.effective} "
                    f"version {change.version} counts {' '.join(map(str, change.counts))} "
                    f"levels {' '.join(map(str, change.levels))} errors {' '.join(map(str, change.mean_errors))}")

    files = {
        "cfg.txt": [" ".join(str(v) for v in config)],
        "smp.hex": [smp_line(valid, samples) for valid, samples in traffic],
        "dec.hex": [dec_line(result) for result in results],
        "llr.hex": [llr_line(result) for result in results],
        "sts.hex": [sts_line(status) for status in cluster.status()],
        "meta.txt": meta,
    }
    return files, cluster, results


def check(name, cluster):
    changes = [len(tile.log) for tile in cluster.tiles]
    if name == "workload" and min(changes) < 2:
        raise SystemExit(f"workload: a tile has fewer than two changeovers ({changes})")
    if name == "saturation":
        inside = [c for c in cluster.changeovers()
                  if LOSS_START <= c.window_end - sdm.WINDOW_GROUPS + 1 and c.window_end < LOSS_END]
        if not inside:
            raise SystemExit("saturation: no window lies inside the loss of signal")
        for change in inside:
            if change.counts[0] >= sdm.MIN_COUNT or change.counts[3] >= sdm.MIN_COUNT:
                raise SystemExit(f"saturation: outer levels counted {change.counts} in the loss of signal")
        if any(changes[sdm.QUARTERS:]):
            raise SystemExit("saturation: lane 1 tracked with track_en 0")
    if name == "unequal":
        for tile in cluster.tiles:
            if not tile.log or sdm.ERROR_MIN not in tile.log[0].mean_errors:
                raise SystemExit(f"unequal: tile {tile.index} has no level at the error floor after its first window")
            if tile.log[0].effective > cluster.cycle - 200:
                raise SystemExit(f"unequal: tile {tile.index} uses its first rewrite for fewer than 200 cycles")
    if name == "climb":
        for tile in cluster.tiles:
            if len(tile.log) != len(CLIMB) or tile.log[-1].levels != CLIMB[-1]:
                raise SystemExit(f"climb: tile {tile.index} does not end on levels {CLIMB[-1]}")
    if name == "hold":
        whole = sdm.WINDOW_GROUPS * sdm.TILE_SYMBOLS - 1
        for tile in cluster.tiles:
            first = tile.log[0]
            if first.counts != (whole, 0, 0, 0) or first.levels != (HOLD_CODE,) + sdm.INITIAL_LEVELS[1:]:
                raise SystemExit(f"hold: the first window of tile {tile.index} is {first.counts} {first.levels}")
    if name == "table":
        for tile in cluster.tiles:
            if [change.effective for change in tile.log] != [WINDOW_PERIOD]:
                raise SystemExit(f"table: tile {tile.index} does not change over once, at cycle {WINDOW_PERIOD}")
        if cluster.cycle != WINDOW_PERIOD + TABLE_PROBE_GROUPS:
            raise SystemExit(f"table: {cluster.cycle} cycles, the rewritten row is read for fewer than "
                             f"{TABLE_PROBE_GROUPS} groups")
    if name == "steady":
        # the bench's replays, each starting on the cycle of the changeover before it
        _, traffic, _ = steady()
        replay = sdm.Cluster(track_en=(1, 1), llr_shift=STEADY_SHIFTS)
        first = None
        for play in range(STEADY_REPLAYS):
            results = [replay.step(valid, samples) for valid, samples in traffic]
            for _ in range(WINDOW_PERIOD - len(traffic)):
                replay.step(0, None)
            outputs = [(r.valid, r.decisions, r.llrs) for r in results]
            if first is None:
                first = outputs
            elif outputs != first:
                raise SystemExit(f"steady: replay {play} gives other decisions or LLRs than the first")
        for tile in replay.tiles:
            effective = [change.effective for change in tile.log]
            if effective != [WINDOW_PERIOD * (play + 1) for play in range(STEADY_REPLAYS)]:
                raise SystemExit(f"steady: tile {tile.index} changes over at cycles {effective}")
            for change in tile.log:
                if change.levels != sdm.INITIAL_LEVELS or change.mean_errors != (sdm.INITIAL_ERROR,) * sdm.LEVELS:
                    raise SystemExit(f"steady: tile {tile.index} version {change.version} has levels "
                                     f"{change.levels} and errors {change.mean_errors}")
    if name == "update_phase":
        second_end = WINDOW_PERIOD + PHASE_IDLE + sdm.WINDOW_GROUPS - 1
        for tile in cluster.tiles:
            ends = [change.window_end for change in tile.log]
            if ends != [sdm.WINDOW_GROUPS - 1, second_end]:
                raise SystemExit(f"update_phase: tile {tile.index} closes windows at {ends}")
            if min(tile.log[1].counts) < sdm.MIN_COUNT:
                raise SystemExit(f"update_phase: tile {tile.index} counts {tile.log[1].counts} in its second window")

    if name == "exact_codes":
        second_end = EXACT_SECOND_START + sdm.WINDOW_GROUPS - 1
        expected = [(sdm.WINDOW_GROUPS - 1 + sdm.CHANGEOVER_DELAY, 1, EXACT_CODES[0]),
                    (second_end + sdm.CHANGEOVER_DELAY, 2, EXACT_CODES[1])]
        for tile in cluster.tiles:
            seen = [(change.effective, change.version, change.levels) for change in tile.log]
            if seen != expected:
                raise SystemExit(f"exact_codes: tile {tile.index} changes over as {seen}")

    # Every level of the first window must have enough symbols, which makes the first update 388 cycles long.
    if name == "divider_wrap":
        second_end = WINDOW_PERIOD + WRAP_IDLE + sdm.WINDOW_GROUPS - 1
        for tile in cluster.tiles:
            ends = [change.window_end for change in tile.log]
            if ends != [sdm.WINDOW_GROUPS - 1, second_end]:
                raise SystemExit(f"divider_wrap: tile {tile.index} closes windows at {ends}")
            for change in tile.log:
                if min(change.counts) < sdm.MIN_COUNT:
                    raise SystemExit(f"divider_wrap: tile {tile.index} counts {change.counts} in a window")


def histogram(results):
    counts = Counter()
    for result in results:
        if result.valid:
            for byte in result.llrs:
                for nibble in (byte >> 4, byte & 0xF):
                    counts[nibble - 16 if nibble & 8 else nibble] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASES)
    parser.add_argument("segments", nargs="*", default=list(SEGMENTS))
    arguments = parser.parse_args()

    start = time.time()
    total = 0
    for name in arguments.segments:
        files, cluster, results = render(name)
        check(name, cluster)
        directory = os.path.join(arguments.out, name)
        os.makedirs(directory, exist_ok=True)
        for filename, lines in files.items():
            path = os.path.join(directory, filename)
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            total += os.path.getsize(path)

        counts = histogram(results)
        spread = " ".join(f"{v:+d}:{counts[v]}" for v in range(-sdm.LLR_MAX, sdm.LLR_MAX + 1))
        print(f"{name:<11} cycles {len(results):5d}  changeovers {' '.join(str(len(t.log)) for t in cluster.tiles)}")
        print(f"{'':<11} llr {spread}")
    print(f"wrote {total / 1e6:.2f} MB in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
