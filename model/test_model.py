"""Hand-computed checks of the model's filter arithmetic and field packing."""

import os
import random
import sys
import tempfile
import unittest

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lfs_model as model  # noqa: E402

WIDE_OPEN = (128, 400, 8)


class Thresholds(unittest.TestCase):
    def test_sharpness_zero(self):
        self.assertEqual(model.thresholds(32, 0), (128, 400, 8))

    def test_sharpness_caps_limit(self):
        # limit 32 >> 1 = 16, capped at 9 - 3
        self.assertEqual(model.thresholds(32, 3), (24, 296, 8))

    def test_limit_floor(self):
        self.assertEqual(model.thresholds(5, 7), (4, 60, 0))
        self.assertEqual(model.thresholds(0, 0), (4, 20, 0))


class Narrow(unittest.TestCase):
    def test_without_hev(self):
        p, q, decision = model.filter_line([500, 500], [520, 520], 4, WIDE_OPEN)
        self.assertEqual((p, q, decision), ([507, 504], [512, 516], "narrow"))

    def test_with_hev(self):
        p, q, decision = model.filter_line([500, 520], [530, 530], 4, WIDE_OPEN)
        self.assertEqual((p, q, decision), ([510, 520], [520, 530], "narrow_hev"))

    def test_negative_filter_rounds_down(self):
        # f = -90, so f1 = -86 >> 3 = -11 and f2 = -87 >> 3 = -11
        p, q, _ = model.filter_line([530, 530], [500, 500], 4, WIDE_OPEN)
        self.assertEqual((p, q), ([519, 525], [511, 505]))

    def test_clamps(self):
        p, q = model.narrow_filter([0, 0], [1023, 1023], True)
        self.assertEqual((p, q), ([63, 0], [960, 1023]))

    def test_blimit_is_inclusive(self):
        # 2 * 160 + (160 >> 1) is exactly the blimit of 400
        _, _, decision = model.filter_line([100, 100], [260, 260], 4, WIDE_OPEN)
        self.assertEqual(decision, "narrow")
        _, _, decision = model.filter_line([100, 100], [261, 261], 4, WIDE_OPEN)
        self.assertEqual(decision, "off")


class Wide(unittest.TestCase):
    def test_six_tap(self):
        p, q, decision = model.filter_line([100] * 3, [108] * 3, 6, WIDE_OPEN)
        self.assertEqual((p, q, decision), ([103, 101, 100], [105, 107, 108], "tap6"))

    def test_flat_threshold_is_inclusive(self):
        _, _, decision = model.filter_line([100, 104, 104], [108] * 3, 6, WIDE_OPEN)
        self.assertEqual(decision, "tap6")
        _, _, decision = model.filter_line([100, 105, 105], [108] * 3, 6, WIDE_OPEN)
        self.assertEqual(decision, "narrow")

    def test_eight_tap(self):
        p, q, decision = model.filter_line([100] * 4, [116] * 4, 8, WIDE_OPEN)
        self.assertEqual((p, q, decision), ([106, 104, 102, 100], [110, 112, 114, 116], "tap8"))

    def test_fourteen_tap(self):
        p, q, decision = model.filter_line([200] * 7, [216] * 7, 14, WIDE_OPEN)
        self.assertEqual(p, [207, 205, 204, 203, 202, 201, 200])
        self.assertEqual(q, [209, 211, 212, 213, 214, 215, 216])
        self.assertEqual(decision, "tap14")

    def test_fourteen_falls_back_to_eight(self):
        p, q, decision = model.filter_line([200, 200, 200, 200, 210, 210, 210], [216] * 7, 14, WIDE_OPEN)
        self.assertEqual(decision, "tap14_to_8")
        self.assertEqual(p, [206, 204, 202, 200, 210, 210, 210])
        self.assertEqual(q, [210, 212, 214, 216, 216, 216, 216])

    def test_fourteen_falls_back_to_narrow(self):
        _, _, decision = model.filter_line([200, 200, 200, 206, 206, 206, 206], [216] * 7, 14, WIDE_OPEN)
        self.assertEqual(decision, "tap14_to_narrow")


def generic_wide_filter(p, q, n, log2_size, inner):
    """The wide filter as a loop over taps, in the form of the AV1 specification, section 7.14.6.4.

    Sample k of the line is q(k) for k >= 0 and p(-k - 1) below. Taps within
    inner of the output sample weigh 2, and reads past p(n) or q(n) repeat them.
    """
    def sample(k):
        k = max(-(n + 1), min(n, k))
        return q[k] if k >= 0 else p[-k - 1]

    out = {}
    for i in range(-n, n):
        total = 0
        for j in range(-n, n + 1):
            total += sample(i + j) * (2 if abs(j) <= inner else 1)
        out[i] = (total + (1 << (log2_size - 1))) >> log2_size
    new_p = [out[-k - 1] if k < n else p[k] for k in range(len(p))]
    new_q = [out[k] if k < n else q[k] for k in range(len(q))]
    return new_p, new_q


class WrittenTaps(unittest.TestCase):
    """The written-out taps against the loop form, on random lines."""

    def test_against_loop_form(self):
        rng = random.Random(7)
        for n, log2_size, inner, depth in ((2, 3, 1, 3), (3, 3, 0, 4), (6, 4, 1, 7)):
            for _ in range(2000):
                p = [rng.randrange(1024) for _ in range(depth)]
                q = [rng.randrange(1024) for _ in range(depth)]
                self.assertEqual(model.wide_filter(p, q, n), generic_wide_filter(p, q, n, log2_size, inner))


class Fields(unittest.TestCase):
    def test_record_round_trip(self):
        record = model.Record(64, 16, 32, 4, 1, 0, 1, 1)
        self.assertEqual(model.Record.unpack(record.pack() | 0xC000), record)
        with self.assertRaises(model.ModelError):
            model.Record(4, 4, 64, 4, 0, 0, 0, 0).pack()

    def test_signed_deltas(self):
        self.assertEqual(model.signed7(0x40), -64)
        self.assertEqual(model.signed7(0x3F), 63)
        self.assertEqual(model.signed7(0xFF), -1)

    def test_levels_clip(self):
        header = model.Header(
            base=(24, 28, 20, 22), sharpness=0, left_border=0, top_border=0,
            valid_columns=16, valid_rows=16, tag=0,
            left_levels=(1, 2, 3, 4), above_levels=(5, 6, 7, 8),
            deltas=[(-64, 63, -20, 5)] + [(0, 0, 0, 0)] * 7,
        )
        levels = model.candidate_levels(header, 0)
        self.assertEqual(levels.own, (0, 63, 0, 27))
        self.assertEqual(model.edge_level(levels, model.LUMA, model.VERTICAL, True), 1)
        self.assertEqual(model.edge_level(levels, model.LUMA, model.VERTICAL, False), 0)
        self.assertEqual(model.edge_level(levels, model.CB, model.HORIZONTAL, True), 7)

    def test_frame_rules(self):
        header = model.Header(
            base=(0, 0, 20, 22), sharpness=0, left_border=0, top_border=0,
            valid_columns=16, valid_rows=16, tag=0,
            left_levels=(9, 9, 9, 9), above_levels=(9, 9, 9, 9),
            deltas=[(10, 10, 10, 10)] * 8,
        )
        levels = model.candidate_levels(header, 0)
        self.assertEqual((levels.own, levels.left, levels.above), ((0, 0, 0, 0), (0, 0, 0), (0, 0, 0)))

    def test_header_round_trip(self):
        header = model.Header(
            base=(1, 2, 3, 4), sharpness=5, left_border=1, top_border=0,
            valid_columns=5, valid_rows=11, tag=0xBEEF,
            left_levels=(10, 11, 12, 13), above_levels=(20, 21, 22, 23),
            deltas=[(c, -c, 63, -64) for c in range(8)],
        )
        beats = model.pack_header(header) + [0] * 72
        self.assertEqual(model.parse_header(beats), header)

    def test_left_is_previous(self):
        # the interface's example: base 20, deltas +12 and -4, luma winner candidate 0
        header = model.Header(
            base=(20, 20, 0, 50), sharpness=0, left_border=0, top_border=0,
            valid_columns=16, valid_rows=16, tag=0,
            left_levels=(1, 2, 3, 4), above_levels=(5, 6, 7, 8),
            deltas=[(12, -4, 9, 20), (-4, -30, 9, -60)] + [(0, 0, 0, 0)] * 6,
        )
        result = model.SuperblockResult(header, [], (0, 1, 1), (0, 0), None)
        # luma horizontal from candidate 0, Cb off, Cr of candidate 1 at 50 - 60 clipped to 0
        self.assertEqual(model.previous_levels(result), (32, 16, 0, 0))
        result = model.SuperblockResult(header, [], (1, 0, 0), (0, 0), None)
        # luma vertical 20 - 4, Cr 50 + 20 clipped to 63
        self.assertEqual(model.previous_levels(result), (16, 0, 0, 63))

        following = model.parse_header(model.pack_header(header) + [0] * 72)
        self.assertEqual(following.left_previous, 0)
        self.assertIs(model.with_previous(following, (32, 16, 0, 0)), following)
        following.left_previous = 1
        beats = model.pack_header(following)
        self.assertEqual((beats[0] >> 38) & 1, 1)
        self.assertEqual(model.parse_header(beats + [0] * 72), following)
        self.assertEqual(model.with_previous(following, (32, 16, 0, 0)).left_levels, (32, 16, 0, 0))
        self.assertEqual(following.left_levels, (1, 2, 3, 4))
        # no result since the reset: beat 1 stands
        self.assertEqual(model.with_previous(following, None).left_levels, (1, 2, 3, 4))

    def test_result_beats(self):
        sums = [[5, 7, 9], [(1 << 33) - 1, 3, (1 << 31) - 1]]
        beat0, beat1 = model.result_beats(0x1234, (1, 0, 1), sums)
        self.assertEqual(beat0, 0x1234 | 1 << 16 | 1 << 24 | ((1 << 33) - 1) << 31)
        self.assertEqual(beat1, 7 | ((1 << 31) - 1) << 31)

    def test_rs_word_positions(self):
        self.assertEqual(model.word_position(17), (model.LUMA, 4, 4))
        self.assertEqual(model.word_position(256 + 129), (model.LUMA, 0, -4))
        self.assertEqual(model.word_position(256 + 175), (model.LUMA, -8, 60))
        self.assertEqual(model.word_position(256 + 191), (model.LUMA, -4, 60))
        self.assertEqual(model.word_position(256 + 199), (model.CB, 28, -4))
        self.assertEqual(model.word_position(256 + 200), (model.CB, -4, 0))
        self.assertEqual(model.word_position(256 + 223), (model.CR, -4, 28))


class EightLanes(unittest.TestCase):
    def test_deltas_of_candidates_6_and_7(self):
        # candidate 6 in the low half of beat 5, candidate 7 in the high half
        beats = [0, 0, 0, 0, 0, 0x40_3F_01_7F_05_06_07_08] + [0] * 72
        header = model.parse_header(beats)
        self.assertEqual(header.deltas[6], (8, 7, 6, 5))
        self.assertEqual(header.deltas[7], (-1, 1, 63, -64))

    def test_ties_go_to_the_lowest_index(self):
        sums = [[9, 9, 9]] * 6 + [[5, 9, 4], [5, 3, 4]]
        self.assertEqual(model.winners_of(sums), (6, 7, 6))
        sums = [[9, 9, 9], [9, 9, 4], [9, 9, 9], [5, 9, 9], [9, 9, 9], [9, 9, 9], [5, 9, 4], [9, 9, 9]]
        self.assertEqual(model.winners_of(sums), (3, 0, 1))

    def test_result_beat_of_candidate_7(self):
        sums = [[10, 10, 10]] * 7 + [[1, 2, 3]]
        beat0, beat1 = model.result_beats(0xABCD, (7, 7, 7), sums)
        self.assertEqual(beat0, 0xABCD | 7 << 16 | 7 << 20 | 7 << 24 | 1 << 31)
        self.assertEqual(beat1, 2 | 3 << 31)

    def test_lane_count_of_a_case(self):
        with tempfile.TemporaryDirectory() as folder:
            self.assertEqual(model.read_lanes(folder), 6)
            model.write_hex(os.path.join(folder, "lanes.hex"), [8], 8, "test")
            self.assertEqual(model.read_lanes(folder), 8)
            model.write_hex(os.path.join(folder, "lanes.hex"), [9], 8)
            with self.assertRaises(model.ModelError):
                model.read_lanes(folder)

    def test_every_lane_is_run(self):
        rng = random.Random(3)
        header = model.Header(
            base=(30, 30, 20, 20), sharpness=0, left_border=1, top_border=1,
            valid_columns=16, valid_rows=16, tag=0,
            left_levels=(0, 0, 0, 0), above_levels=(0, 0, 0, 0),
            deltas=[(0, 0, 0, 0)] * 7 + [(-30, -30, -20, -20)],
        )
        records = [model.Record(4, 4, 4, 4, 0, 0, 1, 1)] * 288
        recon, source = model.new_planes(), model.new_planes()
        for plane in (model.LUMA, model.CB, model.CR):
            size = 64 if plane == model.LUMA else 32
            for y in range(size):
                for x in range(size):
                    source[plane].set(y, x, 500)
                    recon[plane].set(y, x, 500 + rng.choice((-6, 6)))
        six = model.run_parsed(header, records, recon, source, 6)
        eight = model.run_parsed(header, records, recon, source, 8)
        self.assertEqual(len(six.sums), 6)
        self.assertEqual(eight.sums[:6], six.sums)
        # candidate 7 filters nothing, so its sums are those of the reconstruction
        self.assertEqual(eight.sums[7], [4096 * 36, 1024 * 36, 1024 * 36])


if __name__ == "__main__":
    unittest.main()
