#!/usr/bin/env python3
# ==========================================================================
# test_model.py
# Self-checks of the Spoonsel-BSU reference model
# ==========================================================================

import os
import random
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bsu_model as bsu  # noqa: E402

ROOT       = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES      = os.path.join(ROOT, "tests", "cases")
CASE_NAMES = ["workload", "frame", "edges", "sticky", "overflow", "config", "kill",
              "kill_compare", "framing"]


# ==========================================================================
# Helpers
# ==========================================================================

def flat_config(coefficient=1024, window=2):
    config = bsu.Config()
    for dy in range(-3, 4):
        for dx in range(-3, 4):
            config.halo_model[bsu.halo_address(0, dy, dx)] = bsu.pack_halo(coefficient, window)
    return config


def tile_of(returns):
    """Tile of pairs from {(row, column, slot): (range, amplitude, width, clipped)}."""
    pairs = [[0, 0] for _ in range(bsu.PIXELS_PER_TILE)]
    for (row, column, slot), fields in returns.items():
        pairs[row * bsu.TILE_SIZE + column][slot] = bsu.pack_return(*fields)
    return [tuple(pair) for pair in pairs]


def word_at(result, row, column, slot):
    return bsu.unpack_point(result.points[row * bsu.TILE_SIZE + column])[f"word{slot}"]


def tile_records(pairs, index):
    records = []
    for pixel, (return0, return1) in enumerate(pairs):
        first = int(pixel == 0)
        records.append(bsu.pack_record(return0, return1, first, first & int(index == 0)))
    return records


# ==========================================================================
# Formats
# ==========================================================================

def test_record_layout():
    assert bsu.pack_return(1, 0, 0, 0) == 1 << 25
    assert bsu.pack_return(0, 1, 0, 0) == 1 << 13
    assert bsu.pack_return(0, 0, 1, 0) == 1 << 7
    record = bsu.pack_record(bsu.pack_return(5, 6, 7, 8), bsu.pack_return(9, 10, 11, 12), 1, 1)
    assert record >> 70 == 3
    tile_start, frame_start, return0, return1 = bsu.split_record(record)
    assert (tile_start, frame_start) == (1, 1)
    assert bsu.unpack_return(return0) == (5, 6, 7, 8)
    assert bsu.unpack_return(return1) == (9, 10, 11, 12)
    assert len(f"{record:018x}") == bsu.RECORD_DIGITS


def test_point_layout():
    word = bsu.pack_word(0x3FF, 0x1FFF, 0x3F, 1, 1, 1)
    assert word == 0xFFFFFFFF
    point = bsu.pack_point(21, 3, 0x11, 0x22, 1, 1)
    fields = bsu.unpack_point(point)
    assert fields == {"tile_start": 1, "frame_start": 1, "row": 21, "column": 3,
                      "word1": 0x22, "word0": 0x11}
    assert point >> 64 == (0b11 << 10) | (21 << 5) | 3


# ==========================================================================
# Ingest and candidate list
# ==========================================================================

def test_ingest_saturation_and_estimate():
    config = flat_config()
    config.amp_table = [100 * index for index in range(32)]
    record = bsu.tile_record(config, 0)
    pairs = tile_of({(0, 0, 0): (10, 500, 4, 8),     # at the threshold
                     (0, 1, 0): (10, 500, 4, 9),     # table 900 wins
                     (0, 2, 0): (10, 3000, 4, 9),    # measured wins
                     (0, 3, 0): (10, 500, 4, 100),   # index limited to 31
                     (0, 4, 1): (10, 0, 4, 50)})     # empty with stale fields
    words, bank = bsu.ingest_tile(pairs, record, config)
    assert words[0][0] == bsu.pack_word(10, 500, 4, 0)
    assert words[0][1] == bsu.pack_word(10, 900, 4, 1)
    assert words[0][2] == bsu.pack_word(10, 3000, 4, 1)
    assert words[0][3] == bsu.pack_word(10, 3100, 4, 1)
    assert words[1][4] == 0
    assert bank.ranked() == [(3100, 3, 0), (3000, 2, 0), (900, 1, 0)]


def test_bank_rank_and_drop_rule():
    bank = bsu.CandidateBank(3)
    assert bank.insert(100, 1, 0)
    assert bank.insert(200, 2, 0)
    assert bank.insert(100, 3, 1)
    assert bank.ranked() == [(200, 2, 0), (100, 1, 0), (100, 3, 1)]
    assert not bank.insert(100, 4, 0)
    assert bank.drops == 1
    assert bank.insert(150, 5, 0)
    assert bank.ranked() == [(200, 2, 0), (150, 5, 0), (100, 1, 0)]
    assert bank.drops == 2


def test_bank_holds_best_entries():
    rng = random.Random(7)
    for depth in (64, 96, 128):
        bank = bsu.CandidateBank(depth)
        inserted = []
        for order in range(300):
            amplitude = rng.choice([3000, 3500, 4000, rng.randint(2000, 5000)])
            bank.insert(amplitude, order % 484, order // 484)
            inserted.append((-amplitude, order, (amplitude, order % 484, order // 484)))
        best = [entry for _, _, entry in sorted(inserted)[:depth]]
        assert bank.ranked() == best
        assert bank.drops == 300 - depth


# ==========================================================================
# Halo engine
# ==========================================================================

def halo_scene():
    return tile_of({
        (10, 10, 0): (500, 4000, 8, 20),   # A, 4000
        (12, 10, 0): (800, 3500, 8, 20),   # B, 3500, other range
        (13, 11, 1): (499, 2000, 8, 20),   # C, 2000, in A's walk
        (9, 9, 0):   (500, 1000, 8, 20),   # D, killed by A
        (10, 10, 1): (500, 3000, 5, 0),
        (10, 11, 0): (501, 1200, 5, 0),
        (10, 12, 0): (503, 1200, 5, 0),
        (11, 10, 1): (499, 1050, 5, 0),
        (13, 13, 0): (500, 900, 5, 0),
        (10, 14, 0): (500, 900, 5, 0),
        (12, 12, 1): (500, 0, 5, 0),
    })


def test_halo_rule():
    config = flat_config()
    record = bsu.tile_record(config, 0)
    result = bsu.process_tile(halo_scene(), record, config)

    walked = [(candidate.pixel, candidate.slot) for candidate in result.engine.candidates]
    assert walked == [(10 * 22 + 10, 0), (12 * 22 + 10, 0), (13 * 22 + 11, 1)]
    assert [kill.pixel for kill in result.engine.kills if kill.was_live] == [9 * 22 + 9]

    # A scales by 1000, then C by 500, and B matches nothing near range 500
    assert word_at(result, 10, 10, 0) == bsu.pack_word(500, 3500, 8, 1)
    assert word_at(result, 10, 10, 1) == bsu.pack_word(500, 1500, 5)
    assert word_at(result, 10, 11, 0) == bsu.pack_word(501, 0, 5, 0, 1)
    assert word_at(result, 10, 12, 0) == bsu.pack_word(503, 1200, 5)
    assert word_at(result, 11, 10, 1) == bsu.pack_word(499, 50, 5, 0, 1)
    assert word_at(result, 13, 13, 0) == bsu.pack_word(500, 0, 5, 0, 1)
    assert word_at(result, 10, 14, 0) == bsu.pack_word(500, 400, 5)
    assert word_at(result, 13, 11, 1) == bsu.pack_word(499, 1000, 8, 1)
    assert word_at(result, 9, 9, 0) == bsu.pack_word(500, 0, 8, 1, 1)
    assert word_at(result, 12, 12, 1) == 0
    assert result.engine.removals == 4


def test_walk_clipping():
    sizes = {(0, 0): 16, (0, 10): 28, (1, 1): 25, (2, 20): 30, (21, 21): 16, (10, 10): 49}
    for (row, column), size in sizes.items():
        assert len(bsu.walk_offsets(row, column)) == size
    assert bsu.walk_offsets(0, 0)[0] == (0, 0)
    assert bsu.walk_offsets(10, 10)[-1] == (3, 3)


def test_zone_clamp():
    config = bsu.Config()
    config.zone_map[47] = 5
    config.zone_map[7] = 3
    last = bsu.tile_record(config, 139)
    assert (last.origin_x, last.origin_y) == (247, 171)
    assert bsu.zone_of(config, last, 21, 21) == 5
    assert bsu.zone_of(config, bsu.tile_record(config, 13), 0, 21) == 3


def test_eco_width_window():
    config = flat_config()
    config.write(bsu.REG_WIDTH_WINDOW, 2, eco=True)
    record = bsu.tile_record(config, 0)
    scene = tile_of({(10, 10, 0): (500, 4000, 8, 20),
                     (10, 16, 0): (500, 2000, 11, 20),
                     (10, 11, 0): (500, 1050, 10, 0),
                     (10, 12, 0): (500, 1050, 11, 0),
                     (10, 13, 0): (500, 900, 11, 0)})
    result = bsu.process_tile(scene, record, config, eco=True)
    assert word_at(result, 10, 11, 0) == bsu.pack_word(500, 50, 10, 0, 1)
    assert word_at(result, 10, 12, 0) == bsu.pack_word(500, 50, 11, 0, 0, 1)
    assert word_at(result, 10, 13, 0) == bsu.pack_word(500, 0, 11, 0, 1, 1)
    assert result.engine.removals == 2
    assert result.engine.attenuated == 2

    base = bsu.process_tile(scene, record, config)
    assert word_at(base, 10, 12, 0) == bsu.pack_word(500, 50, 11, 0, 1)

    plain = bsu.Config()
    plain.write(bsu.REG_WIDTH_WINDOW, 2)
    assert plain.width_window == 0


# ==========================================================================
# Stream, registers and merge
# ==========================================================================

def test_framing():
    config_writes = [bsu.ring_write(bsu.REG_HALO_MODEL + address, bsu.pack_halo(0, 0))
                     for address in range(64)] + [bsu.ring_write(bsu.REG_CONTROL, 1)]
    pairs = tile_of({(3, 3, 0): (100, 200, 4, 0)})
    tile0 = tile_records(pairs, 0)
    tile1 = tile_records(pairs, 1)
    broken = list(tile1)
    broken[100] |= 1 << 71

    block = bsu.run_stream(config_writes, tile0[5:9] + tile0 + broken + tile1 + tile0)
    assert block.framing_errors == 1
    assert [tile.record.index for tile in block.tiles] == [0, 0]
    assert block.points[:bsu.PIXELS_PER_TILE] == block.points[bsu.PIXELS_PER_TILE:]
    assert bsu.unpack_point(block.points[0])["frame_start"] == 1


def test_writes_refused_while_running():
    block = bsu.Bsu()
    assert block.write(bsu.REG_AMP_TABLE + 3, 777)
    assert block.write(bsu.REG_CONTROL, 1)
    assert not block.write(bsu.REG_AMP_TABLE + 3, 999)
    assert block.write(bsu.REG_SAT_THRESHOLD, 0x1FF)
    assert block.config.amp_table[3] == 777
    assert block.config.sat_threshold == 0x7F


def test_overlap_ghost_stays_removed():
    config = flat_config()
    scene = {(36, 50): [(300, 4000, 8, 20), None],
             (38, 50): [None, (300, 900, 5, 0)],
             (38, 52): [(300, 1500, 5, 0), None]}
    points = []
    for index in range(bsu.TILES_PER_FRAME):
        origin_x = bsu.TILE_STEP * (index % bsu.TILE_COLUMNS)
        origin_y = bsu.TILE_STEP * (index // bsu.TILE_COLUMNS)
        returns = {}
        for (x, y), pair in scene.items():
            column, row = x - origin_x, y - origin_y
            if 0 <= column < bsu.TILE_SIZE and 0 <= row < bsu.TILE_SIZE:
                for slot, fields in enumerate(pair):
                    if fields:
                        returns[(row, column, slot)] = fields
        record = bsu.tile_record(config, index)
        points += bsu.process_tile(tile_of(returns), record, config).points

    # copies in tile 29 (with the bright return) and tile 30 (without)
    def copy(tile, x, y, slot):
        row = y - bsu.TILE_STEP * (tile // bsu.TILE_COLUMNS)
        column = x - bsu.TILE_STEP * (tile % bsu.TILE_COLUMNS)
        point = points[tile * bsu.PIXELS_PER_TILE + row * bsu.TILE_SIZE + column]
        return bsu.unpack_point(point)[f"word{slot}"]

    assert copy(29, 38, 50, 1) & bsu.REMOVED
    assert copy(30, 38, 50, 1) == bsu.pack_word(300, 900, 5)
    merged = bsu.merge_overlap(points)
    assert merged[(38, 50)][1] == bsu.pack_word(300, 0, 5, 0, 1)
    assert merged[(38, 52)][0] == bsu.pack_word(300, 500, 5)
    assert merged[(36, 50)][0] == bsu.pack_word(300, 4000, 8, 1)
    assert len(merged) == bsu.ARRAY_WIDTH * bsu.ARRAY_HEIGHT


# ==========================================================================
# Generated cases
# ==========================================================================

def test_case_files():
    for name in CASE_NAMES:
        folder = os.path.join(CASES, name)
        assert os.path.isdir(folder), f"missing case {folder}"
        problems = bsu.check_case(folder)
        assert not problems, f"{name}: " + "; ".join(problems)


def test_case_check_catches_bad_word():
    with tempfile.TemporaryDirectory() as scratch:
        folder = os.path.join(scratch, "sticky")
        shutil.copytree(os.path.join(CASES, "sticky"), folder)
        path = os.path.join(folder, "expect.hex")
        with open(path) as handle:
            lines = handle.readlines()
        value = int(lines[200], 16) ^ (1 << 10)
        lines[200] = f"{value:0{bsu.POINT_DIGITS}x}\n"
        with open(path, "w") as handle:
            handle.writelines(lines)
        problems = bsu.check_case(folder)
        assert problems and "word 199" in problems[0]


# ==========================================================================
# Plain runner
# ==========================================================================

if __name__ == "__main__":
    failed = 0
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:  # report every kind of failure, then go on
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
