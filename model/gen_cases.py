#!/usr/bin/env python3
import argparse
import os
import random
import shlex
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cclm_ref as ref
from cclm_ref import MODE_OTHER, MODE_LM, MODE_LM_L, MODE_LM_T

MIXES = ("workload", "dep4x4", "latency", "review", "random", "flat", "lm_only", "mask", "writers", "single",
         "availability", "trailing", "above_macros", "ctu_change", "above_merge", "above_copy")
CCLM_MODES = (MODE_LM, MODE_LM_L, MODE_LM_T)
SIZES = (4, 8, 16, 32)

# A CCLM block waits until the edge quads of each block that holds one of its
# neighbors have passed the merge point. Fewer beats than this between those
# edge quads and the block's own first beat count as a dependent block.
DEPENDENT_SLACK = 12


# TILE GEOMETRY

def make_regions(ctu, tile_width, rows):
    regions = []
    for ctu_row in range(rows):
        for ctu_col in range(tile_width // ctu):
            quads = range(4) if ctu == 128 else range(1)
            for quad in quads:
                col = ctu_col * (ctu // 64) + (quad & 1)
                seq = len(regions)
                regions.append({
                    "seq": seq, "tag": seq % 4, "col": col, "quad": quad,
                    "ctu_row": ctu_row, "tile_top": int(ctu_row == 0),
                    "lx": col * 64, "ly": ctu_row * ctu + (quad >> 1) * 64, "slice": 0,
                })
    return regions


# LUMA CONTENT

def fill_gradient(rng, luma, x0, y0, size, noise):
    base = rng.randrange(0, 1024)
    slope_x = rng.randrange(-48, 49)
    slope_y = rng.randrange(-48, 49)
    for y in range(size):
        for x in range(size):
            value = base + (slope_x * x + slope_y * y) // 4
            if noise:
                value += rng.randrange(-noise, noise + 1)
            luma[y0 + y][x0 + x] = ref.clip1(value)


def fill_flat(rng, luma, x0, y0, size):
    value = rng.choice((0, ref.SAMPLE_MAX, rng.randrange(0, 1024), rng.randrange(0, 1024)))
    for y in range(size):
        for x in range(size):
            luma[y0 + y][x0 + x] = value


def fill_noise(rng, luma, x0, y0, size):
    for y in range(size):
        for x in range(size):
            luma[y0 + y][x0 + x] = rng.randrange(0, 1024)


def fill_levels(rng, luma, x0, y0, size):
    # Few distinct levels in 2x2 cells give downsampled values that tie in
    # part, where the order of the selected samples decides the model.
    levels = [rng.randrange(0, 1024) for _ in range(rng.choice((2, 3)))]
    for y in range(0, size, 2):
        for x in range(0, size, 2):
            value = rng.choice(levels)
            for dy in range(2):
                for dx in range(2):
                    luma[y0 + y + dy][x0 + x + dx] = value


def fill_region_luma(rng, luma, region, mix, flat_value):
    x0, y0 = region["lx"], region["ly"]
    if mix == "flat":
        for y in range(64):
            for x in range(64):
                luma[y0 + y][x0 + x] = flat_value
        return
    kind = rng.choices(("gradient", "patches", "flat", "noise", "levels"), (4, 3, 2, 1, 2))[0]
    if kind == "gradient":
        fill_gradient(rng, luma, x0, y0, 64, rng.choice((0, 2, 8, 24)))
    elif kind == "flat":
        fill_flat(rng, luma, x0, y0, 64)
    elif kind == "noise":
        fill_noise(rng, luma, x0, y0, 64)
    elif kind == "levels":
        fill_levels(rng, luma, x0, y0, 64)
    else:
        for py in range(0, 64, 16):
            for px in range(0, 64, 16):
                patch = rng.choices(("gradient", "flat", "noise", "levels"), (5, 4, 1, 2))[0]
                if patch == "gradient":
                    fill_gradient(rng, luma, x0 + px, y0 + py, 16, rng.choice((0, 4, 16)))
                elif patch == "flat":
                    fill_flat(rng, luma, x0 + px, y0 + py, 16)
                elif patch == "noise":
                    fill_noise(rng, luma, x0 + px, y0 + py, 16)
                else:
                    fill_levels(rng, luma, x0 + px, y0 + py, 16)


# PARTITION TREES

def splits(w, h, allow_qt, min_size):
    options = []
    if allow_qt and w == h and w >= 2 * min_size:
        options.append(("qt", [(0, 0, w // 2, h // 2), (w // 2, 0, w // 2, h // 2),
                               (0, h // 2, w // 2, h // 2), (w // 2, h // 2, w // 2, h // 2)]))
    if w >= 2 * min_size:
        options.append(("bt_v", [(0, 0, w // 2, h), (w // 2, 0, w // 2, h)]))
    if h >= 2 * min_size:
        options.append(("bt_h", [(0, 0, w, h // 2), (0, h // 2, w, h // 2)]))
    if w >= 4 * min_size:
        options.append(("tt_v", [(0, 0, w // 4, h), (w // 4, 0, w // 2, h), (3 * w // 4, 0, w // 4, h)]))
    if h >= 4 * min_size:
        options.append(("tt_h", [(0, 0, w, h // 4), (0, h // 4, w, h // 2), (0, 3 * h // 4, w, h // 4)]))
    return options


def random_tree(rng, x, y, w, h, allow_qt, leaf_odds, min_size, out):
    options = splits(w, h, allow_qt, min_size)
    if not options or rng.random() < leaf_odds(w, h):
        out.append({"x": x, "y": y, "w": w, "h": h})
        return
    name, children = rng.choice(options)
    for cx, cy, cw, ch in children:
        random_tree(rng, x + cx, y + cy, cw, ch, allow_qt and name == "qt", leaf_odds, min_size, out)


# random tree with one leaf for each target (w, h, kind)
def forced_tree(rng, x, y, w, h, allow_qt, targets, leaf_odds, out):
    if not targets:
        random_tree(rng, x, y, w, h, allow_qt, leaf_odds, 4, out)
        return True
    if any((t[0], t[1]) == (w, h) for t in targets):
        if len(targets) != 1:
            return False
        out.append({"x": x, "y": y, "w": w, "h": h, "target": targets[0][2]})
        return True
    options = splits(w, h, allow_qt, 4)
    rng.shuffle(options)
    for name, children in options:
        room = [cw * ch for _, _, cw, ch in children]
        share = [[] for _ in children]
        placed = True
        for target in sorted(targets, key=lambda t: -t[0] * t[1]):
            fits = [i for i, (_, _, cw, ch) in enumerate(children)
                    if cw >= target[0] and ch >= target[1] and room[i] >= target[0] * target[1]
                    and not (share[i] and (target[0], target[1]) == (cw, ch))
                    and not any((s[0], s[1]) == (cw, ch) for s in share[i])]
            if not fits:
                placed = False
                break
            pick = rng.choice(fits)
            share[pick].append(target)
            room[pick] -= target[0] * target[1]
        if not placed:
            continue
        trial = []
        if all(forced_tree(rng, x + cx, y + cy, cw, ch, allow_qt and name == "qt", part, leaf_odds, trial)
               for (cx, cy, cw, ch), part in zip(children, share)):
            out.extend(trial)
            return True
    return False


def chroma_leaf_odds(w, h):
    return {1024: 0.15, 512: 0.3, 256: 0.35, 128: 0.45, 64: 0.5, 32: 0.6}.get(w * h, 1.0)


def lm_only_leaf_odds(w, h):
    return {1024: 0.1, 512: 0.25, 256: 0.35, 128: 0.4, 64: 0.45, 32: 0.55}.get(w * h, 1.0)


def luma_leaf_odds(w, h):
    return {4096: 0.05, 2048: 0.2, 1024: 0.3, 512: 0.35, 256: 0.4, 128: 0.45, 64: 0.5, 32: 0.6}.get(w * h, 1.0)


# FIXED LAYOUTS

# One region each: 8x8 LM whose luma neighbors lie in the region memory,
# 32-wide LM_T on the region top, LM_L at the region edge and inside with
# below-left samples.
LATENCY_LAYOUT = (
    (0, 0, 32, 4, MODE_LM_T),
    (0, 4, 8, 8, MODE_OTHER), (8, 4, 8, 8, MODE_LM), (16, 4, 16, 8, MODE_OTHER),
    (0, 12, 32, 4, MODE_OTHER),
    (0, 16, 16, 8, MODE_LM_L), (0, 24, 16, 8, MODE_OTHER),
    (16, 16, 16, 8, MODE_LM_L), (16, 24, 16, 8, MODE_OTHER),
)

# CCLM after a pass-through block holding its left samples (8,0), CCLM after
# CCLM holding its left samples (16,0) and (28,20), CCLM bottom-row blocks
# that feed the CTU row below.
REVIEW_LAYOUT = (
    (0, 0, 8, 8, MODE_OTHER), (8, 0, 8, 8, MODE_LM), (16, 0, 8, 8, MODE_LM), (24, 0, 8, 8, MODE_LM_T),
    (0, 8, 8, 8, MODE_LM_L), (8, 8, 8, 8, MODE_OTHER), (16, 8, 8, 8, MODE_LM), (24, 8, 8, 8, MODE_LM_T),
    (0, 16, 8, 8, MODE_OTHER), (8, 16, 8, 8, MODE_LM_L), (16, 16, 8, 8, MODE_LM),
    (24, 16, 4, 4, MODE_OTHER), (28, 16, 4, 4, MODE_LM), (24, 20, 4, 4, MODE_LM_T), (28, 20, 4, 4, MODE_LM),
    (0, 24, 8, 8, MODE_LM), (8, 24, 8, 8, MODE_LM_T), (16, 24, 8, 8, MODE_OTHER), (24, 24, 8, 8, MODE_LM),
)


SINGLE_LAYOUT = ((0, 0, 32, 32, MODE_LM),)

# Each CCLM block takes some neighbors from a pass-through block just before
# it: the left samples of (16,0) from (8,0), the last above-right sample of
# (0,16) from (12,8), the above samples of (0,0) from the bottom strip that
# ends the region above.
WRITERS_LAYOUT = (
    (0, 0, 8, 8, MODE_LM_T), (8, 0, 8, 8, MODE_OTHER), (16, 0, 8, 8, MODE_LM), (24, 0, 8, 8, MODE_LM_L),
    (0, 8, 8, 8, MODE_OTHER), (8, 8, 4, 8, MODE_OTHER), (12, 8, 4, 8, MODE_OTHER), (0, 16, 8, 8, MODE_LM_T),
    (8, 16, 8, 8, MODE_OTHER), (16, 8, 16, 16, MODE_OTHER), (0, 24, 32, 8, MODE_OTHER),
)

# The LM_T block's above-right luma lies across a vertical luma split, so it
# arrives after the block's own luma and its above and left neighbors. The
# LM_L layouts are the transposes, with a horizontal luma split.
MASK_T_LAYOUTS = (
    ((0, 0, 16, 16, MODE_OTHER), (16, 0, 16, 16, MODE_OTHER), (0, 16, 16, 16, MODE_LM_T),
     (16, 16, 16, 16, MODE_OTHER)),
    ((0, 0, 16, 16, MODE_OTHER), (16, 0, 16, 16, MODE_OTHER), (0, 16, 8, 8, MODE_OTHER), (8, 16, 8, 8, MODE_LM_T),
     (0, 24, 8, 8, MODE_OTHER), (8, 24, 8, 8, MODE_OTHER), (16, 16, 16, 16, MODE_OTHER)),
    ((0, 0, 16, 16, MODE_OTHER), (16, 0, 16, 16, MODE_OTHER), (0, 16, 8, 8, MODE_OTHER), (8, 16, 4, 4, MODE_OTHER),
     (12, 16, 4, 4, MODE_LM_T), (8, 20, 4, 4, MODE_OTHER), (12, 20, 4, 4, MODE_OTHER), (0, 24, 16, 8, MODE_OTHER),
     (16, 16, 16, 16, MODE_OTHER)),
)


# Two 8x4 LM_T blocks at (0,4) with the same descriptor but for avail_tr. In
# the first region the 16x16 corner is split into 8x8 quarters and the first
# is halved, so the above-right samples (8..11, 3) come later. In the second
# the corner is split into 16x4 rows and the second row is halved, so they
# are decoded first. The third region starts a slice off the tile top, so
# its top blocks have no above samples although the row above is decoded.
AVAILABILITY_LAYOUTS = (
    ((0, 0, 8, 4, MODE_OTHER), (0, 4, 8, 4, MODE_LM_T), (8, 0, 8, 8, MODE_OTHER), (0, 8, 8, 8, MODE_OTHER),
     (8, 8, 8, 8, MODE_OTHER), (16, 0, 16, 16, MODE_OTHER), (0, 16, 16, 16, MODE_OTHER),
     (16, 16, 16, 16, MODE_OTHER)),
    ((0, 0, 16, 4, MODE_OTHER), (0, 4, 8, 4, MODE_LM_T), (8, 4, 8, 4, MODE_OTHER), (0, 8, 16, 4, MODE_OTHER),
     (0, 12, 16, 4, MODE_OTHER), (16, 0, 16, 16, MODE_OTHER), (0, 16, 16, 16, MODE_OTHER),
     (16, 16, 16, 16, MODE_OTHER)),
    ((0, 0, 8, 8, MODE_LM_T), (8, 0, 8, 8, MODE_LM), (0, 8, 8, 8, MODE_OTHER), (8, 8, 8, 8, MODE_OTHER),
     (16, 0, 16, 16, MODE_LM), (0, 16, 16, 16, MODE_OTHER), (16, 16, 16, 16, MODE_OTHER)),
)
AVAILABILITY_SLICE_ROW = 2

# The top-left region's last CCLM block is followed by a pass-through block
# that ends the region and covers the luma that the bench holds back. The
# top-right region reads its right column and the bottom-left region its
# bottom row.
TRAILING_LAYOUTS = (
    ((0, 0, 16, 16, MODE_OTHER), (16, 0, 16, 16, MODE_OTHER), (0, 16, 16, 8, MODE_OTHER),
     (0, 24, 8, 8, MODE_LM), (8, 24, 8, 8, MODE_OTHER), (16, 16, 16, 16, MODE_OTHER)),
    ((0, 0, 16, 16, MODE_OTHER), (16, 0, 16, 16, MODE_OTHER), (0, 16, 16, 16, MODE_LM),
     (16, 16, 16, 16, MODE_OTHER)),
    ((0, 0, 16, 16, MODE_OTHER), (16, 0, 16, 16, MODE_LM_T), (0, 16, 16, 16, MODE_OTHER),
     (16, 16, 16, 16, MODE_OTHER)),
    ((0, 0, 32, 32, MODE_OTHER),),
)


# An 8x8 LM_T block opens the region. With the samples above right decoded,
# it selects x = 2, 6, 10, 14, which lie in the even and odd words of the
# chroma above-row memories in turn. A 32x4 strip ends the region and writes
# every word of its column.
ABOVE_MACROS_LAYOUT = (
    (0, 0, 8, 8, MODE_LM_T), (0, 8, 8, 8, MODE_OTHER), (8, 0, 8, 16, MODE_OTHER), (16, 0, 16, 16, MODE_OTHER),
    (0, 16, 32, 8, MODE_OTHER), (0, 24, 32, 4, MODE_OTHER), (0, 28, 32, 4, MODE_OTHER),
)


# Tiles of 64x64 and of 128x128 CTUs in turn, as (CTU size, width, CTU rows).
# Whatever the column-store rotation at the start, a change of CTU size meets
# every value of it in both directions, and every tile of 64x64 CTUs ends in a
# region whose left edge reads a column store.
CTU_CHANGE_TILES = (
    (64, 128, 1), (128, 128, 1), (64, 192, 1), (128, 128, 1),
    (64, 128, 2), (128, 256, 1), (64, 128, 2), (128, 128, 1),
)

# CCLM blocks down the left edge of every region read the right DS column of
# the region to their left.
CTU_CHANGE_LAYOUT = (
    (0, 0, 8, 8, MODE_LM), (0, 8, 8, 8, MODE_LM_L), (0, 16, 8, 8, MODE_LM), (0, 24, 8, 8, MODE_LM_L),
    (8, 0, 8, 32, MODE_OTHER), (16, 0, 16, 32, MODE_OTHER),
)


# Region 0 ends with a 32x8 strip at the CTU bottom, and region 1, the CTU
# below, opens with 4x4 LM and LM_T blocks along its top row. The LM_T block
# at (4,0) selects x = 5, 7, 9 and 11 of the row above, so its first read
# meets the strip's bottom row on its way into the Cb and Cr above-row
# memories, where the even quad of a word waits for the odd one.
ABOVE_MERGE_LAYOUTS = (
    ((0, 0, 32, 8, MODE_OTHER), (0, 8, 32, 16, MODE_LM), (0, 24, 32, 8, MODE_OTHER)),
    tuple((x, 0, 4, 4, MODE_LM if x % 8 == 0 else MODE_LM_T) for x in range(0, 32, 4))
    + ((0, 4, 32, 4, MODE_OTHER), (0, 8, 32, 8, MODE_OTHER), (0, 16, 32, 16, MODE_OTHER)),
)


# Every region of a tile one 64x64 CTU wide opens with LM_T and LM blocks on
# its CTU top, and ends with a 32x8 strip. The top blocks select x = 1, 3, 5,
# 7, 8, 11, 13, 14, 16, 19, 21, 22, 23, 25, 27, 29 and 31 of the row above,
# which the bottom-row copy of the region above writes into the luma
# above-row memories.
ABOVE_COPY_LAYOUT = (
    (0, 0, 4, 4, MODE_LM_T), (4, 0, 8, 4, MODE_LM_T), (12, 0, 8, 4, MODE_LM_T), (20, 0, 4, 4, MODE_LM),
    (24, 0, 8, 4, MODE_LM_T), (0, 4, 32, 4, MODE_OTHER), (0, 8, 32, 8, MODE_OTHER), (0, 16, 32, 8, MODE_OTHER),
    (0, 24, 32, 8, MODE_OTHER),
)


def transpose_layout(layout):
    modes = {MODE_LM_T: MODE_LM_L, MODE_OTHER: MODE_OTHER}
    return tuple((y, x, h, w, modes[mode]) for x, y, w, h, mode in layout)


MASK_LAYOUTS = MASK_T_LAYOUTS + tuple(transpose_layout(layout) for layout in MASK_T_LAYOUTS)
MASK_SPLITS = ("vertical",) * len(MASK_T_LAYOUTS) + ("horizontal",) * len(MASK_T_LAYOUTS)


def dep4x4_layout(columns):
    if columns:
        cells = [(x, y) for x in range(0, 32, 4) for y in range(0, 32, 4)]
    else:
        cells = [(x, y) for y in range(0, 32, 4) for x in range(0, 32, 4)]
    return tuple((x, y, 4, 4, MODE_LM) for x, y in cells)


# WORKLOAD TARGETS

# every chroma size once as CCLM and once in another mode, largest first
def workload_targets(rng, count):
    targets = [(w, h, kind) for w in SIZES for h in SIZES for kind in ("cclm", "other")]
    targets.sort(key=lambda t: (-t[0] * t[1], t[0], t[2]))
    bins = [[] for _ in range(count)]
    used = [0] * count
    leftover = []
    for target in targets:
        area = target[0] * target[1]
        for i in sorted(range(count), key=lambda i: used[i]):
            # a full-region block stands alone, and half of every other region stays random
            if area == 1024 and not bins[i]:
                bins[i].append(target)
                used[i] = 1024
                break
            crossing = any((t[0] == 32 and target[1] == 32) or (t[1] == 32 and target[0] == 32) for t in bins[i])
            if area < 1024 and used[i] + area <= 512 and not crossing:
                bins[i].append(target)
                used[i] += area
                break
        else:
            leftover.append(target)
    rng.shuffle(bins)
    return bins, leftover


# AVAILABILITY

class OrderMap:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.units = [[None] * (width // 4) for _ in range(height // 4)]
        self.slices = [[None] * (width // 4) for _ in range(height // 4)]

    def mark(self, x, y, w, h, index, slice_number=0):
        for uy in range(y // 4, (y + h) // 4):
            for ux in range(x // 4, (x + w) // 4):
                self.units[uy][ux] = index
                self.slices[uy][ux] = slice_number

    def at(self, x, y):
        if not (0 <= x < self.width and 0 <= y < self.height):
            return None
        return self.units[y // 4][x // 4]

    # decoded earlier and in the same slice
    def available(self, x, y, current, slice_number=0):
        index = self.at(x, y)
        return index is not None and index < current and self.slices[y // 4][x // 4] == slice_number


def availability(order, block):
    x, y, w, h, index = block["cx"], block["cy"], block["w"], block["h"], block["index"]
    slice_number = block["region"]["slice"]
    avail_t = int(order.available(x, y - 1, index, slice_number))
    avail_l = int(order.available(x - 1, y, index, slice_number))
    top_right = 0
    while avail_t and top_right < w // 4 and order.available(x + w + 4 * top_right, y - 1, index, slice_number):
        top_right += 1
    below_left = 0
    while avail_l and below_left < h // 4 and order.available(x - 1, y + h + 4 * below_left, index, slice_number):
        below_left += 1
    return avail_t, avail_l, top_right, below_left


def neighbor_holders(order, block, mode):
    pos_top, pos_left = ref.select_positions(mode, block["w"], block["h"], block["avail_t"],
                                             block["avail_l"], 4 * block["avail_tr"], 4 * block["avail_bl"])
    points = ref.neighbor_points(block["cx"], block["cy"], pos_top, pos_left)
    return {order.at(x, y) for _, x, y in points}


def dependent(order, blocks, block, mode):
    for holder in neighbor_holders(order, block, mode):
        previous = blocks[holder]
        edge_end = previous["beat"] + previous["w"] // 2 + previous["h"] // 2 - 1
        if block["beat"] - edge_end < DEPENDENT_SLACK:
            return True
    return False


# CHROMA CONTENT

def residual_quad(rng, style):
    if style == "zero":
        return [0] * 4
    if style == "small":
        return [rng.randrange(-8, 9) for _ in range(4)]
    if style == "medium":
        return [rng.randrange(-96, 97) for _ in range(4)]
    if style == "extreme":
        return [rng.choice((-1024, -1024, 1023, 1023, rng.randrange(-1024, 1024))) for _ in range(4)]
    return [rng.randrange(-1024, 1024) for _ in range(4)]


class ChromaStyle:
    def __init__(self, rng, ds_at):
        self.kind = rng.choices(("linear", "gradient", "noise", "flat"), (6, 3, 1, 1))[0]
        self.ds_at = ds_at
        self.base = rng.randrange(0, 1024)
        self.gain = rng.randrange(-96, 97)        # 1/64 units
        self.slope_x = rng.randrange(-40, 41)     # 1/4 units
        self.slope_y = rng.randrange(-40, 41)
        self.noise = rng.choice((0, 0, 3, 12))
        self.flat = rng.choice((0, ref.SAMPLE_MAX, self.base))

    def sample(self, rng, x, y, dx, dy):
        if self.kind == "flat":
            return self.flat
        if self.kind == "noise":
            return rng.randrange(0, 1024)
        if self.kind == "linear":
            value = ((self.ds_at(x, y) - 512) * self.gain) // 64 + self.base
        else:
            value = self.base + (self.slope_x * dx + self.slope_y * dy) // 4
        if self.noise:
            value += rng.randrange(-self.noise, self.noise + 1)
        return ref.clip1(value)


def chroma_beats(rng, block, ds_at):
    order = ref.travel_order(block["w"] // 2, block["h"] // 2)
    beats = []
    if block["mode"] != MODE_OTHER:
        style = rng.choices(("zero", "small", "medium", "full", "extreme"), (3, 5, 3, 1, 1))[0]
        for _ in order:
            beats.append(ref.ChromaBeat(tuple(residual_quad(rng, style)), tuple(residual_quad(rng, style))))
        return beats
    styles = (ChromaStyle(rng, ds_at), ChromaStyle(rng, ds_at))
    for qx, qy in order:
        quads = []
        for style in styles:
            quad = []
            for index in range(4):
                dx = 2 * qx + (index & 1)
                dy = 2 * qy + (index >> 1)
                quad.append(style.sample(rng, block["cx"] + dx, block["cy"] + dy, dx, dy))
            quads.append(tuple(quad))
        beats.append(ref.ChromaBeat(quads[0], quads[1]))
    return beats


# LUMA ORDER

def morton(x, y):
    code = 0
    for bit in range(4):
        code |= ((x >> bit) & 1) << (2 * bit)
        code |= ((y >> bit) & 1) << (2 * bit + 1)
    return code


# two luma units of half the region, each in z-order
def split_luma_order(split):
    if split == "vertical":
        units = ((0, 0, 8, 16), (8, 0, 8, 16))
    else:
        units = ((0, 0, 16, 8), (0, 8, 16, 8))
    sequence = []
    for x0, y0, width, height in units:
        inside = [(x0 + i, y0 + j) for j in range(height) for i in range(width)]
        sequence.extend(sorted(inside, key=lambda c: morton(*c)))
    return sequence


def luma_order(rng, order_kind):
    cells = [(x, y) for y in range(16) for x in range(16)]
    if order_kind == "z":
        return sorted(cells, key=lambda c: morton(*c))
    units = []
    random_tree(rng, 0, 0, 64, 64, True, luma_leaf_odds, 4, units)
    sequence = []
    for unit in units:
        inside = [(unit["x"] // 4 + i, unit["y"] // 4 + j)
                  for j in range(unit["h"] // 4) for i in range(unit["w"] // 4)]
        if order_kind == "mixed" and rng.random() < 0.5:
            inside.sort(key=lambda c: morton(*c))
        sequence.extend(inside)
    return sequence


# CASE BUILD

def build_case(args):
    rng = random.Random(args.seed)
    regions = make_regions(args.ctu, args.tile_width, args.rows)
    if args.regions:
        regions = regions[:args.regions]
    if args.mix == "availability":
        for region in regions:
            region["slice"] = int(region["ctu_row"] >= AVAILABILITY_SLICE_ROW)
    tile_height = args.rows * args.ctu
    luma = [[0] * args.tile_width for _ in range(tile_height)]
    flat_value = rng.randrange(0, 1024)
    for region in regions:
        fill_region_luma(rng, luma, region, args.mix, flat_value)

    # chroma partition in decoding order
    targets = None
    if args.mix == "workload":
        targets, leftover = workload_targets(rng, len(regions))
        if leftover:
            print("%d of %d size targets left to chance, no room" % (len(leftover), 2 * len(SIZES) ** 2))
    blocks = []
    for region in regions:
        leaves = []
        if args.mix == "latency":
            layout = LATENCY_LAYOUT
        elif args.mix == "review":
            layout = REVIEW_LAYOUT
        elif args.mix == "dep4x4":
            layout = dep4x4_layout(rng.random() < 0.5)
        elif args.mix == "single":
            layout = SINGLE_LAYOUT
        elif args.mix == "writers":
            layout = WRITERS_LAYOUT
        elif args.mix == "availability":
            layout = AVAILABILITY_LAYOUTS[region["seq"] % len(AVAILABILITY_LAYOUTS)]
        elif args.mix == "trailing":
            layout = TRAILING_LAYOUTS[region["seq"] % len(TRAILING_LAYOUTS)]
        elif args.mix == "mask":
            layout = MASK_LAYOUTS[region["seq"] % len(MASK_LAYOUTS)]
        elif args.mix == "above_macros":
            layout = ABOVE_MACROS_LAYOUT
        elif args.mix == "above_copy":
            layout = ABOVE_COPY_LAYOUT
        elif args.mix == "above_merge":
            layout = ABOVE_MERGE_LAYOUTS[region["seq"] % len(ABOVE_MERGE_LAYOUTS)]
        else:
            layout = None
        if layout:
            leaves = [{"x": x, "y": y, "w": w, "h": h, "mode": mode} for x, y, w, h, mode in layout]
        elif targets is not None:
            wanted = list(targets[region["seq"]])
            while True:
                for _ in range(200):
                    leaves = []
                    if forced_tree(rng, 0, 0, 32, 32, True, wanted, chroma_leaf_odds, leaves):
                        break
                else:
                    dropped = wanted.pop()
                    print("size %dx%d %s left to chance, no tree" % dropped)
                    continue
                break
        else:
            odds = lm_only_leaf_odds if args.mix == "lm_only" else chroma_leaf_odds
            random_tree(rng, 0, 0, 32, 32, True, odds, 4, leaves)
        for leaf in leaves:
            leaf["region"] = region
            leaf["cx"] = region["lx"] // 2 + leaf["x"]
            leaf["cy"] = region["ly"] // 2 + leaf["y"]
            leaf["index"] = len(blocks)
            blocks.append(leaf)
        blocks[-1]["last"] = 1

    order = OrderMap(args.tile_width // 2, tile_height // 2)
    beat = 0
    for block in blocks:
        order.mark(block["cx"], block["cy"], block["w"], block["h"], block["index"], block["region"]["slice"])
        block["beat"] = beat
        beat += (block["w"] // 2) * (block["h"] // 2)
    for block in blocks:
        block["avail_t"], block["avail_l"], block["avail_tr"], block["avail_bl"] = availability(order, block)

    # modes
    dependent_count = Counter()
    for block in blocks:
        region = block["region"]["seq"]
        if "mode" in block:
            mode = block["mode"]
        elif args.mix == "lm_only":
            mode = rng.choice(CCLM_MODES)
        elif block.get("target") == "cclm":
            mode = rng.choice(CCLM_MODES)
        elif block.get("target") == "other":
            mode = MODE_OTHER
        else:
            mode = rng.choice(CCLM_MODES) if rng.random() < 0.5 else MODE_OTHER
        if args.mix == "workload" and mode != MODE_OTHER and dependent(order, blocks, block, mode):
            if dependent_count[region] >= 2:
                choices = [m for m in CCLM_MODES if not dependent(order, blocks, block, m)]
                if choices:
                    mode = rng.choice(choices)
                elif block.get("target") != "cclm":
                    mode = MODE_OTHER
        block["mode"] = mode
        block["dependent"] = mode != MODE_OTHER and dependent(order, blocks, block, mode)
        block["previous_holds"] = (mode != MODE_OTHER
                                   and block["index"] - 1 in neighbor_holders(order, block, mode))
        if block["dependent"]:
            dependent_count[region] += 1

    # chroma data
    def ds_at(x, y):
        return ref.ds(lambda lx, ly: luma[ly][lx], x, y)

    for block in blocks:
        block["beats"] = chroma_beats(rng, block, ds_at)

    # luma stream
    luma_blocks = {}
    for region in regions:
        stream = []
        if args.mix == "mask":
            cells = split_luma_order(MASK_SPLITS[region["seq"] % len(MASK_SPLITS)])
        else:
            cells = luma_order(rng, args.luma_order)
        for number, (bx, by) in enumerate(cells):
            samples = tuple(luma[region["ly"] + 4 * by + j][region["lx"] + 4 * bx + i]
                            for j in range(4) for i in range(4))
            stream.append(ref.LumaBlock(region["tag"], int(number == 0), bx, by, region["col"],
                                        region["quad"], int(args.ctu == 128), region["tile_top"], samples))
        luma_blocks[region["seq"]] = stream

    descriptors = {}
    for block in blocks:
        descriptors[block["index"]] = ref.Descriptor(
            block["region"]["tag"], block["x"] // 4, block["y"] // 4,
            SIZES.index(block["w"]), SIZES.index(block["h"]), block["mode"],
            block["avail_t"], block["avail_l"], block["avail_tr"], block["avail_bl"],
            block.get("last", 0))
    return regions, blocks, luma_blocks, descriptors


# A stream of several tiles, each with its own planes and decoding order.
def build_ctu_change_case(args):
    rng = random.Random(args.seed)
    regions = []
    blocks = []
    luma_blocks = {}
    descriptors = {}
    beat = 0
    for ctu, tile_width, rows in CTU_CHANGE_TILES:
        tile_regions = make_regions(ctu, tile_width, rows)
        for region in tile_regions:
            region["seq"] += len(regions)
            region["tag"] = region["seq"] % 4
        regions.extend(tile_regions)
        tile_height = rows * ctu
        luma = [[0] * tile_width for _ in range(tile_height)]
        for region in tile_regions:
            fill_region_luma(rng, luma, region, args.mix, 0)

        tile_blocks = []
        for region in tile_regions:
            for x, y, w, h, mode in CTU_CHANGE_LAYOUT:
                block = {"x": x, "y": y, "w": w, "h": h, "mode": mode, "region": region,
                         "cx": region["lx"] // 2 + x, "cy": region["ly"] // 2 + y, "index": len(blocks)}
                blocks.append(block)
                tile_blocks.append(block)
            blocks[-1]["last"] = 1

        order = OrderMap(tile_width // 2, tile_height // 2)
        for block in tile_blocks:
            order.mark(block["cx"], block["cy"], block["w"], block["h"], block["index"])
            block["beat"] = beat
            beat += (block["w"] // 2) * (block["h"] // 2)
        for block in tile_blocks:
            block["avail_t"], block["avail_l"], block["avail_tr"], block["avail_bl"] = availability(order, block)
            mode = block["mode"]
            block["dependent"] = mode != MODE_OTHER and dependent(order, blocks, block, mode)
            block["previous_holds"] = (mode != MODE_OTHER
                                       and block["index"] - 1 in neighbor_holders(order, block, mode))

        def ds_at(x, y, luma=luma):
            return ref.ds(lambda lx, ly: luma[ly][lx], x, y)

        for block in tile_blocks:
            block["beats"] = chroma_beats(rng, block, ds_at)
            descriptors[block["index"]] = ref.Descriptor(
                block["region"]["tag"], block["x"] // 4, block["y"] // 4,
                SIZES.index(block["w"]), SIZES.index(block["h"]), block["mode"],
                block["avail_t"], block["avail_l"], block["avail_tr"], block["avail_bl"],
                block.get("last", 0))

        for region in tile_regions:
            stream = []
            for number, (bx, by) in enumerate(luma_order(rng, args.luma_order)):
                samples = tuple(luma[region["ly"] + 4 * by + j][region["lx"] + 4 * bx + i]
                                for j in range(4) for i in range(4))
                stream.append(ref.LumaBlock(region["tag"], int(number == 0), bx, by, region["col"],
                                            region["quad"], int(ctu == 128), region["tile_top"], samples))
            luma_blocks[region["seq"]] = stream
    return regions, blocks, luma_blocks, descriptors


# OUTPUT

def write_case(args, command, regions, blocks, luma_blocks, descriptors):
    luma_stream = [b for region in regions for b in luma_blocks[region["seq"]]]
    desc_stream = [descriptors[b["index"]] for b in blocks]
    beat_stream = [beat for b in blocks for beat in b["beats"]]
    luma_out, chroma_out = ref.run_streams(luma_stream, desc_stream, beat_stream)

    heading = "# generated by model/gen_cases.py: %s\n" % command
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".stim", "w") as stim:
        stim.write(heading)
        stim.write("# L tag first x y col quad ctu128 tile_top data\n")
        stim.write("# D tag x y w h mode avail_t avail_l avail_tr avail_bl last\n")
        stim.write("# C data\n")
        by_region = {}
        for block in blocks:
            by_region.setdefault(block["region"]["seq"], []).append(block)
        for region in regions:
            stim.write("R region %d col %d quad %d ctu_row %d\n"
                       % (region["seq"], region["col"], region["quad"], region["ctu_row"]))
            for luma_block in luma_blocks[region["seq"]]:
                stim.write(ref.format_luma("L", luma_block) + "\n")
            for block in by_region.get(region["seq"], []):
                d = descriptors[block["index"]]
                stim.write("D %d %d %d %d %d %d %d %d %d %d %d\n" % (
                    d.tag, d.x, d.y, d.w, d.h, d.mode, d.avail_t, d.avail_l, d.avail_tr, d.avail_bl, d.last))
                for beat in block["beats"]:
                    stim.write("C %s\n" % ref.to_hex(beat.data(), 22))

    with open(args.out + ".exp", "w") as exp:
        exp.write(heading)
        if args.luma_exp:
            exp.write("# Y tag first x y col quad ctu128 tile_top data\n")
            for luma_block in luma_out:
                exp.write(ref.format_luma("Y", luma_block) + "\n")
        else:
            exp.write("# dbf_luma carries the L records of the stimulus unchanged and in order\n")
        exp.write("# E tag qx qy first last data\n")
        for beat in chroma_out:
            exp.write(ref.format_output(beat) + "\n")
    return chroma_out


def print_histogram(args, regions, blocks):
    sizes = ["%dx%d" % (w, h) for w in SIZES for h in SIZES]
    names = [ref.MODE_NAMES[m] for m in (MODE_LM, MODE_LM_L, MODE_LM_T, MODE_OTHER)]
    table = Counter(("%dx%d" % (b["w"], b["h"]), ref.MODE_NAMES[b["mode"]]) for b in blocks)
    print("case %s: mix %s, %d regions, %d chroma blocks, %d beats"
          % (args.out, args.mix, len(regions), len(blocks), sum(len(b["beats"]) for b in blocks)))
    print("%-6s" % "size" + "".join("%7s" % n for n in names) + "%7s" % "total")
    for size in sizes:
        counts = [table[(size, n)] for n in names]
        if sum(counts):
            print("%-6s" % size + "".join("%7d" % c for c in counts) + "%7d" % sum(counts))
    totals = [sum(table[(s, n)] for s in sizes) for n in names]
    print("%-6s" % "total" + "".join("%7d" % c for c in totals) + "%7d" % sum(totals))
    cclm_beats = sum(len(b["beats"]) for b in blocks if b["mode"] != MODE_OTHER)
    per_region = Counter(b["region"]["seq"] for b in blocks if b["dependent"])
    print("CCLM beats %d of %d; dependent CCLM blocks %d, at most %d in a region"
          % (cclm_beats, sum(len(b["beats"]) for b in blocks), sum(per_region.values()),
             max(per_region.values(), default=0)))
    tight = Counter(b["region"]["seq"] for b in blocks if b["w"] == 4 and b["h"] == 4 and b["previous_holds"])
    print("4x4 CCLM blocks with a neighbor in the block just before: %d, at most %d in a region"
          % (sum(tight.values()), max(tight.values(), default=0)))


def parse_args(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--ctu", type=int, choices=(64, 128), default=128, help="the ctu_change mix sets its own tiles")
    parser.add_argument("--tile-width", type=int, default=256)
    parser.add_argument("--rows", type=int, default=2)
    parser.add_argument("--regions", type=int, default=0, help="keep only the first N regions")
    parser.add_argument("--mix", choices=MIXES, default="random")
    parser.add_argument("--luma-order", choices=("z", "cu-raster", "mixed"), default="z",
                        help="the mask mix sets its own order")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--luma-exp", action="store_true", help="also write Y records for dbf_luma")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    if not 64 <= args.tile_width <= 4096 or args.tile_width % args.ctu:
        parser.error("tile width must be a multiple of the CTU size from 64 to 4096")
    if args.rows < 1:
        parser.error("at least one CTU row")
    return args


def main(argv):
    args = parse_args(argv)
    command = "python3 model/gen_cases.py " + " ".join(shlex.quote(a) for a in argv)
    build = build_ctu_change_case if args.mix == "ctu_change" else build_case
    regions, blocks, luma_blocks, descriptors = build(args)
    write_case(args, command, regions, blocks, luma_blocks, descriptors)
    print_histogram(args, regions, blocks)


if __name__ == "__main__":
    main(sys.argv[1:])
