import dataclasses
import os
import shlex
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cclm_ref as ref
import gen_cases
from cclm_ref import MODE_OTHER, MODE_LM, MODE_LM_L, MODE_LM_T

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPO, "tests", "cases")


class DivisionTable(unittest.TestCase):

    def test_values(self):
        # ITU-T H.266, clause 8.4.5.2.13, divSigTable
        self.assertEqual(ref.DIV_SIG_TABLE, (0, 7, 6, 5, 5, 4, 4, 3, 3, 2, 2, 1, 1, 1, 1, 0))

    def test_reciprocal(self):
        # (8 + v) / 16 approximates 16 / (16 + n) to half a step
        for norm_diff in range(1, 16):
            value = (ref.DIV_SIG_TABLE[norm_diff] | 8) / 16
            self.assertLess(abs(value - 16 / (16 + norm_diff)), 1 / 32)


class Downsample(unittest.TestCase):

    def setUp(self):
        rows = [[10, 20, 30, 40],
                [50, 60, 70, 80]]
        self.luma = lambda x, y: rows[y][x]

    def test_six_tap_left_edge(self):
        # (10 + 50 + 2*10 + 2*50 + 20 + 60 + 4) >> 3, column -1 padded from column 0
        self.assertEqual(ref.ds(self.luma, 0, 0), 33)

    def test_six_tap_inside(self):
        # (20 + 60 + 2*30 + 2*70 + 40 + 80 + 4) >> 3
        self.assertEqual(ref.ds(self.luma, 1, 0), 50)

    def test_one_row(self):
        # (50 + 2*50 + 60 + 2) >> 2 and (20 + 2*30 + 40 + 2) >> 2
        self.assertEqual(ref.ds1(self.luma, 0, 1), 53)
        self.assertEqual(ref.ds1(self.luma, 1, 0), 30)


class Selection(unittest.TestCase):

    def test_lm_both_sides(self):
        # numIs4N = 0: startPos 2, pickStep 4, two from each side
        self.assertEqual(ref.select_positions(MODE_LM, 8, 8, 1, 1, 0, 0), ([2, 6], [2, 6]))

    def test_lm_left_only(self):
        # numIs4N = 1: four left samples of a 4x4 block
        self.assertEqual(ref.select_positions(MODE_LM, 4, 4, 0, 1, 0, 0), ([], [0, 1, 2, 3]))

    def test_lm_t_above_right(self):
        # numSampT = 32 + Min(32, 4) = 36: startPos 4, pickStep 9
        self.assertEqual(ref.select_positions(MODE_LM_T, 32, 4, 1, 1, 32, 0), ([4, 13, 22, 31], []))

    def test_lm_l_below_left(self):
        # numSampL = 8 + Min(8, 16) = 16: startPos 2, pickStep 4
        self.assertEqual(ref.select_positions(MODE_LM_L, 16, 8, 1, 1, 0, 8), ([], [2, 6, 10, 14]))

    def test_lm_t_unavailable(self):
        self.assertEqual(ref.select_positions(MODE_LM_T, 16, 16, 0, 1, 0, 16), ([], []))

    def test_lm_t_8x4_above_right(self):
        # numSampT = 8 + Min(0, 4) = 8: startPos 1, pickStep 2; 8 + Min(8, 4) = 12: pickStep 3
        self.assertEqual(ref.select_positions(MODE_LM_T, 8, 4, 1, 0, 0, 0), ([1, 3, 5, 7], []))
        self.assertEqual(ref.select_positions(MODE_LM_T, 8, 4, 1, 0, 8, 0), ([1, 4, 7, 10], []))

    def test_above_first(self):
        points = ref.neighbor_points(8, 8, [2, 6], [2, 6])
        self.assertEqual(points, [("above", 10, 7), ("above", 14, 7), ("left", 7, 10), ("left", 7, 14)])

    def test_duplicate_two(self):
        # cnt == 2: s0, s1 become s1, s0, s1, s0
        self.assertEqual(ref.duplicate_two([3, 7]), [7, 3, 7, 3])
        self.assertEqual(ref.duplicate_two([1, 2, 3, 4]), [1, 2, 3, 4])


class Derivation(unittest.TestCase):

    def test_worked_slope(self):
        # minY (300+320+1)>>1 = 310, maxY (480+500+1)>>1 = 490, diff 180, x = 7,
        # normDiff 6, x = 8, minC 230, maxC 390, diffC 160, y = 8,
        # a = (160*12 + 128) >> 8 = 8, k = 3, b = 230 - ((8*310) >> 3) = -80
        cb, cr = ref.derive_model([300, 500, 320, 480], [200, 400, 260, 380], [200, 400, 260, 380])
        self.assertEqual(cb, (8, 3, -80))
        self.assertEqual(cr, (8, 3, -80))
        self.assertEqual(ref.lane(400, cb, 0), (320, 320))

    def test_saturated_slope(self):
        # diff 1, x = 0, normDiff 0; diffC -600, y = 10; 3 + x - y < 1, so
        # k = 1 and a = Sign(-5) * 15 = -15; b = 700 - ((-15*100) >> 1) = 1450
        cb, _ = ref.derive_model([100, 101, 100, 101], [700, 100, 700, 100], [0, 0, 0, 0])
        self.assertEqual(cb, (-15, 1, 1450))
        self.assertEqual(ref.lane(100, cb, 0)[0], 700)
        self.assertEqual(ref.lane(101, cb, 0)[0], 692)

    def test_flat_luma(self):
        # diff 0: a = 0, k = 0, b = minC = (10 + 30 + 1) >> 1
        cb, _ = ref.derive_model([512] * 4, [10, 20, 30, 40], [0] * 4)
        self.assertEqual(cb, (0, 0, 20))

    def test_no_samples(self):
        self.assertEqual(ref.derive_model([], [], []), ((0, 0, 512), (0, 0, 512)))

    def test_tie_order(self):
        # luma 0, 0, 1, 0: the fourth swap exchanges minGrpIdx[1] and maxGrpIdx[0],
        # so the minimum pair is indices 0 and 1
        self.assertEqual(ref.order_pairs([0, 0, 1, 0]), ([0, 1], [2, 3]))
        cb, _ = ref.derive_model([0, 0, 1, 0], [0, 10, 100, 1000], [0] * 4)
        # minC 5, maxC 550, diff 1, diffC 545, y = 10: a = Sign * 15, k = 1
        self.assertEqual(cb, (15, 1, 5))

    def test_clips(self):
        self.assertEqual(ref.lane(1023, (15, 1, 600), 0), (1023, 1023))
        self.assertEqual(ref.lane(0, (-15, 1, -4), 100), (0, 100))
        self.assertEqual(ref.lane(500, (0, 0, 500), -1024), (500, 0))
        self.assertEqual(ref.lane(500, (0, 0, 500), 1023), (500, 1023))


class BeatOrder(unittest.TestCase):

    def test_4x4(self):
        self.assertEqual(ref.travel_order(2, 2), [(0, 1), (1, 1), (1, 0), (0, 0)])

    def test_8x8(self):
        self.assertEqual(ref.travel_order(4, 4), [
            (0, 3), (1, 3), (2, 3), (3, 3), (3, 2), (3, 1), (3, 0),
            (0, 0), (1, 0), (2, 0), (0, 1), (1, 1), (2, 1), (0, 2), (1, 2), (2, 2)])

    def test_every_quad_once(self):
        for quads_wide in (2, 4, 8, 16):
            for quads_high in (2, 4, 8, 16):
                order = ref.travel_order(quads_wide, quads_high)
                self.assertEqual(sorted(order), [(x, y) for x in range(quads_wide) for y in range(quads_high)])


class Ports(unittest.TestCase):

    def region(self, value=400):
        cells = sorted(((x, y) for y in range(16) for x in range(16)), key=lambda c: gen_cases.morton(*c))
        return [ref.LumaBlock(0, int(n == 0), x, y, 0, 0, 0, 1, (value,) * 16) for n, (x, y) in enumerate(cells)]

    def test_pass_through_then_lm(self):
        model = ref.CclmSync()
        for block in self.region():
            model.push_luma(block)
        recon = ref.ChromaBeat((100, 200, 300, 400), (5, 6, 7, 8))
        model.push_descriptor(ref.Descriptor(0, 0, 0, 0, 0, MODE_OTHER, 0, 0, 0, 0, 0))
        for _ in range(4):
            model.push_cdata(recon)

        # flat luma: a = 0 and b = minC, the mean of selected samples 0 and 2 (rows 0 and 2
        # of column 3, Cb 200, Cr 6)
        model.push_descriptor(ref.Descriptor(0, 1, 0, 0, 0, MODE_LM, 0, 1, 0, 0, 1))
        for _ in range(4):
            model.push_cdata(ref.ChromaBeat((0, 0, 0, 0), (-10, 0, 0, 2000 - 2048)))
        _, chroma = model.finish()
        self.assertEqual([(b.qx, b.qy, b.first, b.last) for b in chroma[4:]],
                         [(2, 1, 1, 0), (3, 1, 0, 0), (3, 0, 0, 0), (2, 0, 0, 1)])
        self.assertEqual(chroma[4].cb, (200, 200, 200, 200))
        self.assertEqual(chroma[4].cr, (0, 6, 6, 0))
        self.assertEqual(chroma[0].data(), ref.pack((100, 200, 300, 400), 10) | (ref.pack((5, 6, 7, 8), 10) << 40))

    def test_luma_order(self):
        model = ref.CclmSync()
        blocks = self.region()
        model.push_luma(blocks[0])
        with self.assertRaises(ref.StreamError):
            model.push_luma(blocks[4])   # (2, 0) before (1, 0)

    def test_wrong_availability(self):
        model = ref.CclmSync()
        for block in self.region():
            model.push_luma(block)
        model.push_descriptor(ref.Descriptor(0, 0, 0, 0, 0, MODE_LM, 0, 1, 0, 0, 0))
        with self.assertRaises(ref.StreamError):
            for _ in range(4):
                model.push_cdata(ref.ChromaBeat((0,) * 4, (0,) * 4))


class Generator(unittest.TestCase):

    def generate(self, folder, argv):
        out = os.path.join(folder, "case")
        gen_cases.main(argv + ["--out", out])
        with open(out + ".stim") as stim, open(out + ".exp") as exp:
            return stim.readlines(), exp.readlines()

    def test_deterministic(self):
        argv = ["--mix", "random", "--ctu", "64", "--tile-width", "128", "--rows", "1",
                "--luma-order", "mixed", "--seed", "7"]
        with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
            with open(os.devnull, "w") as sink:
                saved, sys.stdout = sys.stdout, sink
                try:
                    one = self.generate(first, argv)
                    two = self.generate(second, argv)
                finally:
                    sys.stdout = saved
        self.assertEqual(one[0][1:], two[0][1:])
        self.assertEqual(one[1][1:], two[1][1:])
        luma, descriptors, beats = ref.parse_stim(one[0])
        _, chroma = ref.run_streams(luma, descriptors, beats)
        self.assertEqual([ref.format_output(b) + "\n" for b in chroma], [l for l in one[1] if l.startswith("E")])

    def test_committed_cases(self):
        names = sorted(n[:-5] for n in os.listdir(CASES) if n.endswith(".stim"))
        self.assertTrue(names)
        for name in names:
            with open(os.path.join(CASES, name + ".stim")) as handle:
                stim = handle.readlines()
            with open(os.path.join(CASES, name + ".exp")) as handle:
                exp = handle.readlines()
            heading = "# generated by model/gen_cases.py: python3 model/gen_cases.py "
            self.assertTrue(stim[0].startswith(heading), name)
            argv = shlex.split(stim[0][len(heading):])
            out = argv.index("--out")
            del argv[out:out + 2]
            with tempfile.TemporaryDirectory() as folder, open(os.devnull, "w") as sink:
                saved, sys.stdout = sys.stdout, sink
                try:
                    again = self.generate(folder, argv)
                finally:
                    sys.stdout = saved
            self.assertEqual(again[0][1:], stim[1:], name)
            self.assertEqual(again[1][1:], exp[1:], name)


class Availability(unittest.TestCase):

    def descriptors(self):
        argv = ["--mix", "availability", "--ctu", "64", "--tile-width", "64", "--rows", "3", "--seed", "1"]
        with tempfile.TemporaryDirectory() as folder, open(os.devnull, "w") as sink:
            saved, sys.stdout = sys.stdout, sink
            try:
                gen_cases.main(argv + ["--out", os.path.join(folder, "case")])
            finally:
                sys.stdout = saved
            with open(os.path.join(folder, "case.stim")) as stim:
                _, descriptors, _ = ref.parse_stim(stim.readlines())
        return descriptors

    def test_decoding_order(self):
        # the 8x4 LM_T blocks at (0,4) of the first two regions differ only in tag and avail_tr
        blocks = [d for d in self.descriptors() if (d.x, d.y, d.w, d.h, d.mode) == (0, 1, 1, 0, MODE_LM_T)]
        self.assertEqual(len(blocks), 2)
        self.assertEqual((blocks[0].avail_tr, blocks[1].avail_tr), (0, 2))
        self.assertEqual(dataclasses.replace(blocks[0], tag=0, avail_tr=0),
                         dataclasses.replace(blocks[1], tag=0, avail_tr=0))

    def test_slice_start(self):
        # the third region starts a slice, so its top row has no above samples off the tile top
        top = [d for d in self.descriptors() if d.tag == 2 and d.y == 0]
        self.assertTrue(top)
        self.assertTrue(all(d.avail_t == 0 and d.avail_tr == 0 for d in top))


class AboveMacros(unittest.TestCase):

    def test_selected_words(self):
        # from the second CTU row each LM_T block selects two words of each chroma above-row memory
        argv = ["--mix", "above_macros", "--ctu", "64", "--tile-width", "128", "--rows", "2", "--seed", "1"]
        with tempfile.TemporaryDirectory() as folder, open(os.devnull, "w") as sink:
            saved, sys.stdout = sys.stdout, sink
            try:
                gen_cases.main(argv + ["--out", os.path.join(folder, "case")])
            finally:
                sys.stdout = saved
            with open(os.path.join(folder, "case.stim")) as stim:
                _, descriptors, _ = ref.parse_stim(stim.readlines())
        blocks = [d for d in descriptors if d.mode == MODE_LM_T and d.tag >= 2]
        self.assertEqual(len(blocks), 2)
        for block in blocks:
            top, left = ref.select_positions(block.mode, 4 << block.w, 4 << block.h, block.avail_t, block.avail_l,
                                             4 * block.avail_tr, 4 * block.avail_bl)
            self.assertEqual((top, left), ([2, 6, 10, 14], []))
            self.assertEqual([(x >> 2) & 1 for x in top], [0, 1, 0, 1])



class TileChange(unittest.TestCase):

    def test_own_tile_planes(self):
        # chroma of the first tile gives the same output whether or not the next tile's luma came first
        path = os.path.join(CASES, "ctu_change.stim")
        with open(path) as stim:
            luma, descriptors, beats = ref.parse_stim(stim.readlines())
        second = next(i for i, b in enumerate(luma) if i and b.first and b.tile_top and b.col == 0 and b.quad == 0)
        regions = sum(b.first for b in luma[:second])
        count = [i for i, d in enumerate(descriptors) if d.last][regions - 1] + 1
        beat_count = sum(d.beats for d in descriptors[:count])
        _, alone = ref.run_streams(luma[:second], descriptors[:count], beats[:beat_count])
        _, together = ref.run_streams(luma, descriptors, beats)
        self.assertNotEqual(luma[0].ctu128, luma[second].ctu128)
        self.assertEqual(together[:len(alone)], alone)


if __name__ == "__main__":
    unittest.main()
