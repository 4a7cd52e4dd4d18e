import contextlib
import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import abe_model as model
from abe_model import Result, encode_hit, encode_seed


def hit_at(row, col):
    sector = 2 * (row // 64) + col // 64
    return encode_hit(sector, row % 64, (col % 64) // 32, 1 << (col % 32))


class Arithmetic(unittest.TestCase):

    def test_reciprocal_table(self):
        self.assertEqual(model.recip(0), 0)
        self.assertEqual(model.recip(1), 1024)
        self.assertEqual(model.recip(2), 512)
        self.assertEqual(model.recip(3), 341)
        self.assertEqual(model.recip(160), 6)
        self.assertEqual(model.recip(200), 5)
        self.assertEqual(model.recip(255), 4)

    def test_single_pixel_ring(self):
        # R = 0, hs = 0: the centre alone; hb = 1 adds its four neighbours
        seed = encode_seed(0x2A, 5, 0, 10, 10)
        hits = [hit_at(10, 10), hit_at(9, 10)]
        result = model.evaluate(hits, [seed], 0, 1)
        # Q = 5 x 205 = 1025, signal = 1033 / 16 = 64, background = 16 x 1 x 1 / 4
        self.assertEqual(result, [Result(0x2A, 64, 4, 0, 0)])
        word = model.encode_result(result[0])
        self.assertEqual(word, 0x2A << 32 | 64 << 16 | 4 << 2)

    def test_shared_pixel(self):
        seeds = [encode_seed(1, 100, 0, 70, 70), encode_seed(2, 60, 0, 70, 70)]
        result = model.evaluate([hit_at(70, 70)], seeds, 0, 2)
        # C = 160, recip = 6: Q = 600 and 360
        self.assertEqual([r.signal for r in result], [38, 23])
        self.assertEqual([r.overflow for r in result], [0, 0])

    def test_saturated_claim_sets_overflow(self):
        seeds = [encode_seed(1, 200, 0, 70, 70), encode_seed(2, 100, 0, 70, 70)]
        result = model.evaluate([hit_at(70, 70)], seeds, 0, 2)
        # C = min(255, 300), recip = 4: Q = 800 and 400
        self.assertEqual([r.signal for r in result], [50, 25])
        self.assertEqual([r.overflow for r in result], [1, 1])

    def test_claim_of_255_without_hit_is_no_overflow(self):
        seeds = [encode_seed(1, 255, 0, 70, 70)]
        result = model.evaluate([hit_at(71, 70)], seeds, 0, 1)
        self.assertEqual(result, [Result(1, 0, 4, 0, 0)])

    def test_radius_zero_keeps_centre(self):
        seed = model.decode_seed(encode_seed(3, 9, 0, 40, 40))
        signal, sideband = model.band_pixels(seed, 1, 2)
        self.assertIn((40, 40), signal)
        self.assertEqual(len(signal), 5)
        # d2 from 2 to 4: eight pixels
        self.assertEqual(len(sideband), 8)

    def test_corner_clips_to_plane(self):
        seed = model.decode_seed(encode_seed(3, 9, 0, 0, 0))
        signal, _ = model.band_pixels(seed, 1, 1)
        self.assertEqual(sorted(signal), [(0, 0), (0, 1), (1, 0)])

    def test_equal_widths_zero_sideband(self):
        seed = encode_seed(7, 50, 10, 64, 64)
        result = model.evaluate([hit_at(64, 74)], [seed], 2, 2)
        self.assertEqual(result[0].background, 0)
        self.assertEqual(result[0].overflow, 1)

    def test_background_truncates(self):
        # signal band 5 pixels, sideband d2 in 2..4 is 8 pixels, 3 of them hit: 16 x 3 x 5 / 8 = 30
        seed = encode_seed(4, 10, 0, 100, 20)
        hits = [hit_at(101, 21), hit_at(98, 20), hit_at(99, 19)]
        result = model.evaluate(hits, [seed], 1, 2)
        self.assertEqual(result, [Result(4, 0, 30, 0, 0)])

    def test_lost_event_is_late(self):
        seeds = [encode_seed(9, 50, 10, 64, 64), encode_seed(10, 50, 10, 64, 64)]
        result = model.evaluate([hit_at(64, 74)], seeds, 1, 3, lost=True)
        self.assertEqual(result, [Result(9, 0, 0, 1, 0), Result(10, 0, 0, 1, 0)])

    def test_dispatch_local_centres(self):
        sent = model.dispatch(encode_seed(1, 8, 22, 10, 50), 1, 3)
        self.assertEqual(sent, [(0, 8, 22, 10, 50), (1, 8, 22, 10, -14)])

    def test_dispatch_by_wider_band(self):
        # hb < hs: the signal band reaches column 67, past the sideband's 63
        sent = model.dispatch(encode_seed(1, 8, 20, 30, 42), 5, 1)
        self.assertEqual([sector for sector, *_ in sent], [0, 1])


class Framing(unittest.TestCase):
    SLOT = 2048
    QUIET = model.QUIET_CYCLES

    def traffic(self, events, hits=512, seeds=16, skew=50, lost_start=None):
        """Full-rate events a slot apart, track start skew cycles after the hit start."""
        stream = []
        for index in range(events):
            start = index * self.SLOT
            for word in range(hits):
                sof = word == 0 and index != lost_start
                stream.append((start + word, "hit", int(sof), hit_at(word % 128, 5)))
            for word in range(seeds):
                stream.append((start + skew + word, "trk", int(word == 0),
                               encode_seed(16 * index + word, 8, 3, 5, 5)))
        return stream

    def test_skew_window(self):
        seed = encode_seed(1, 8, 3, 5, 5)
        for skew, seeds_kept in ((63, 1), (64, 0)):
            events, counts = model.frame([(self.QUIET, "hit", 1, hit_at(5, 5)),
                                          (self.QUIET + skew, "trk", 1, seed)], self.SLOT)
            self.assertEqual(len(events[0].seeds), seeds_kept)
            self.assertEqual(counts["dropped"], 1 - seeds_kept)

    def test_early_start_drops_rest_of_bus(self):
        seed = encode_seed(1, 8, 3, 5, 5)
        first = self.QUIET
        stream = [(first, "trk", 1, seed), (first + 10, "trk", 1, seed), (first + 11, "trk", 0, seed),
                  (first + self.SLOT + 1, "trk", 0, seed), (first + self.SLOT + 2, "trk", 1, seed)]
        events, counts = model.frame(stream, self.SLOT)
        self.assertEqual([event.start for event in events], [first, first + self.SLOT + 2])
        self.assertEqual([event.lost for event in events], [True, False])
        self.assertEqual(counts, {"events": 2, "dropped": 3, "early": 1})

    def test_seventeenth_seed(self):
        stream = [(self.QUIET + cycle, "trk", int(cycle == 0), encode_seed(cycle, 1, 1, 1, 1))
                  for cycle in range(17)]
        events, counts = model.frame(stream, self.SLOT)
        self.assertEqual(len(events[0].seeds), 16)
        self.assertTrue(events[0].lost)
        self.assertEqual(counts["dropped"], 1)

    def test_legal_traffic_loses_nothing_after_first_window(self):
        stream = [(cycle + self.QUIET, bus, sof, data) for cycle, bus, sof, data in self.traffic(4)]
        events, counts = model.frame(stream, self.SLOT)
        self.assertEqual([event.start for event in events],
                         [self.QUIET + index * self.SLOT for index in range(4)])
        self.assertEqual(counts, {"events": 4, "dropped": 0, "early": 0})

    def test_reset_between_hit_and_track_start(self):
        # Cycle 0 is the first sampled cycle after a reset that ended `cut` cycles
        # after the hit start of event 1
        for cut in (1, 14, 49, 50):
            stream = [(cycle - self.SLOT - cut, bus, sof, data)
                      for cycle, bus, sof, data in self.traffic(4)
                      if cycle >= self.SLOT + cut]
            events, counts = model.frame(stream, self.SLOT)
            self.assertEqual([event.start for event in events],
                             [self.SLOT - cut, 2 * self.SLOT - cut], "cut %d" % cut)
            self.assertEqual([event.lost for event in events], [False, False])
            self.assertEqual([len(event.seeds) for event in events], [16, 16])
            # rest of the cut event's hits, its track start and 15 seeds
            self.assertEqual(counts, {"events": 2, "dropped": 512 - cut + 16, "early": 0})

    def test_start_in_window_is_dropped_and_reopens_it(self):
        seed = encode_seed(1, 8, 3, 5, 5)
        stream = [(self.QUIET - 1, "trk", 1, seed),
                  (self.QUIET + 63, "hit", 1, hit_at(5, 5)),
                  (self.QUIET + 127, "hit", 1, hit_at(5, 5)), (self.QUIET + 127, "trk", 1, seed),
                  (self.QUIET + 191, "hit", 0, hit_at(5, 5)),
                  (self.QUIET + 192, "trk", 1, seed)]
        events, counts = model.frame(stream, self.SLOT)
        self.assertEqual([event.start for event in events], [self.QUIET + 192])
        self.assertEqual(counts, {"events": 1, "dropped": 5, "early": 0})
        # one cycle later a start is outside the window after reset
        events, counts = model.frame([(self.QUIET, "trk", 1, seed)], self.SLOT)
        self.assertEqual([event.start for event in events], [self.QUIET])
        self.assertEqual(counts, {"events": 1, "dropped": 0, "early": 0})

    def test_dropped_late_start_realigns_next_event(self):
        # Event 1 loses its hit start, so its track start opens the slot 50 cycles
        # out of step. Event 2's hit start is then late and dropped, the window
        # that it opens drops event 2's track start, and event 3 opens in step.
        stream = [(cycle + self.QUIET, bus, sof, data)
                  for cycle, bus, sof, data in self.traffic(4, lost_start=1)]
        events, counts = model.frame(stream, self.SLOT)
        self.assertEqual([event.start for event in events],
                         [self.QUIET, self.QUIET + self.SLOT + 50, self.QUIET + 3 * self.SLOT])
        self.assertEqual([event.lost for event in events], [False, True, False])
        self.assertEqual([len(event.seeds) for event in events], [16, 16, 16])
        self.assertEqual(len(events[2].hits), 512)
        # event 1's hits, event 2's hits and seeds
        self.assertEqual(counts, {"events": 3, "dropped": 512 + 512 + 16, "early": 0})


class DeadlineCases(unittest.TestCase):

    def test_boxes_start_inside_the_sector(self):
        rng = random.Random(3)
        for sector in range(4):
            for ident in range(40):
                seed = model.decode_seed(model.deadline_seed(rng, sector, ident))
                local_row = seed.row - 64 * (sector >> 1)
                local_col = seed.col - 64 * (sector & 1)
                self.assertTrue(0 <= local_row < 64 and 0 <= local_col < 64)
                self.assertTrue(12 <= seed.radius <= 32)
                # box tops of the claim pass (hs = 1) and the collect pass (hb = 3)
                self.assertIn((local_row - seed.radius - 1) % 8, (6, 7))
                self.assertIn((local_row - seed.radius - 3) % 8, (4, 5))
                self.assertGreaterEqual(local_row - seed.radius - 3, 4)

    def check_load_window(self, rasterizers):
        slot = model.slot_cycles(rasterizers)
        low, high = (fraction * (slot - 100) for fraction in model.LOAD_WINDOWS[rasterizers][1])
        for case in model.deadline_cases(random.Random(5), slot, rasterizers):
            events, counts = model.frame(case.stream, slot)
            self.assertEqual(len(events), 1)
            self.assertEqual(counts["dropped"], 0)
            load = model.sector_load(events[0].seeds, *case.bands, rasterizers)
            self.assertTrue(low <= load <= high, "%s has a load of %d" % (case.name, load))

    def test_events_fill_the_load_window(self):
        self.check_load_window(1)

    def test_events_fill_the_load_window_two_rasterizers(self):
        self.check_load_window(2)


class CaseFiles(unittest.TestCase):

    def regenerate(self, rasterizers):
        root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
        with tempfile.TemporaryDirectory() as directory:
            model.write_cases(directory, 1, rasterizers)
            for group in ("arith", "framing", "deadline"):
                name = model.case_file_name(group, rasterizers)
                with open(os.path.join(directory, name)) as handle:
                    written = handle.read().split("\n", 1)
                with open(os.path.join(root, "tests", "cases", name)) as handle:
                    committed = handle.read().split("\n", 1)
                # the first line names the output folder
                self.assertEqual(written[1], committed[1], "tests/cases/%s differs from the model" % name)

    def test_released_files(self):
        self.assertEqual(model.slot_cycles(1), 4096)
        self.regenerate(1)

    def test_two_rasterizer_files(self):
        self.assertEqual(model.slot_cycles(2), 2048)
        self.regenerate(2)

    def test_rasterizers_option(self):
        with tempfile.TemporaryDirectory() as directory, open(os.devnull, "w") as quiet:
            with contextlib.redirect_stderr(quiet), self.assertRaises(SystemExit):
                model.main(["cases", directory, "--rasterizers", "4"])

    def test_load_estimate_by_rasterizers(self):
        seeds = [encode_seed(k, 50, 20, 32, 32) for k in range(4)]
        one = model.sector_load(seeds, 1, 3, 1)
        two = model.sector_load(seeds, 1, 3, 2)
        self.assertLess(two, one)


if __name__ == "__main__":
    unittest.main()
