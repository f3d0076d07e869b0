# Hierarchical-Z reference model

import argparse
import sys
from dataclasses import dataclass, field

# Bin geometry
CELLS_X = 32
CELLS_Y = 16
TILE_COUNT = 8
TILE_CELLS = 8
SAMPLES = 64
BIN_CAPACITY = 256
Z_FAR = 0xFFFFFF
FULL_MASK = 0xFFFFFFFF

SAMPLE_X = (6, 14, 2, 10)
SAMPLE_Y = (2, 6, 10, 14)

# Depth functions
NEVER, LESS, EQUAL, LEQUAL, GREATER, NOTEQUAL, GEQUAL, ALWAYS = range(8)
FUNC_NAMES = ("NEVER", "LESS", "EQUAL", "LEQUAL", "GREATER", "NOTEQUAL", "GEQUAL", "ALWAYS")

# Word layouts as (name, lsb, width, signed)
RECORD_BITS = 304
RECORD_LAYOUT = (
    ("e0_a", 0, 16, True),
    ("e0_b", 16, 16, True),
    ("e0_c", 32, 28, True),
    ("e1_a", 60, 16, True),
    ("e1_b", 76, 16, True),
    ("e1_c", 92, 28, True),
    ("e2_a", 120, 16, True),
    ("e2_b", 136, 16, True),
    ("e2_c", 152, 28, True),
    ("z_a", 180, 18, True),
    ("z_b", 198, 18, True),
    ("z_c", 216, 30, True),
    ("x_min", 246, 5, False),
    ("x_max", 251, 5, False),
    ("y_min", 256, 4, False),
    ("y_max", 260, 4, False),
    ("depth_func", 264, 3, False),
    ("depth_test", 267, 1, False),
    ("depth_write", 268, 1, False),
    ("may_discard", 269, 1, False),
    ("reserved", 270, 34, False),
)

WORD_BITS = 320
WORD_LAYOUT = (
    ("bin_last", 304, 1, False),
    ("bin_empty", 305, 1, False),
    ("bin_tag", 306, 14, False),
)

DISPATCH_BITS = 64
DISPATCH_LAYOUT = (
    ("index", 0, 8, False),
    ("mask", 8, 32, False),
    ("bin_tag", 40, 14, False),
    ("last", 54, 1, False),
    ("no_survivor", 55, 1, False),
    ("reserved", 56, 8, False),
)


@dataclass
class Record:
    e0_a: int = 0
    e0_b: int = 0
    e0_c: int = 0
    e1_a: int = 0
    e1_b: int = 0
    e1_c: int = 0
    e2_a: int = 0
    e2_b: int = 0
    e2_c: int = 0
    z_a: int = 0
    z_b: int = 0
    z_c: int = 0
    x_min: int = 0
    x_max: int = 0
    y_min: int = 0
    y_max: int = 0
    depth_func: int = 0
    depth_test: int = 0
    depth_write: int = 0
    may_discard: int = 0
    reserved: int = 0

    def edges(self):
        return ((self.e0_a, self.e0_b, self.e0_c),
                (self.e1_a, self.e1_b, self.e1_c),
                (self.e2_a, self.e2_b, self.e2_c))


@dataclass
class BinWord:
    record: Record = field(default_factory=Record)
    bin_last: int = 0
    bin_empty: int = 0
    bin_tag: int = 0


@dataclass
class DispatchWord:
    index: int = 0
    mask: int = 0
    bin_tag: int = 0
    last: int = 0
    no_survivor: int = 0
    reserved: int = 0


def field_range(width, signed):
    if signed:
        return -(1 << (width - 1)), (1 << (width - 1)) - 1
    return 0, (1 << width) - 1


def pack(value, layout):
    word = 0
    for name, lsb, width, signed in layout:
        number = int(getattr(value, name))
        low, high = field_range(width, signed)
        if not low <= number <= high:
            raise ValueError(f"{name} = {number} does not fit {'s' if signed else 'u'}{width}")
        word |= (number & ((1 << width) - 1)) << lsb
    return word


def unpack(word, layout, value):
    for name, lsb, width, signed in layout:
        number = (word >> lsb) & ((1 << width) - 1)
        if signed and number >> (width - 1):
            number -= 1 << width
        setattr(value, name, number)
    return value


def encode_record(record):
    return pack(record, RECORD_LAYOUT)


def decode_record(word):
    if word >> RECORD_BITS:
        raise ValueError("record wider than 304 bits")
    return unpack(word, RECORD_LAYOUT, Record())


def encode_bin_word(bin_word):
    return pack(bin_word, WORD_LAYOUT) | encode_record(bin_word.record)


def decode_bin_word(word):
    if word >> WORD_BITS:
        raise ValueError("binner word wider than 320 bits")
    bin_word = unpack(word, WORD_LAYOUT, BinWord())
    bin_word.record = decode_record(word & ((1 << RECORD_BITS) - 1))
    return bin_word


def encode_dispatch(dispatch):
    return pack(dispatch, DISPATCH_LAYOUT)


def decode_dispatch(word):
    if word >> DISPATCH_BITS:
        raise ValueError("dispatch word wider than 64 bits")
    return unpack(word, DISPATCH_LAYOUT, DispatchWord())


# Sample evaluation

def sample_position(cx, cy, s):
    j = s % 4
    p = s // 4
    px = p % 4
    py = p // 4
    x = 64 * cx + 16 * px + SAMPLE_X[j]
    y = 64 * cy + 16 * py + SAMPLE_Y[j]
    return x, y


def clamp_depth(z):
    return min(max(z, 0), Z_FAR)


@dataclass
class CellCoverage:
    covered: int
    zmin: int
    zsmax: int
    full: bool


def evaluate_cell(record, cx, cy):
    edges = record.edges()
    covered = 0
    zmin = None
    zsmax = None
    for s in range(SAMPLES):
        x, y = sample_position(cx, cy, s)

        # Test all three edges
        if any(a * x + b * y + c < 0 for a, b, c in edges):
            continue
        covered += 1

        # Interpolate and clamp the depth
        z = clamp_depth(record.z_a * x + record.z_b * y + record.z_c)
        zmin = z if zmin is None else min(zmin, z)
        zsmax = z if zsmax is None else max(zsmax, z)
    return CellCoverage(covered, zmin, zsmax, covered == SAMPLES)


# Culling and zmax update

def cell_survives(record, zmax, coverage):
    if coverage.covered == 0:
        return False
    if not record.depth_test:
        return True
    if record.depth_func == LESS:
        return coverage.zmin < zmax
    if record.depth_func in (LEQUAL, EQUAL):
        return coverage.zmin <= zmax
    return True


def cell_update(record, zmax, coverage):
    if coverage.covered == 0:
        return zmax
    if not (record.depth_test and record.depth_write):
        return zmax
    if record.depth_func in (LESS, LEQUAL):
        if coverage.full and not record.may_discard:
            return min(zmax, coverage.zsmax)
        return zmax
    if record.depth_func in (GREATER, GEQUAL, ALWAYS, NOTEQUAL):
        return Z_FAR
    return zmax


def tile_origin(tile):
    return TILE_CELLS * (tile % 4), TILE_CELLS * (tile // 4)


def quadrant_of(lx, ly):
    return 2 * (ly >= 4) + (lx >= 4)


def tile_cells(tile, record):
    ox, oy = tile_origin(tile)
    x_first = max(record.x_min, ox)
    x_last = min(record.x_max, ox + TILE_CELLS - 1)
    y_first = max(record.y_min, oy)
    y_last = min(record.y_max, oy + TILE_CELLS - 1)
    for cy in range(y_first, y_last + 1):
        for cx in range(x_first, x_last + 1):
            yield cx, cy, cx - ox, cy - oy


def run_tile(tile, record, zmax):
    # Returns the quadrant mask and the changed zmax values by local cell
    quadrants = 0
    updates = {}
    for cx, cy, lx, ly in tile_cells(tile, record):
        cell = TILE_CELLS * ly + lx
        before = updates.get(cell, zmax[cell])
        coverage = evaluate_cell(record, cx, cy)
        if cell_survives(record, before, coverage):
            quadrants |= 1 << quadrant_of(lx, ly)
        after = cell_update(record, before, coverage)
        if after != before:
            updates[cell] = after
    return quadrants, updates


class TileState:
    def __init__(self, tile):
        self.tile = tile
        self.zmax = [Z_FAR] * (TILE_CELLS * TILE_CELLS)

    def clear(self):
        self.zmax = [Z_FAR] * (TILE_CELLS * TILE_CELLS)

    def test(self, record):
        quadrants, updates = run_tile(self.tile, record, self.zmax)
        for cell, value in updates.items():
            self.zmax[cell] = value
        return quadrants


# Bin handling

@dataclass
class Bin:
    records: list
    tag: int
    overflow: bool = False


def split_bins(words):
    # Returns the closed bins and the primitives of a bin left open at the end
    bins = []
    records = []
    for word in words:
        bin_word = decode_bin_word(word)

        # Take bin_empty as bin_last; an empty transfer adds no primitive
        if not bin_word.bin_empty:
            records.append(bin_word.record)
        closing = bin_word.bin_last or bin_word.bin_empty

        # Close the bin at its last transfer or at capacity
        if closing or len(records) == BIN_CAPACITY:
            bins.append(Bin(records, bin_word.bin_tag, overflow=not closing))
            records = []
    return bins, records


def primitive_masks(records):
    tiles = [TileState(t) for t in range(TILE_COUNT)]
    masks = []
    for record in records:
        mask = 0
        for tile in tiles:
            mask |= tile.test(record) << (4 * tile.tile)
        masks.append(mask)
    return masks


def dispatch_bin(bin_, cull_bypass=False):
    masks = primitive_masks(bin_.records)
    if cull_bypass:
        masks = [FULL_MASK] * len(masks)
    words = [DispatchWord(index=i, mask=m, bin_tag=bin_.tag)
             for i, m in enumerate(masks) if m]
    if not words:
        words = [DispatchWord(bin_tag=bin_.tag, no_survivor=1)]
    words[-1].last = 1
    return words


@dataclass
class BlockResult:
    dispatch: list
    bins: list
    overflow: bool
    primitives: int
    survivors: int
    open_records: list


def run_block(words, cull_bypass=False):
    # Take one cull_bypass flag for every bin or a sequence of one flag a bin
    bins, open_records = split_bins(words)
    dispatch = []
    survivors = 0
    for number, bin_ in enumerate(bins):
        bypass = cull_bypass if isinstance(cull_bypass, bool) else bool(cull_bypass[number])
        bin_words = dispatch_bin(bin_, bypass)
        survivors += sum(1 for w in bin_words if not w.no_survivor)
        dispatch.extend(encode_dispatch(w) for w in bin_words)
    return BlockResult(
        dispatch=dispatch,
        bins=bins,
        overflow=any(b.overflow for b in bins),
        primitives=sum(len(b.records) for b in bins) + len(open_records),
        survivors=survivors,
        open_records=open_records,
    )


# Hex files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def main(argv=None):
    parser = argparse.ArgumentParser(description="Replay binner words through the reference model.")
    parser.add_argument("bin_hex", help="file of 320-bit binner words, one a line")
    parser.add_argument("--cull-bypass", action="store_true", help="dispatch every primitive with a full mask")
    args = parser.parse_args(argv)

    words = read_hex(args.bin_hex)
    print(f"read {len(words)} binner words from {args.bin_hex}")
    result = run_block(words, args.cull_bypass)
    for word in result.dispatch:
        d = decode_dispatch(word)
        print(f"{word:016x}  index {d.index:3d}  mask {d.mask:08x}  tag {d.bin_tag:04x}"
              f"  last {d.last}  no_survivor {d.no_survivor}")
    print(f"bins {len(result.bins)}  primitives {result.primitives}  survivors {result.survivors}"
          f"  overflow {int(result.overflow)}  open {len(result.open_records)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
