import random
import unittest

from fst_model import (BINS, COLUMNS, Config, Entry, FrameRecord, Tracker,
                       aggregate_column, measurement_word, tag)
from gen_cases import pinhole_bearing


def make_tracker(**settings):
    return Tracker(Config(**settings), pinhole_bearing())


def absent_frame():
    return [measurement_word(0, 0, c, 0) for c in range(COLUMNS)]


def present_frame(depth, variance):
    return [measurement_word(depth, variance, c, 1) for c in range(COLUMNS)]


class Aggregation(unittest.TestCase):
    def test_pointer_tie_order(self):
        data = [0] * BINS
        flat = [10] * BINS
        self.assertEqual(aggregate_column(flat, 10, data, 0, 0)[1][40], 0)

        previous = [10] * BINS
        previous[40] = 12
        self.assertEqual(aggregate_column(previous, 10, data, 0, 0)[1][40], 1)

        previous[39] = 30
        self.assertEqual(aggregate_column(previous, 10, data, 0, 0)[1][40], 2)

        previous[41] = 30
        self.assertEqual(aggregate_column(previous, 10, data, 0, 0)[1][40], 3)

    def test_end_bins_have_no_outer_neighbour(self):
        previous = [50] * BINS
        previous[1] = 0
        previous[BINS - 2] = 0
        pointers = aggregate_column(previous, 0, [0] * BINS, 100, 4)[1]
        self.assertEqual(pointers[0], 2)
        self.assertEqual(pointers[BINS - 1], 1)

    def test_first_column(self):
        data = [random.Random(1).randrange(256) for b in range(BINS)]
        costs, pointers, minimum, best = aggregate_column([0] * BINS, 0, data, 64, 8)
        self.assertEqual(costs, data)
        self.assertEqual(pointers, [0] * BINS)
        self.assertEqual(best, data.index(min(data)))

    def test_decomposed_minimum(self):
        rng = random.Random(2)
        for trial in range(20):
            p1 = rng.randrange(256)
            previous = [0] * BINS
            minimum = 0
            for c in range(60):
                data = [rng.randrange(256) if rng.random() < 0.9 else 255
                        for b in range(BINS)]
                jump = rng.randrange(256)

                padded = [1 << 20] + previous + [1 << 20]
                three = [min(padded[b + 1], padded[b] + p1, padded[b + 2] + p1)
                         for b in range(BINS)]
                a = min(d + e for d, e in zip(data, three))
                b = min(data)
                decomposed = min(1023, min(a, b + minimum + jump) - minimum)

                previous, pointers, minimum, best = aggregate_column(
                    previous, minimum, data, jump, p1)
                self.assertEqual(decomposed, minimum)
                self.assertEqual(min(previous), minimum)


class Kalman(unittest.TestCase):
    def update(self, tracker, depth, variance, measurement):
        return tracker.update(Entry(depth, variance, 0, 1), True, measurement)

    def test_gain_saturates_without_measurement_noise(self):
        tracker = make_tracker(process_noise=0)
        z, p, tracked, measured, gated = self.update(tracker, 2560, 100, (2816, 0, 1))
        self.assertEqual((z, p, measured, gated), (2815, 1, 1, 0))

    def test_zero_innovation_variance(self):
        tracker = make_tracker(process_noise=0)
        self.assertEqual(self.update(tracker, 2560, 0, (2560, 0, 1)), (2560, 0, 1, 1, 0))
        self.assertEqual(self.update(tracker, 2560, 0, (2561, 0, 1)), (2560, 0, 1, 0, 1))

    def test_negative_innovation_rounds_down(self):
        tracker = make_tracker(process_noise=0)
        self.assertEqual(self.update(tracker, 2560, 100, (2559, 100, 1))[0], 2559)
        self.assertEqual(self.update(tracker, 2560, 100, (2561, 100, 1))[0], 2560)

    def test_gate_threshold(self):
        tracker = make_tracker(process_noise=0, gate=0x90)
        self.assertEqual(self.update(tracker, 2560, 50, (2560 + 480, 50, 1))[4], 0)
        self.assertEqual(self.update(tracker, 2560, 50, (2560 - 481, 50, 1))[4], 1)

    def test_process_noise_saturates(self):
        tracker = make_tracker(process_noise=0x100)
        self.assertEqual(self.update(tracker, 2560, 65500, (0, 0, 0)), (2560, 65535, 1, 0, 0))

    def test_edge_flag(self):
        tracker = make_tracker(edge_step=0x200)
        n = 2
        tracker.record = FrameRecord(n)
        bank = tracker.banks[n % 2]
        depths = {0: 1000, 1: 1513, 2: 2025, 3: 9000, 4: 9000, 479: 20000}
        for c, depth in depths.items():
            bank[c] = Entry(depth, 100, tag(n), 1)
        bank[3] = Entry(9000, 100, tag(n - 2), 1)
        posterior = tracker.kalman(n, absent_frame())
        edges = [c for c in range(COLUMNS) if posterior[c][2]]
        self.assertEqual(edges, [1])
        self.assertEqual(posterior[3][3], 0)


class Warp(unittest.TestCase):
    def test_view_limits(self):
        tracker = make_tracker()
        tan = tracker.tan
        left = -((tan[1] - 3 * tan[0]) // 2)
        right = (3 * tan[COLUMNS - 1] - tan[COLUMNS - 2]) // 2
        self.assertEqual(tracker.target(16384, left), 0)
        self.assertEqual(tracker.target(16384, right), COLUMNS - 1)
        self.assertIsNone(tracker.target(16384, left - 1))
        self.assertIsNone(tracker.target(16384, right + 1))
        self.assertIsNone(tracker.target(0, 0))
        self.assertIsNone(tracker.target(65536, 0))
        self.assertEqual(tracker.record.left_out, 1)
        self.assertEqual(tracker.record.right_out, 1)
        self.assertEqual(tracker.record.range_out, 2)

    def test_no_motion_keeps_column(self):
        tracker = make_tracker()
        still = (16384, 0, 0, 0)
        for source in (0, 1, 100, 239, 240, 478, 479):
            depth, lateral = tracker.reproject(2560, source, still)
            self.assertEqual(tracker.target(depth, lateral), source)

    def test_source_behind_vehicle(self):
        tracker = make_tracker()
        depth, lateral = tracker.reproject(512, 240, (16384, 0, 768, 0))
        self.assertLess(depth, 0)
        self.assertIsNone(tracker.target(depth, lateral))

    def moved(self, sources):
        moved = [None] * COLUMNS
        for s, value in sources.items():
            moved[s] = value
        return moved

    def test_span_takes_nearer_end(self):
        tracker = make_tracker(span_cap=6, edge_step=0x200)
        candidates = tracker.resample(self.moved({5: (10, 1000, 20), 6: (14, 1100, 30)}))
        self.assertEqual(candidates[11], (1000, 20))
        self.assertEqual(candidates[12], (1000, 20))
        self.assertEqual(candidates[13], (1100, 30))
        self.assertEqual(candidates[14], (1100, 30))
        self.assertIsNone(candidates[15])

    def test_span_cap(self):
        tracker = make_tracker(span_cap=6)
        filled = tracker.resample(self.moved({5: (10, 1000, 20), 6: (16, 1000, 20)}))
        capped = tracker.resample(self.moved({5: (10, 1000, 20), 6: (17, 1000, 20)}))
        self.assertEqual(filled[15], (1000, 20))
        self.assertTrue(all(capped[t] is None for t in range(11, 17)))

    def test_span_edge_step(self):
        tracker = make_tracker(edge_step=0x200)
        filled = tracker.resample(self.moved({5: (10, 1000, 20), 6: (12, 1512, 20)}))
        blocked = tracker.resample(self.moved({5: (10, 1000, 20), 6: (12, 1513, 20)}))
        self.assertEqual(filled[11], (1000, 20))
        self.assertIsNone(blocked[11])

    def test_reversed_span(self):
        tracker = make_tracker(span_cap=6, edge_step=0xFFFF)
        candidates = tracker.resample(self.moved({5: (14, 1000, 20), 6: (10, 12000, 30)}))
        self.assertTrue(all(candidates[t] is None for t in range(11, 14)))
        self.assertEqual(len(tracker.record.spans_reversed), 1)

    def test_nearest_candidate_wins(self):
        tracker = make_tracker(span_cap=6, edge_step=0x200)
        candidates = tracker.resample(self.moved({
            5: (10, 1000, 20), 6: (12, 1000, 30), 7: (11, 1200, 5), 8: (20, 900, 40),
            9: (11, 1000, 10)}))
        self.assertEqual(candidates[11], (1000, 10))


class Frames(unittest.TestCase):
    def test_first_frame_has_no_warp(self):
        tracker = make_tracker()
        bound, priors = tracker.process_frame((0, 16384, 0x7FFF, 0x7FFF),
                                              present_frame(2560, 64))
        self.assertEqual(priors, [0] * COLUMNS)
        self.assertEqual(tracker.record.tracked, COLUMNS)
        self.assertEqual(tracker.record.sources, 0)

    def test_stale_entries_are_not_priors(self):
        tracker = make_tracker()
        tracker.process_frame((16384, 0, 0, 0), present_frame(2560, 64))
        tracker.process_frame((16384, 0, 0x7FFF, 0), absent_frame())
        self.assertEqual(tracker.record.tracked, 0)
        self.assertEqual(tracker.banks[0][100].tag, tag(0))
        self.assertEqual(tracker.banks[0][100].valid, 1)

        bound, priors = tracker.process_frame((16384, 0, 0, 0), absent_frame())
        self.assertEqual(priors, [0] * COLUMNS)
        self.assertEqual(tracker.record.tracked, 0)

    def test_enable_clears_state(self):
        tracker = make_tracker()
        tracker.process_frame((16384, 0, 0, 0), present_frame(2560, 64))
        tracker.enable()
        tracker.process_frame((16384, 0, 0, 0), absent_frame())
        self.assertEqual(tracker.record.tracked, 0)

    def test_order_error(self):
        tracker = make_tracker()
        words = present_frame(2560, 64)
        words[7] = measurement_word(2560, 64, 8, 1)
        words[9] = measurement_word(2560, 64, 9, 1, reserved=0x3F)
        bound, priors = tracker.process_frame((16384, 0, 0, 0), words)
        self.assertEqual(tracker.record.order_errors, [7])
        self.assertEqual(bound[7] >> 41 & 3, 0)
        self.assertEqual(bound[8] >> 41 & 3, 3)
        self.assertEqual(bound[9] >> 41 & 3, 3)

    def test_untracked_frame(self):
        tracker = make_tracker(near=0x300)
        bound, priors = tracker.process_frame((16384, 0, 0, 0), absent_frame())
        self.assertEqual(bound[0], 0x300 | 1 << 43)
        self.assertEqual(bound[COLUMNS - 1], 0x300 | (COLUMNS - 1) << 32 | 1 << 44)
        self.assertTrue(all(word & 0xFFFF == 0x300 for word in bound))

    def test_configuration_from_its_frame_on(self):
        tracker = make_tracker()
        bound, priors = tracker.process_frame((16384, 0, 0, 0), absent_frame(), Config(near=0x1000))
        self.assertEqual(bound[0] & 0xFFFF, 0x1000)
        bound, priors = tracker.process_frame((16384, 0, 0, 0), absent_frame())
        self.assertEqual(bound[0] & 0xFFFF, 0x1000)


if __name__ == "__main__":
    unittest.main()
