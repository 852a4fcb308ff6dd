# =============================================================================
# test_model.py : hand-computed checks of the reference model
# =============================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rpd_model as model


def accumulator_with(counts):
    accumulator = model.Accumulator()
    for (g, r, h), count in counts.items():
        accumulator.counts[model.bin_index(g, r, h)] = count
    return accumulator


class ConfigTest(unittest.TestCase):
    def test_reset_values(self):
        config = model.Config()
        self.assertEqual((config.track_enable, config.filter_shift, config.lost_limit), (1, 3, 4))
        self.assertEqual(config.min_count, 8)
        self.assertEqual((config.row_min, config.row_max), (0, 1023))
        self.assertEqual((config.col_min, config.col_max), (0, 2047))
        self.assertEqual((config.disp_min, config.disp_max), (1, 2047))
        self.assertEqual((config.row_center, config.col_center), (512, 1024))
        self.assertEqual((config.pitch_base, config.pitch_step), (128, 8))
        self.assertEqual((config.roll_base, config.roll_step), (-8, 2))
        self.assertEqual((config.height_shift, config.height_base), (8, 0))
        self.assertEqual(config.writes(), [])

    def test_signed_fields(self):
        config = model.Config(pitch_step=-60, height_base=-20)
        values = dict(config.writes())
        self.assertEqual(values[model.REGISTER_PITCH_SLOPE], 0x0FC40080)
        self.assertEqual(values[model.REGISTER_HEIGHT], 0xFFEC0008)
        self.assertEqual(model.Config.from_registers(values), config)

    def test_field_range(self):
        with self.assertRaises(ValueError):
            model.Config(roll_step=2048)


class HeightTest(unittest.TestCase):
    def test_default_height(self):
        # dy = 188, dx = 76, slopes 208 and 2
        # term = 200 * 256 - 208 * 188 - 2 * 76 = 11944, and 11944 >> 8 = 46
        config = model.Config()
        self.assertEqual(model.height(config, 10, 5, 1100, 700, 200), 46)

    def test_negative_term_rounds_down(self):
        # term = 256 - 273 = -17, and -17 >>> 4 = -2, so h = -2 + 3 = 1
        config = model.Config(pitch_base=273, pitch_step=0, height_shift=4, height_base=-3)
        self.assertEqual(model.height(config, 0, 0, 1024, 513, 1), 1)

    def test_slope_clamp(self):
        config = model.Config(pitch_base=2000, pitch_step=100, roll_base=-2000, roll_step=-100)
        self.assertEqual(model.pitch_slope(config, 0), 2000)
        self.assertEqual(model.pitch_slope(config, 1), 2047)
        self.assertEqual(model.pitch_slope(config, 31), 2047)
        self.assertEqual(model.roll_slope(config, 7), -2048)

    def test_sample_word(self):
        self.assertEqual(model.encode_sample(1100, 700, 200), 0x8995E0C8)
        self.assertEqual(model.decode_sample(0x8995E0C8), (1100, 700, 200))

    def test_candidate_counts(self):
        # One sample casts 64 candidates per partition in acquisition, 16 in tracked mode
        config = model.Config()
        accumulator = model.Accumulator()
        accumulator.vote(config, 1100, 700, 200, model.window_pitch_bins(None))
        accumulator.vote(config, 1100, 700, 200, model.window_pitch_bins(9))
        totals = [votes + misses for votes, misses in zip(accumulator.vote_count, accumulator.range_count)]
        self.assertEqual(totals, [80, 80, 80, 80])


class StorageTest(unittest.TestCase):
    def test_bank_and_word(self):
        # h = 45 = 0b101101: h[4:3] = 1, h[5] = 1, h[2:1] = 2
        self.assertEqual(model.bank(3, 45), 0)
        self.assertEqual(model.bank_word(9, 3, 45), (2 << 6) | (3 << 3) | (1 << 2) | 2)


class PeakTest(unittest.TestCase):
    def test_tie_goes_to_lowest_index(self):
        accumulator = model.Accumulator()
        accumulator.counts[700] = 5
        accumulator.counts[300] = 5
        self.assertEqual(accumulator.peak(), (300, 5))
        accumulator.counts[900] = 6
        self.assertEqual(accumulator.peak(), (900, 6))

    def test_one_report_per_partition(self):
        # Partition 2 holds three maxima of 9. The lowest, (6, 0, 24), lies in
        # bank 3, which the partition compares after (6, 0, 32) in bank 0.
        # An empty partition reports its lowest bin with a count of 0.
        accumulator = accumulator_with({(6, 0, 32): 9, (6, 0, 24): 9, (10, 0, 0): 9, (2, 0, 0): 8,
                                        (5, 1, 1): 4, (31, 7, 63): 12})
        self.assertEqual((model.bank(0, 24), model.bank(0, 32)), (3, 0))
        reports = [accumulator.partition_peak(partition) for partition in range(4)]
        self.assertEqual(reports, [(model.bin_index(0, 0, 0), 0), (model.bin_index(5, 1, 1), 4),
                                   (model.bin_index(6, 0, 24), 9), (model.bin_index(31, 7, 63), 12)])
        self.assertEqual(accumulator.peak(), (model.bin_index(31, 7, 63), 12))

    def test_ties_across_partitions(self):
        # Equal maxima in partitions 0, 1 and 3: the lowest index lies in
        # partition 3, the last one merged
        accumulator = accumulator_with({(8, 0, 0): 10, (9, 2, 5): 10, (7, 6, 40): 10, (7, 6, 41): 10,
                                        (4, 0, 0): 9})
        self.assertEqual(accumulator.peak(), (model.bin_index(7, 6, 40), 10))
        reports = [accumulator.partition_peak(partition) for partition in range(4)]
        self.assertEqual(model.best_peak(reports[::-1]), model.best_peak(reports))

    def test_saturated_ties_across_partitions(self):
        # Every bin of one repeated sample saturates, in all four partitions,
        # and the lowest index wins whatever the raw vote counts were.
        config = model.Config()
        accumulator = model.Accumulator()
        pitch_bins = model.window_pitch_bins(9)
        votes = model.candidate_heights(config, 1100, 700, 200, pitch_bins)
        voted = [model.bin_index(g, r, h) for g, r, h in votes if h is not None]
        for index in voted:
            accumulator.counts[index] = model.COUNTER_MAX
        accumulator.vote(config, 1100, 700, 200, pitch_bins)
        self.assertEqual({model.bin_coordinates(index)[0] % 4 for index in voted}, {0, 1, 2, 3})
        self.assertEqual(accumulator.peak(), (min(voted), model.COUNTER_MAX))
        for partition in range(4):
            owned = [index for index in voted if model.bin_coordinates(index)[0] % 4 == partition]
            self.assertEqual(accumulator.partition_peak(partition), (min(owned), model.COUNTER_MAX))

    def test_counter_saturates(self):
        config = model.Config()
        accumulator = model.Accumulator()
        index = model.bin_index(10, 5, 46)
        accumulator.counts[index] = model.COUNTER_MAX
        accumulator.vote(config, 1100, 700, 200, range(10, 11))
        self.assertEqual(accumulator.counts[index], 65535)


class FitTest(unittest.TestCase):
    def test_weighted_mean(self):
        # S = 27, Sa = 4, Sb = 5, Sc = 6
        # 4 * 256 / 27 = 37.9, 5 * 256 / 27 = 47.4, 6 * 256 / 27 = 56.9
        accumulator = accumulator_with({
            (5, 3, 10): 10, (6, 3, 10): 4, (4, 3, 10): 2, (5, 4, 10): 3,
            (5, 3, 11): 5, (5, 3, 9): 1, (6, 4, 11): 2, (7, 3, 10): 50,
        })
        peak = model.bin_index(5, 3, 10)
        self.assertEqual(model.fit(accumulator, peak, range(32)), (1317, 815, 2616))

    def test_negative_offset_truncates(self):
        # S = 34, Sc = -1, and -256 / 34 = -7.5 truncates to -7
        accumulator = accumulator_with({
            (5, 3, 10): 10, (6, 3, 10): 4, (4, 3, 10): 2, (5, 4, 10): 3,
            (5, 3, 11): 5, (5, 3, 9): 8, (6, 4, 11): 2,
        })
        peak = model.bin_index(5, 3, 10)
        self.assertEqual(model.fit(accumulator, peak, range(32))[2], 2560 - 7)

    def test_window_edge_has_no_weight(self):
        # Pitch bin 5 lies outside the window 6 to 13: S = 13, Sa = 3, 768 / 13 = 59.1
        accumulator = accumulator_with({(6, 3, 10): 10, (5, 3, 10): 7, (7, 3, 10): 3})
        peak = model.bin_index(6, 3, 10)
        self.assertEqual(model.fit(accumulator, peak, range(6, 14)), (1595, 768, 2560))


class TrackerTest(unittest.TestCase):
    def test_filter_step(self):
        # 1000 + (500 >>> 3) = 1062, 500 + (-100 >>> 3) = 500 - 13 = 487
        tracker = model.Tracker()
        tracker.tracked = True
        tracker.pitch, tracker.roll, tracker.height = 1000, 500, 3000
        tracker.update(model.Config(), (1500, 400, 3000))
        self.assertEqual((tracker.pitch, tracker.roll, tracker.height), (1062, 487, 3000))

    def test_window_start(self):
        tracker = model.Tracker()
        self.assertIsNone(tracker.pitch_start())
        tracker.tracked = True
        for pitch, start in [(0, 0), (12 * 256 + 127, 9), (12 * 256 + 128, 10), (8191, 24)]:
            tracker.pitch = pitch
            self.assertEqual(tracker.pitch_start(), start)

    def test_lost_frames(self):
        config = model.Config(lost_limit=2)
        tracker = model.Tracker()
        tracker.update(config, (3000, 1000, 5000))
        self.assertTrue(tracker.tracked)
        tracker.update(config, None)
        self.assertEqual((tracker.tracked, tracker.lost), (True, 1))
        tracker.update(config, None)
        self.assertEqual((tracker.tracked, tracker.lost), (False, 0))
        self.assertEqual((tracker.pitch, tracker.roll, tracker.height), (3000, 1000, 5000))


class DetectorTest(unittest.TestCase):
    def test_result_word(self):
        result = model.Result(plane=1, tracked=1, frame=3, height=0x2A80, pitch=0x0C40,
                              roll=0x0300, count=0x1234)
        self.assertEqual(result.word(), 0xC3AA01880C001234)
        self.assertEqual(model.Result.decode(result.word()), result)
        self.assertEqual(model.Result(resync=1).word(), 0x2000000000000000)

    def test_resync_and_min_count(self):
        detector = model.Detector(model.Config(min_count=0))
        sample = model.encode_sample(1100, 700, 200)
        detector.beat(sample, 0)
        detector.beat(sample, 1)
        detector.beat(sample, 1)
        detector.beat(0, 1)
        results = [record.result for record in detector.frames]
        self.assertEqual((results[0].resync, results[0].count), (1, 0))
        self.assertEqual((results[1].plane, results[1].count, results[1].frame), (1, 1, 1))
        self.assertEqual((results[2].plane, results[2].tracked, results[2].frame), (0, 1, 2))
        self.assertEqual(detector.no_plane_count, 2)

    def test_frame_number_wraps(self):
        detector = model.Detector()
        for _ in range(34):
            detector.beat(0, 1)
        self.assertEqual(detector.frames[-1].result.frame, 1)
        self.assertEqual(detector.status()[0], (0, model.REGISTER_FRAME_COUNT, 34))


if __name__ == "__main__":
    unittest.main()
