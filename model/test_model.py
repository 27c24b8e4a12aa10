import os

import pytest

import gen_vectors
import sdm_model as sdm

DEFAULT_ROW = (0, 0, 1, 3, 5, 8, 12, 16, 21, 27, 33, 40, 47, 55, 63, 63)
ROW_A24 = (0, 0, 0, 1, 2, 3, 5, 7, 9, 12, 14, 17, 21, 24, 28, 32)


def run_window(tile, symbols, first_cycle=0, stride=1):
    # 41 groups from 1,025 symbols, the last of which the window must leave out
    assert len(symbols) == sdm.WINDOW_GROUPS * sdm.TILE_SYMBOLS
    cycle = first_cycle
    for g in range(sdm.WINDOW_GROUPS):
        own = symbols[sdm.TILE_SYMBOLS * g:sdm.TILE_SYMBOLS * (g + 1)]
        tile.step(cycle, True, [0] + own, 1, 1)
        for _ in range(stride - 1):
            cycle += 1
            tile.step(cycle, False, None, 1, 1)
        cycle += 1
    return cycle - stride


# RESET TABLE
def test_default_row():
    assert sdm.table_row(16) == DEFAULT_ROW
    assert sdm.table_row(24) == ROW_A24
    tile = sdm.Tile(0)
    assert tile.version.table == (DEFAULT_ROW,) * 4
    assert tile.status() == (0, 0x70503010, 1)


# WINDOW
def test_window_is_1024_symbols():
    tile = sdm.Tile(0)
    last = run_window(tile, [40] * 1024 + [127])
    change, = tile.log
    assert last == 40
    assert change.counts == (0, 1024, 0, 0)
    assert change.sums == (0, 40 * 1024, 0, 0)
    assert change.errors == (0, 8 * 1024, 0, 0)
    assert change.levels == (16, 40, 80, 112)
    assert change.mean_errors == (16, 32, 16, 16)


def test_window_needs_41_groups():
    tile = sdm.Tile(0)
    for cycle in range(40):
        tile.step(cycle, True, [0] + [40] * 25, 1, 1)
    assert tile.log == [] and tile.pending is None


def test_window_dropped_without_tracking():
    tile = sdm.Tile(0)
    for cycle in range(30):
        tile.step(cycle, True, [0] + [40] * 25, 1, 1)
    tile.step(30, True, [0] + [40] * 25, 0, 1)
    for cycle in range(31, 71):
        tile.step(cycle, True, [0] + [40] * 25, 1, 1)
    assert tile.log == []
    tile.step(71, True, [0] + [40] * 25, 1, 1)
    assert tile.log[0].window_end == 71


# CHANGEOVER
@pytest.mark.parametrize("stride", [1, 3])
def test_changeover_cycle(stride):
    tile = sdm.Tile(0)
    w = run_window(tile, [40] * 1025, stride=stride)
    assert w == 40 * stride
    for cycle in range(w + 1, w + 511):
        tile.step(cycle, False, None, 1, 1)

    # 30 is nearer 16 than 48, but nearer the new level 40
    probe = [0] + [30] * 25
    decisions, _ = tile.step(w + 511, True, probe, 1, 1)
    assert decisions == [0] * 25
    assert tile.status()[0] == 0 and not tile.window_open
    decisions, _ = tile.step(w + 512, True, probe, 1, 1)
    assert decisions == [1] * 25
    assert tile.status() == (1, 0x70502810, 0)
    assert tile.window_open and tile.window_groups == 1


# PAIR COMBINER
def test_hand_worked_llr():
    # predecessor 20: candidates 0 and 1, bins 2 and 14, metrics 1 and 63
    # symbol 60: candidates 1 and 2, bins 6 and 10, metrics 12 and 33
    # costs v0 127 (no pair), v1 13, v2 min(34, 75) = 34, v3 96
    # D1 = 34 - 13 = 21 and D0 = 13 - 96 = -83
    tile = sdm.Tile(0)
    samples = [20, 60] + [48] * 24
    expected = {0: 0x79, 1: 0x79, 2: 0x59, 3: 0x29}
    for shift, byte in expected.items():
        decisions, llrs = tile.step(0, True, samples, 0, shift)
        assert decisions[0] == 1
        assert llrs[0] == byte
    assert sdm.scale_llr(-5, 1) == -3
    assert sdm.scale_llr(-83, 2) == -7
    assert sdm.scale_llr(21, 2) == 5


def test_candidates():
    levels = (16, 48, 80, 112)
    assert [sdm.candidate_base(x, levels, 2) for x in (0, 47, 48, 79, 80, 127)] == [0, 0, 1, 1, 2, 2]
    assert [sdm.candidate_base(x, levels, 3) for x in (63, 64)] == [0, 1]


# LEVEL KEEPING
@pytest.mark.parametrize("count", [15, 16])
def test_level_kept_below_16(count):
    tile = sdm.Tile(0)
    symbols = [118] * count + [22] * 16 + [50] * (1024 - count - 16) + [118]
    run_window(tile, symbols)
    tile.settle()
    version = tile.version
    assert version.levels[0] == 22 and version.errors[0] == 24
    assert version.levels[1] == 50 and version.errors[1] == 8
    assert version.levels[2] == 80 and version.errors[2] == 16
    if count < 16:
        assert version.levels[3] == 112 and version.table[3] == DEFAULT_ROW
    else:
        assert version.levels[3] == 118 and version.table[3] == ROW_A24


# CLUSTER PORTS
def test_ports_and_previous_symbol():
    cluster = sdm.Cluster(llr_shift=(2, 2))
    first = [48] * 200
    first[99] = 20
    idle = [127] * 200
    second = [48] * 200
    second[0] = 60
    results = cluster.run([(1, first), (0, idle), (1, second)])
    decisions, llr_valid, llrs = sdm.port_view(results)
    assert llr_valid == [0] * 7 + [1, 0, 1]
    assert decisions[5 + 2] & 3 == 1
    assert llrs[7 + 2] & 0xFF == 0x59
    assert decisions[5 + 1] == 0 and llrs[7 + 1] == 0


# COMMITTED VECTORS
def test_short_segment_is_current():
    files, _, _ = gen_vectors.render("short")
    directory = os.path.join(gen_vectors.CASES, "short")
    for name, lines in files.items():
        with open(os.path.join(directory, name)) as handle:
            assert handle.read() == "\n".join(lines) + "\n", name
