from collections import deque
from dataclasses import dataclass

# SAMPLES
BITDEPTH = 10
SAMPLE_MAX = (1 << BITDEPTH) - 1
RES_BITS = 11
DEFAULT_B = 1 << (BITDEPTH - 1)

# CHROMA MODES
MODE_OTHER = 0
MODE_LM = 1
MODE_LM_L = 2
MODE_LM_T = 3
MODE_NAMES = {MODE_OTHER: "other", MODE_LM: "LM", MODE_LM_L: "LM_L", MODE_LM_T: "LM_T"}

# Equations follow ITU-T H.266 (Versatile Video Coding), clause 8.4.5.2.13,
# Specification of INTRA_LT_CCLM, INTRA_L_CCLM and INTRA_T_CCLM intra
# prediction mode. The model keeps whole-tile planes, none of the block's
# stores, so that it checks them independently.

# divSigTable, H.266 clause 8.4.5.2.13
DIV_SIG_TABLE = (0, 7, 6, 5, 5, 4, 4, 3, 3, 2, 2, 1, 1, 1, 1, 0)

REGION_LUMA = 64
REGION_CHROMA = 32


class LumaMissing(Exception):
    pass


class StreamError(Exception):
    pass


def clip1(value):
    return min(max(value, 0), SAMPLE_MAX)


def floor_log2(value):
    return value.bit_length() - 1


def sign(value):
    return (value > 0) - (value < 0)


# LUMA DOWNSAMPLING

# six-tap filter (F4), H.266 clause 8.4.5.2.13, padded at the tile's left edge
def ds(luma, x, y):
    left = max(2 * x - 1, 0)
    return (luma(left, 2 * y) + luma(left, 2 * y + 1)
            + 2 * luma(2 * x, 2 * y) + 2 * luma(2 * x, 2 * y + 1)
            + luma(2 * x + 1, 2 * y) + luma(2 * x + 1, 2 * y + 1) + 4) >> 3


# one-row filter (F2) above a CTU top row, H.266 clause 8.4.5.2.13 with bCTUboundary
def ds1(luma, x, row):
    left = max(2 * x - 1, 0)
    return (luma(left, row) + 2 * luma(2 * x, row) + luma(2 * x + 1, row) + 2) >> 2


# NEIGHBOR SELECTION

# numSampT and numSampL, H.266 clause 8.4.5.2.13
def sample_counts(mode, width, height, avail_t, avail_l, num_top_right, num_left_below):
    if mode == MODE_LM:
        return (width if avail_t else 0), (height if avail_l else 0)
    if mode == MODE_LM_T:
        return (width + min(num_top_right, height) if avail_t else 0), 0
    if mode == MODE_LM_L:
        return 0, (height + min(num_left_below, width) if avail_l else 0)
    raise ValueError("not a CCLM mode: %r" % mode)


def pick_positions(num_samples, is_4n):
    if num_samples == 0:
        return []
    start = num_samples >> (2 + is_4n)
    step = max(1, num_samples >> (1 + is_4n))
    count = min(num_samples, (1 + is_4n) << 1)
    return [start + i * step for i in range(count)]


# pickPosT and pickPosL, H.266 clause 8.4.5.2.13
def select_positions(mode, width, height, avail_t, avail_l, num_top_right, num_left_below):
    num_top, num_left = sample_counts(mode, width, height, avail_t, avail_l,
                                      num_top_right, num_left_below)
    is_4n = 0 if (mode == MODE_LM and avail_t and avail_l) else 1
    return pick_positions(num_top, is_4n), pick_positions(num_left, is_4n)


def neighbor_points(x_c, y_c, pos_top, pos_left):
    # The above samples take indices 0 to cntT-1 and the left samples follow,
    # as in the reference decoder. The order decides the result when luma
    # values tie in part, so it must not be changed.
    points = [("above", x_c + p, y_c - 1) for p in pos_top]
    points += [("left", x_c - 1, y_c + p) for p in pos_left]
    return points


# two selected samples become four, H.266 clause 8.4.5.2.13
def duplicate_two(values):
    if len(values) != 2:
        return list(values)
    return [values[1], values[0], values[1], values[0]]


# minGrpIdx and maxGrpIdx after the four swaps, H.266 clause 8.4.5.2.13
def order_pairs(luma):
    min_idx = [0, 2]
    max_idx = [1, 3]
    if luma[min_idx[0]] > luma[min_idx[1]]:
        min_idx[0], min_idx[1] = min_idx[1], min_idx[0]
    if luma[max_idx[0]] > luma[max_idx[1]]:
        max_idx[0], max_idx[1] = max_idx[1], max_idx[0]
    if luma[min_idx[0]] > luma[max_idx[1]]:
        min_idx, max_idx = max_idx, min_idx
    if luma[min_idx[1]] > luma[max_idx[0]]:
        min_idx[1], max_idx[0] = max_idx[0], min_idx[1]
    return min_idx, max_idx


def pair_mean(values, idx):
    return (values[idx[0]] + values[idx[1]] + 1) >> 1


# a, k and b, H.266 clause 8.4.5.2.13
def slope(min_y, max_y, min_c, max_c):
    diff = max_y - min_y
    if diff == 0:
        return 0, 0, min_c
    diff_c = max_c - min_c
    x = floor_log2(diff)
    norm_diff = ((diff << 4) >> x) & 15
    x += 1 if norm_diff != 0 else 0
    y = floor_log2(abs(diff_c)) + 1 if diff_c != 0 else 0
    rounding = (1 << (y - 1)) if y > 0 else 0
    a = (diff_c * (DIV_SIG_TABLE[norm_diff] | 8) + rounding) >> y
    shift = 3 + x - y
    if shift < 1:
        k = 1
        a = sign(a) * 15
    else:
        k = shift
    b = min_c - ((a * min_y) >> k)
    return a, k, b


def derive_model(luma, cb, cr):
    if len(luma) == 0:
        return (0, 0, DEFAULT_B), (0, 0, DEFAULT_B)
    luma = duplicate_two(luma)
    cb = duplicate_two(cb)
    cr = duplicate_two(cr)
    if len(luma) != 4:
        raise ValueError("selected sample count %d" % len(luma))
    min_idx, max_idx = order_pairs(luma)
    min_y = pair_mean(luma, min_idx)
    max_y = pair_mean(luma, max_idx)
    params = []
    for chroma in (cb, cr):
        params.append(slope(min_y, max_y, pair_mean(chroma, min_idx), pair_mean(chroma, max_idx)))
    return params[0], params[1]


def lane(ds_luma, params, residual):
    a, k, b = params
    pred = clip1(((ds_luma * a) >> k) + b)
    return pred, clip1(pred + residual)


# CHROMA QUAD ORDER

# bottom row, right column upwards, rest in raster
def travel_order(quads_wide, quads_high):
    order = [(qx, quads_high - 1) for qx in range(quads_wide)]
    order += [(quads_wide - 1, qy) for qy in range(quads_high - 2, -1, -1)]
    order += [(qx, qy) for qy in range(quads_high - 1) for qx in range(quads_wide - 1)]
    return order


# FIELD PACKING

def pack(values, bits):
    word = 0
    mask = (1 << bits) - 1
    for i, value in enumerate(values):
        word |= (value & mask) << (bits * i)
    return word


def unpack(word, bits, count, signed=False):
    mask = (1 << bits) - 1
    values = []
    for i in range(count):
        value = (word >> (bits * i)) & mask
        if signed and value >> (bits - 1):
            value -= 1 << bits
        values.append(value)
    return values


def to_hex(word, digits):
    return "%0*x" % (digits, word)


# PORT RECORDS

@dataclass(frozen=True)
class LumaBlock:
    tag: int
    first: int
    x: int
    y: int
    col: int
    quad: int
    ctu128: int
    tile_top: int
    samples: tuple         # 16 samples, index 4*row+column

    def data(self):
        return pack(self.samples, BITDEPTH)


@dataclass(frozen=True)
class Descriptor:
    tag: int
    x: int                 # 4 chroma samples a unit
    y: int
    w: int                 # log2(width / 4)
    h: int
    mode: int
    avail_t: int
    avail_l: int
    avail_tr: int          # available above-right samples / 4
    avail_bl: int
    last: int

    @property
    def width(self):
        return 4 << self.w

    @property
    def height(self):
        return 4 << self.h

    @property
    def beats(self):
        return (self.width // 2) * (self.height // 2)


@dataclass(frozen=True)
class ChromaBeat:
    cb: tuple              # four 11-bit fields, index 2*row+column
    cr: tuple

    def data(self):
        return pack(self.cb, RES_BITS) | (pack(self.cr, RES_BITS) << (4 * RES_BITS))

    @staticmethod
    def from_data(word):
        return ChromaBeat(tuple(unpack(word, RES_BITS, 4, True)),
                          tuple(unpack(word >> (4 * RES_BITS), RES_BITS, 4, True)))


@dataclass(frozen=True)
class OutputBeat:
    tag: int
    qx: int
    qy: int
    first: int
    last: int
    cb: tuple
    cr: tuple

    def data(self):
        return pack(self.cb, BITDEPTH) | (pack(self.cr, BITDEPTH) << (4 * BITDEPTH))


@dataclass
class Region:
    seq: int
    tag: int
    col: int
    quad: int
    ctu128: int
    tile_top: int
    ctu_row: int
    tile: object = None    # planes of the region's own tile

    @property
    def ctu_luma(self):
        return 128 if self.ctu128 else 64

    @property
    def luma_origin(self):
        return self.col * REGION_LUMA, self.ctu_row * self.ctu_luma + (self.quad >> 1) * REGION_LUMA

    @property
    def chroma_origin(self):
        x, y = self.luma_origin
        return x // 2, y // 2


# TILE PLANES

class Plane:
    def __init__(self, name):
        self.name = name
        self.rows = {}

    def get(self, x, y):
        row = self.rows.get(y)
        if row is None or x < 0 or x >= len(row) or row[x] is None:
            return None
        return row[x]

    def put(self, x, y, value):
        row = self.rows.setdefault(y, [])
        if x >= len(row):
            row.extend([None] * (x + 1 - len(row)))
        row[x] = value


class Tile:
    def __init__(self):
        self.luma = Plane("luma")
        self.cb = Plane("cb")
        self.cr = Plane("cr")
        self.order = Plane("chroma decode order")


# PORT MODEL

class CclmSync:

    def __init__(self):
        self.regions = []
        self._new_tile()
        self.descriptors = deque()
        self.beats = deque()
        self.chroma_region = 0
        self.block_seq = 0
        self.luma_out = []
        self.chroma_out = []

    # Chroma can trail luma into the next tile, so each region keeps the planes of its own tile.
    def _new_tile(self):
        self.tile = Tile()
        self.luma = self.tile.luma

    # LUMA STREAM

    def push_luma(self, block):
        if block.first:
            self._open_region(block)
        if not self.regions:
            raise StreamError("luma block before the first region header")
        region = self.regions[-1]
        if block.tag != region.tag:
            raise StreamError("luma tag %d inside region %d of tag %d" % (block.tag, region.seq, region.tag))
        if not (0 <= block.x < 16 and 0 <= block.y < 16):
            raise StreamError("luma block position out of the region")

        # left neighbor first, as the intake assertion checks
        x0, y0 = region.luma_origin
        x = x0 + 4 * block.x
        y = y0 + 4 * block.y
        if self.luma.get(x, y) is not None:
            raise StreamError("luma block (%d, %d) of region %d sent twice" % (block.x, block.y, region.seq))
        if x > 0 and self.luma.get(x - 1, y) is None:
            raise StreamError("luma block (%d, %d) of region %d before its left neighbor"
                              % (block.x, block.y, region.seq))
        for j in range(4):
            for i in range(4):
                value = block.samples[4 * j + i]
                if not 0 <= value <= SAMPLE_MAX:
                    raise StreamError("luma sample out of range")
                self.luma.put(x + i, y + j, value)
        self.luma_out.append(block)
        self._run()
        return block

    def _open_region(self, block):
        previous = self.regions[-1] if self.regions else None
        starts_row = block.col == 0 and block.quad == 0
        if previous is None:
            ctu_row = 0
        elif starts_row and block.tile_top:
            ctu_row = 0
            self._new_tile()
        elif starts_row:
            ctu_row = previous.ctu_row + 1
        else:
            ctu_row = previous.ctu_row
        seq = len(self.regions)
        if block.tag != seq % 4:
            raise StreamError("region %d carries tag %d" % (seq, block.tag))
        if not block.ctu128 and block.quad != 0:
            raise StreamError("quadrant %d in a 64x64 CTU" % block.quad)
        self.regions.append(Region(seq, block.tag, block.col, block.quad, block.ctu128,
                                   block.tile_top, ctu_row, self.tile))

    # CHROMA STREAMS

    def push_descriptor(self, desc):
        self.descriptors.append(desc)
        self._run()

    def push_cdata(self, beat):
        self.beats.append(beat)
        self._run()

    def finish(self):
        self._run()
        if self.descriptors or self.beats:
            raise StreamError("%d descriptors and %d beats left over"
                              % (len(self.descriptors), len(self.beats)))
        return self.luma_out, self.chroma_out

    def _run(self):
        while self.descriptors:
            desc = self.descriptors[0]
            if self.chroma_region >= len(self.regions) or len(self.beats) < desc.beats:
                return
            try:
                out = self._block(desc, self.regions[self.chroma_region])
            except LumaMissing:
                return
            self.descriptors.popleft()
            for _ in range(desc.beats):
                self.beats.popleft()
            self.chroma_out.extend(out)
            self.block_seq += 1
            if desc.last:
                self.chroma_region += 1

    @staticmethod
    def _luma(plane, x, y):
        value = plane.get(x, y)
        if value is None:
            raise LumaMissing((x, y))
        return value

    def _chroma(self, plane, x, y):
        value = plane.get(x, y)
        if value is None:
            raise StreamError("%s sample (%d, %d) read before it is decoded" % (plane.name, x, y))
        return value

    def _check_descriptor(self, desc, region, x_c, y_c):
        if desc.tag != region.tag:
            raise StreamError("descriptor tag %d for region %d of tag %d" % (desc.tag, region.seq, region.tag))
        if desc.x * 4 + desc.width > REGION_CHROMA or desc.y * 4 + desc.height > REGION_CHROMA:
            raise StreamError("chroma block crosses its region")
        if desc.avail_tr > desc.width // 4 or desc.avail_bl > desc.height // 4:
            raise StreamError("above-right or below-left count over the block size")

        # The block pads the six-tap filter at the tile's left edge only, where
        # the standard pads whenever availL is false, so the two must agree.
        if desc.avail_l != (x_c > 0):
            raise StreamError("avail_l %d at chroma x %d of the tile" % (desc.avail_l, x_c))
        if desc.avail_t and region.tile_top and y_c == 0:
            raise StreamError("avail_t set on the top row of the tile")

    def _block(self, desc, region):
        tile = region.tile
        x0, y0 = region.chroma_origin
        x_c = x0 + 4 * desc.x
        y_c = y0 + 4 * desc.y
        self._check_descriptor(desc, region, x_c, y_c)
        width = desc.width
        height = desc.height
        beats = [self.beats[i] for i in range(desc.beats)]
        order = travel_order(width // 2, height // 2)
        cclm = desc.mode != MODE_OTHER
        if cclm:
            params_cb, params_cr = self.block_model(desc, region, x_c, y_c)

        # every quad first, then commit, so that a missing luma sample leaves no trace
        results = []
        for (qx, qy), beat in zip(order, beats):
            cb_out = []
            cr_out = []
            for index in range(4):
                x = x_c + 2 * qx + (index & 1)
                y = y_c + 2 * qy + (index >> 1)
                if cclm:
                    luma = ds(lambda lx, ly: self._luma(tile.luma, lx, ly), x, y)
                    cb_out.append(lane(luma, params_cb, beat.cb[index])[1])
                    cr_out.append(lane(luma, params_cr, beat.cr[index])[1])
                else:
                    for value in (beat.cb[index], beat.cr[index]):
                        if not 0 <= value <= SAMPLE_MAX:
                            raise StreamError("pass-through sample %d out of range" % value)
                    cb_out.append(beat.cb[index])
                    cr_out.append(beat.cr[index])
            results.append((qx, qy, tuple(cb_out), tuple(cr_out)))

        out = []
        for number, (qx, qy, cb_out, cr_out) in enumerate(results):
            for index in range(4):
                x = x_c + 2 * qx + (index & 1)
                y = y_c + 2 * qy + (index >> 1)
                if tile.order.get(x, y) is not None:
                    raise StreamError("chroma sample (%d, %d) decoded twice" % (x, y))
                tile.cb.put(x, y, cb_out[index])
                tile.cr.put(x, y, cr_out[index])
                tile.order.put(x, y, self.block_seq)
            out.append(OutputBeat(desc.tag, 2 * desc.x + qx, 2 * desc.y + qy,
                                  int(number == 0), int(number == len(results) - 1), cb_out, cr_out))
        return out

    def selected_samples(self, desc, region, x_c, y_c):
        pos_top, pos_left = select_positions(desc.mode, desc.width, desc.height, desc.avail_t,
                                             desc.avail_l, 4 * desc.avail_tr, 4 * desc.avail_bl)
        tile = region.tile
        plane = lambda lx, ly: self._luma(tile.luma, lx, ly)
        ctu_top = y_c % (region.ctu_luma // 2) == 0
        samples = []
        for side, x, y in neighbor_points(x_c, y_c, pos_top, pos_left):
            if side == "above" and ctu_top:
                luma = ds1(plane, x, 2 * y_c - 1)
            else:
                luma = ds(plane, x, y)
            samples.append((luma, self._chroma(tile.cb, x, y), self._chroma(tile.cr, x, y)))
        return samples

    def block_model(self, desc, region, x_c, y_c):
        samples = self.selected_samples(desc, region, x_c, y_c)
        return derive_model([s[0] for s in samples], [s[1] for s in samples], [s[2] for s in samples])


# CASE FILES

def parse_stim(lines):
    luma, descriptors, beats = [], [], []
    for line in lines:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "L":
            numbers = [int(f) for f in fields[1:9]]
            samples = tuple(unpack(int(fields[9], 16), BITDEPTH, 16))
            luma.append(LumaBlock(*numbers, samples))
        elif fields[0] == "D":
            descriptors.append(Descriptor(*[int(f) for f in fields[1:12]]))
        elif fields[0] == "C":
            beats.append(ChromaBeat.from_data(int(fields[1], 16)))
    return luma, descriptors, beats


def run_streams(luma, descriptors, beats):
    model = CclmSync()
    for block in luma:
        model.push_luma(block)
    for beat in beats:
        model.beats.append(beat)
    for desc in descriptors:
        model.push_descriptor(desc)
    return model.finish()


def format_luma(prefix, block):
    return "%s %d %d %d %d %d %d %d %d %s" % (
        prefix, block.tag, block.first, block.x, block.y, block.col, block.quad,
        block.ctu128, block.tile_top, to_hex(block.data(), 40))


def format_output(beat):
    return "E %d %d %d %d %d %s" % (beat.tag, beat.qx, beat.qy, beat.first, beat.last,
                                    to_hex(beat.data(), 20))


if __name__ == "__main__":
    import sys
    with open(sys.argv[1]) as handle:
        streams = parse_stim(handle)
    _, chroma = run_streams(*streams)
    for beat in chroma:
        print(format_output(beat))
