# Reference model checks

import random
import sys
from pathlib import Path

sys.dont_write_bytecode = True
REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "model"))

import hiz_model as hiz
from hiz_model import (ALWAYS, EQUAL, GEQUAL, GREATER, LEQUAL, LESS, NEVER, NOTEQUAL, Z_FAR,
                       BinWord, CellCoverage, DispatchWord, Record)
from primitives import (EMPTY_EDGES, FULL_EDGES, WHOLE_BIN, box, cell_box, plane, state,
                        triangle, triangle_edge)

CASE_DIR = REPO / "tests" / "cases"


def random_record(rng):
    values = {}
    for name, _, width, signed in hiz.RECORD_LAYOUT:
        low, high = hiz.field_range(width, signed)
        values[name] = rng.choice((low, high, 0, rng.randint(low, high)))
    return Record(**values)


def words_of(bins):
    # Build binner words from (records, tag) pairs, an empty list giving an empty bin
    words = []
    for records, tag in bins:
        if not records:
            words.append(hiz.encode_bin_word(BinWord(bin_last=1, bin_empty=1, bin_tag=tag)))
        for i, record in enumerate(records):
            last = int(i == len(records) - 1)
            words.append(hiz.encode_bin_word(BinWord(record, bin_last=last, bin_tag=tag)))
    return words


def decoded(result):
    return [hiz.decode_dispatch(w) for w in result.dispatch]


# Encoders

def test_record_round_trip():
    rng = random.Random(1)
    for _ in range(500):
        record = random_record(rng)
        word = hiz.encode_record(record)
        assert word >> hiz.RECORD_BITS == 0
        assert hiz.decode_record(word) == record


def test_record_bit_positions():
    assert hiz.encode_record(Record(e0_c=-1)) == ((1 << 28) - 1) << 32
    assert hiz.encode_record(Record(e1_a=-2)) == 0xFFFE << 60
    assert hiz.encode_record(Record(z_a=1)) == 1 << 180
    assert hiz.encode_record(Record(z_c=-(1 << 29))) == 1 << 245
    assert hiz.encode_record(Record(x_min=31, y_max=15)) == (31 << 246) | (15 << 260)
    assert hiz.encode_record(Record(depth_func=NOTEQUAL)) == 5 << 264
    assert hiz.encode_record(Record(depth_test=1, depth_write=1, may_discard=1)) == 7 << 267
    assert hiz.encode_record(Record(reserved=(1 << 34) - 1)) == ((1 << 34) - 1) << 270


def test_field_overflow_rejected():
    for bad in (Record(e0_a=1 << 15), Record(e2_c=-(1 << 27) - 1), Record(z_b=1 << 17), Record(x_max=32),
                Record(depth_func=8)):
        try:
            hiz.encode_record(bad)
        except ValueError:
            continue
        raise AssertionError(f"{bad} was encoded")


def test_bin_word_round_trip():
    rng = random.Random(2)
    for _ in range(200):
        bin_word = BinWord(random_record(rng), rng.getrandbits(1), rng.getrandbits(1), rng.getrandbits(14))
        word = hiz.encode_bin_word(bin_word)
        assert word >> hiz.WORD_BITS == 0
        assert hiz.decode_bin_word(word) == bin_word
    word = hiz.encode_bin_word(BinWord(bin_last=1, bin_empty=1, bin_tag=0x2AAA))
    assert word == (0x2AAA << 306) | (1 << 305) | (1 << 304)


def test_dispatch_round_trip():
    # 5 | 0x80000001 << 8 | 0x3FFF << 40 | 1 << 54 = 0x007FFF8000000105
    word = hiz.encode_dispatch(DispatchWord(index=5, mask=0x80000001, bin_tag=0x3FFF, last=1))
    assert word == 0x007FFF8000000105
    assert hiz.decode_dispatch(word) == DispatchWord(index=5, mask=0x80000001, bin_tag=0x3FFF, last=1)
    empty = hiz.encode_dispatch(DispatchWord(bin_tag=0x123, last=1, no_survivor=1))
    assert empty == (0x123 << 40) | (1 << 54) | (1 << 55)


# Sample positions

def test_sample_positions():
    assert hiz.sample_position(0, 0, 0) == (6, 2)
    assert hiz.sample_position(0, 0, 1) == (14, 6)
    assert hiz.sample_position(0, 0, 6) == (16 + 2, 10)
    # Sample 63 is j = 3 of pixel 15 (px = py = 3): 48 + 10, 48 + 14
    assert hiz.sample_position(0, 0, 63) == (58, 62)
    assert hiz.sample_position(31, 15, 63) == (1984 + 58, 960 + 62)


# Hand-worked cells

def test_cell_half_plane():
    # Edge x >= 100 in cell (1, 0): x = 64 + 16 px + sx
    #   px 0: 70 78 66 74, px 1: 86 94 82 90, none covered
    #   px 2: 102 110 98 106, three covered; px 3: 118 126 114 122, four covered
    #   7 a pixel row, 4 rows: 28 samples; z = 1000 x gives 102000 to 126000
    record = plane(0, cell_box(1, 0), state(LESS), z_a=1000,
                   edges=((1, 0, -100),) + FULL_EDGES[1:])
    assert hiz.evaluate_cell(record, 1, 0) == CellCoverage(28, 102000, 126000, False)


def test_cell_clamp_low():
    # z = x - 10 in cell (0, 0): x = 2 and 6 give -8 and -4, clamped to 0; x = 62 gives 52
    record = plane(-10, cell_box(0, 0), state(LESS), z_a=1)
    assert hiz.evaluate_cell(record, 0, 0) == CellCoverage(64, 0, 52, True)


def test_cell_clamp_high():
    # z = 0xFFFFF0 + y: y = 2 gives 0xFFFFF2, y = 62 gives 0x100002E, clamped to 0xFFFFFF
    record = plane(0xFFFFF0, cell_box(0, 0), state(LESS), z_b=1)
    assert hiz.evaluate_cell(record, 0, 0) == CellCoverage(64, 0xFFFFF2, Z_FAR, True)


def test_cell_edge_on_zero():
    # E = 0 at every sample counts as covered
    record = plane(7, cell_box(0, 0), state(LESS), edges=((0, 0, 0),) * 3)
    assert hiz.evaluate_cell(record, 0, 0) == CellCoverage(64, 7, 7, True)
    record = plane(7, cell_box(0, 0), state(LESS), edges=EMPTY_EDGES)
    assert hiz.evaluate_cell(record, 0, 0).covered == 0


def test_cell_corner_triangle():
    # Triangle (0, 0), (64, 0), (0, 64): x + y <= 63 after the hypotenuse loses one
    # x + y = 16 (px + py) + {8, 20, 12, 24}: pixel diagonals 0 to 2 fully covered (1 + 2 + 3 pixels),
    # diagonal 3 keeps j = 0 and 2 (56, 60) in its 4 pixels: 24 + 8 = 32 samples
    record = triangle([(0, 0), (64, 0), (0, 64)], [100, 100, 100], state(LESS))
    assert (record.e0_a, record.e0_b, record.e0_c) == (0, 64, 0)
    assert (record.e1_a, record.e1_b, record.e1_c) == (-64, -64, 4095)
    assert (record.e2_a, record.e2_b, record.e2_c) == (64, 0, 0)
    assert hiz.evaluate_cell(record, 0, 0) == CellCoverage(32, 100, 100, False)


def test_top_left_rule():
    assert triangle_edge(6, 1280, 6, -640) == (1920, 0, -11520)
    assert triangle_edge(6, -640, 6, 1280) == (-1920, 0, 11520 - 1)

    # Samples at x = 6 (j = 0 of pixel column 0, 4 samples) belong to the triangle on the right only
    left = triangle([(6, -640), (6, 1280), (-2000, 320)], [0, 0, 0], state(LESS))
    right = triangle([(6, -640), (1000, 320), (6, 1280)], [0, 0, 0], state(LESS))
    assert hiz.evaluate_cell(left, 0, 0).covered == 4
    assert hiz.evaluate_cell(right, 0, 0).covered == 60

    # Samples at y = 2 (j = 0 of pixel row 0) belong to the triangle below only
    above = triangle([(-640, 2), (2000, 2), (640, -2000)], [0, 0, 0], state(LESS))
    below = triangle([(-640, 2), (640, 3000), (2000, 2)], [0, 0, 0], state(LESS))
    assert hiz.evaluate_cell(above, 0, 0).covered == 0
    assert hiz.evaluate_cell(below, 0, 0).covered == 64


# Culling and update table

def decide(func, test, write, discard, zmax, coverage):
    record = Record(depth_func=func, depth_test=test, depth_write=write, may_discard=discard)
    return hiz.cell_survives(record, zmax, coverage), hiz.cell_update(record, zmax, coverage)


FULL_NEAR = CellCoverage(64, 0x100000, 0x200000, True)
FULL_AT = CellCoverage(64, 0x500000, 0x600000, True)
FULL_FAR = CellCoverage(64, 0x600000, 0x700000, True)
FULL_ABOVE = CellCoverage(64, 0x400000, 0x600000, True)
PART_NEAR = CellCoverage(63, 0x100000, 0x200000, False)
NONE = CellCoverage(0, None, None, False)
ZMAX = 0x500000
OTHERS = (NEVER, GREATER, NOTEQUAL, GEQUAL, ALWAYS)


def test_survive_rows():
    for func in range(8):
        assert decide(func, 0, 0, 0, ZMAX, FULL_FAR) == (True, ZMAX), f"test off, {func}"
        assert decide(func, 1, 1, 0, ZMAX, NONE) == (False, ZMAX), f"no coverage, {func}"
    assert decide(LESS, 1, 0, 0, ZMAX, FULL_NEAR)[0] is True
    assert decide(LESS, 1, 0, 0, ZMAX, FULL_AT)[0] is False
    for func in (LEQUAL, EQUAL):
        assert decide(func, 1, 0, 0, ZMAX, FULL_AT)[0] is True
        assert decide(func, 1, 0, 0, ZMAX, FULL_FAR)[0] is False
    for func in OTHERS:
        assert decide(func, 1, 0, 0, ZMAX, FULL_FAR)[0] is True
    assert decide(LEQUAL, 1, 0, 0, Z_FAR, CellCoverage(64, Z_FAR, Z_FAR, True))[0] is True
    assert decide(LESS, 1, 0, 0, Z_FAR, CellCoverage(64, Z_FAR, Z_FAR, True))[0] is False
    assert decide(LESS, 1, 0, 0, 0, CellCoverage(64, 0, 0, True))[0] is False


def test_update_rows():
    # LESS or LEQUAL, full, no discard: min(zmax, zsmax)
    for func in (LESS, LEQUAL):
        assert decide(func, 1, 1, 0, ZMAX, FULL_NEAR)[1] == 0x200000
        assert decide(func, 1, 1, 0, ZMAX, FULL_ABOVE)[1] == ZMAX
        assert decide(func, 1, 1, 0, ZMAX, PART_NEAR)[1] == ZMAX
        assert decide(func, 1, 1, 1, ZMAX, FULL_NEAR)[1] == ZMAX
        assert decide(func, 1, 0, 0, ZMAX, FULL_NEAR)[1] == ZMAX

    # EQUAL and NEVER keep zmax
    assert decide(EQUAL, 1, 1, 0, ZMAX, FULL_AT)[1] == ZMAX
    assert decide(NEVER, 1, 1, 0, ZMAX, FULL_NEAR)[1] == ZMAX

    # GREATER, GEQUAL, ALWAYS and NOTEQUAL raise a touched cell
    for func in (GREATER, GEQUAL, ALWAYS, NOTEQUAL):
        assert decide(func, 1, 1, 0, ZMAX, FULL_NEAR)[1] == Z_FAR
        assert decide(func, 1, 1, 1, ZMAX, PART_NEAR)[1] == Z_FAR
        assert decide(func, 1, 0, 0, ZMAX, FULL_NEAR)[1] == ZMAX
        assert decide(func, 0, 1, 0, ZMAX, FULL_NEAR)[1] == ZMAX
        assert decide(func, 1, 1, 0, ZMAX, NONE)[1] == ZMAX


# Tiles and the block

def test_quadrant_bit():
    # Cell (13, 12) is tile 5 (column 1, row 1), local (5, 4), quadrant 3: bit 4 * 5 + 3
    words = words_of([([plane(0, cell_box(13, 12), state(LESS))], 7)])
    assert decoded(hiz.run_block(words)) == [DispatchWord(index=0, mask=1 << 23, bin_tag=7, last=1)]


def test_tile_updates():
    zmax = [Z_FAR] * 64
    record = plane(0x123456, box(6, 9, 3, 4), state(LESS, 1, 1, 0))
    quadrants, updates = hiz.run_tile(1, record, zmax)
    # Tile 1 holds columns 8 and 9 of the box: local x 0 and 1, local y 3 and 4
    assert quadrants == 0b0101
    assert updates == {24: 0x123456, 25: 0x123456, 32: 0x123456, 33: 0x123456}


def test_empty_and_culled_bins():
    far = plane(0x900000, WHOLE_BIN, state(LESS))
    near = plane(0x100000, WHOLE_BIN, state(LESS, 1, 1, 0))
    no_box = plane(0, box(1, 0, 0, 15), state(LESS))
    result = hiz.run_block(words_of([([], 0x11), ([near, far], 0x12), ([no_box], 0x13)]))
    assert decoded(result) == [
        DispatchWord(bin_tag=0x11, last=1, no_survivor=1),
        DispatchWord(index=0, mask=0xFFFFFFFF, bin_tag=0x12, last=1),
        DispatchWord(bin_tag=0x13, last=1, no_survivor=1),
    ]
    assert (len(result.bins), result.primitives, result.survivors) == (3, 3, 1)


def test_bin_tag_and_empty_flag():
    record = plane(0, cell_box(0, 0), state(LESS))
    words = [hiz.encode_bin_word(BinWord(record, bin_tag=0x1)),
             hiz.encode_bin_word(BinWord(record, bin_last=1, bin_tag=0x2)),
             hiz.encode_bin_word(BinWord(record, bin_empty=1, bin_tag=0x3))]
    sent = decoded(hiz.run_block(words))
    assert [(d.index, d.bin_tag, d.last, d.no_survivor) for d in sent] == [(0, 2, 0, 0), (1, 2, 1, 0), (0, 3, 1, 1)]


def test_overflow():
    record = plane(0, cell_box(0, 0), state(ALWAYS))
    words = [hiz.encode_bin_word(BinWord(record, bin_tag=0x44)) for _ in range(257)]
    result = hiz.run_block(words)
    assert result.overflow and len(result.bins) == 1 and len(result.open_records) == 1
    assert len(result.dispatch) == 256 and decoded(result)[-1].index == 255 and decoded(result)[-1].last

    words[255] = hiz.encode_bin_word(BinWord(record, bin_last=1, bin_tag=0x44))
    result = hiz.run_block(words[:256])
    assert not result.overflow and len(result.bins) == 1


def test_cull_bypass():
    near = plane(0x100000, WHOLE_BIN, state(LESS, 1, 1, 0))
    hidden = plane(0x900000, WHOLE_BIN, state(LESS))
    words = words_of([([near, hidden], 1), ([hidden], 2), ([], 3)])
    sent = decoded(hiz.run_block(words, [True, False, True]))
    assert [(d.index, d.mask, d.bin_tag, d.last, d.no_survivor) for d in sent] == [
        (0, 0xFFFFFFFF, 1, 0, 0), (1, 0xFFFFFFFF, 1, 1, 0), (0, 0xFFFFFFFF, 2, 1, 0), (0, 0, 3, 1, 1)]


def test_notequal_raise():
    area = cell_box(2, 2)
    a = plane(0x400000, area, state(LESS, 1, 1, 0))
    b = plane(0xC00000, area, state(NOTEQUAL, 1, 1, 0))
    c = plane(0x800000, area, state(LESS, 1, 0, 0))
    assert [d.index for d in decoded(hiz.run_block(words_of([([a, b, c], 0)])))] == [0, 1, 2]
    assert [d.index for d in decoded(hiz.run_block(words_of([([a, c], 0)])))] == [0]


def test_store_cleared_between_bins():
    area = cell_box(20, 9)
    near = plane(0x100000, area, state(LESS, 1, 1, 0))
    far = plane(0xA00000, area, state(LESS, 1, 1, 0))
    sent = decoded(hiz.run_block(words_of([([far, near], 0), ([far, near, far], 1)])))
    assert [(d.bin_tag, d.index) for d in sent] == [(0, 0), (0, 1), (1, 0), (1, 1)]


# Case files

def test_case_files_match_model():
    names = sorted(p.name[:-len(".bin.hex")] for p in CASE_DIR.glob("*.bin.hex"))
    assert names, "no case files; run model/make_cases.py"
    for name in names:
        counts = hiz.read_hex(CASE_DIR / f"{name}.count.hex")
        words = hiz.read_hex(CASE_DIR / f"{name}.bin.hex")
        expected = hiz.read_hex(CASE_DIR / f"{name}.disp.hex")
        assert (len(words), len(expected)) == tuple(counts[:2]), name
        result = hiz.run_block(words, bool(counts[2]))
        assert result.dispatch == expected, name
        assert [int(result.overflow), len(result.bins), result.primitives, result.survivors] == counts[3:], name


if __name__ == "__main__":
    checks = [(n, f) for n, f in globals().items() if n.startswith("test_") and callable(f)]
    for name, check in checks:
        print(f"{name} ...", end=" ", flush=True)
        check()
        print("ok")
    print(f"{len(checks)} checks passed")
