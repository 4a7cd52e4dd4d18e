#!/usr/bin/env python3
import argparse
import os
import random
import sys
from collections import namedtuple

PLANE = 128
SECTOR = 64
MAX_TRACKS = 16
SKEW_WINDOW = 64
QUIET_CYCLES = 64
RESET_BANDS = (1, 3)

# Busiest sector's rough load as a fraction of S - 100, by rasterizers. Ordinary cases
# stay under the first value, and deadline cases fall in the window of the second. With
# RASTERIZERS = 1 the sector sends the last record of a deadline case 2,990 to 3,240
# cycles after the slot start, about 800 cycles before records stop counting at S - 69.
# With 2 the sector took 1.04 to 1.15 times the estimate on 40 deadline events (1.23 at
# 1), so the window sits higher: the last record comes 1,458 to 1,547 cycles after the
# slot start, 430 to 520 cycles before the last cycle that counts (S - 68).
LOAD_WINDOWS = {1: (0.6, (0.6, 0.66)), 2: (0.6, (0.70, 0.76))}

SIGNAL_MAX = 65535
BACKGROUND_MAX = 16383
CLAIM_MAX = 255

OUTSIDE = 0
SIGNAL = 1
SIDEBAND = 2

Seed = namedtuple("Seed", "ident weight radius row col")
Result = namedtuple("Result", "ident signal background late overflow")
Event = namedtuple("Event", "start hits seeds lost")


def slot_cycles(rasterizers):
    return 4096 // rasterizers


# WORD FORMATS

def decode_seed(word):
    return Seed(ident=(word >> 29) & 0xFF,
                weight=(word >> 21) & 0xFF,
                radius=(word >> 14) & 0x7F,
                row=(word >> 7) & 0x7F,
                col=word & 0x7F)


def encode_seed(ident, weight, radius, row, col):
    return ((ident & 0xFF) << 29 | (weight & 0xFF) << 21 | (radius & 0x7F) << 14
            | (row & 0x7F) << 7 | (col & 0x7F))


def encode_hit(sector, row, half, bitmap):
    return (sector & 3) << 39 | (row & 63) << 33 | (half & 1) << 32 | (bitmap & 0xFFFFFFFF)


def hit_half_row(word):
    """Global row, first global column and bitmap of a hit word."""
    sector = (word >> 39) & 3
    row = (word >> 33) & 63
    half = (word >> 32) & 1
    return (SECTOR * (sector >> 1) + row,
            SECTOR * (sector & 1) + 32 * half,
            word & 0xFFFFFFFF)


def encode_result(result):
    return ((result.ident & 0xFF) << 32 | (result.signal & 0xFFFF) << 16
            | (result.background & 0x3FFF) << 2 | (result.late & 1) << 1 | (result.overflow & 1))


def hit_rows(words):
    """Plane as 128 row masks, bit x for column x; repeated half-rows are ORed."""
    rows = [0] * PLANE
    for word in words:
        row, first, bitmap = hit_half_row(word)
        rows[row] |= bitmap << first
    return rows


# ARITHMETIC

def recip(claim):
    if claim == 0:
        return 0
    return (1024 + claim // 2) // claim


def band_of(seed, signal_width, sideband_width, row, col):
    d2 = (col - seed.col) ** 2 + (row - seed.row) ** 2
    if max(seed.radius - signal_width, 0) ** 2 <= d2 <= (seed.radius + signal_width) ** 2:
        return SIGNAL
    if max(seed.radius - sideband_width, 0) ** 2 <= d2 <= (seed.radius + sideband_width) ** 2:
        return SIDEBAND
    return OUTSIDE


def band_pixels(seed, signal_width, sideband_width):
    """Signal-band and sideband pixels of a track inside the plane."""
    reach = seed.radius + max(signal_width, sideband_width)
    signal = []
    sideband = []
    for row in range(max(seed.row - reach, 0), min(seed.row + reach, PLANE - 1) + 1):
        for col in range(max(seed.col - reach, 0), min(seed.col + reach, PLANE - 1) + 1):
            kind = band_of(seed, signal_width, sideband_width, row, col)
            if kind == SIGNAL:
                signal.append((row, col))
            elif kind == SIDEBAND:
                sideband.append((row, col))
    return signal, sideband


def claim_sums(bands, seeds):
    claims = {}
    for seed, (signal, _) in zip(seeds, bands):
        for pixel in signal:
            claims[pixel] = claims.get(pixel, 0) + seed.weight
    return {pixel: min(CLAIM_MAX, total) for pixel, total in claims.items()}


def evaluate(hit_words, seed_words, signal_width, sideband_width, lost=False):
    """Results of one event, in seed order."""
    seeds = [decode_seed(word) for word in seed_words[:MAX_TRACKS]]
    if lost:
        return [Result(seed.ident, 0, 0, 1, 0) for seed in seeds]
    rows = hit_rows(hit_words)
    bands = [band_pixels(seed, signal_width, sideband_width) for seed in seeds]
    claims = claim_sums(bands, seeds)
    results = []
    for seed, (signal, sideband) in zip(seeds, bands):
        collected = 0
        saturated_claim = False
        for row, col in signal:
            if (rows[row] >> col) & 1:
                claim = claims[(row, col)]
                collected += seed.weight * recip(claim)
                saturated_claim |= claim == CLAIM_MAX
        sideband_hits = sum((rows[row] >> col) & 1 for row, col in sideband)
        signal_raw = (collected + 8) // 16
        if sideband:
            background_raw = 16 * sideband_hits * len(signal) // len(sideband)
        else:
            background_raw = 0
        overflow = (saturated_claim or signal_raw > SIGNAL_MAX
                    or background_raw > BACKGROUND_MAX or not sideband)
        results.append(Result(seed.ident, min(signal_raw, SIGNAL_MAX),
                              min(background_raw, BACKGROUND_MAX), 0, int(overflow)))
    return results


def dispatch(seed_word, signal_width, sideband_width):
    """Sectors that receive a seed, with the seed in sector-local coordinates."""
    seed = decode_seed(seed_word)
    reach = seed.radius + max(signal_width, sideband_width)
    sent = []
    for sector in range(4):
        top = SECTOR * (sector >> 1)
        left = SECTOR * (sector & 1)
        rows_meet = seed.row - reach <= top + SECTOR - 1 and seed.row + reach >= top
        cols_meet = seed.col - reach <= left + SECTOR - 1 and seed.col + reach >= left
        if rows_meet and cols_meet:
            sent.append((sector, seed.weight, seed.radius, seed.row - top, seed.col - left))
    return sent


def sector_load(seed_words, signal_width, sideband_width, rasterizers):
    """Rough cycles of the busiest sector, one claim tile a cycle and one band tile a cycle per rasterizer."""
    claim_tiles = [0] * 4
    band_tiles = [0] * 4
    for word in seed_words[:MAX_TRACKS]:
        signal, sideband = band_pixels(decode_seed(word), signal_width, sideband_width)
        signal_set = {(row // 2, col // 4) for row, col in signal}
        band_set = signal_set | {(row // 2, col // 4) for row, col in sideband}
        for tile_row, tile_col in signal_set:
            claim_tiles[2 * (tile_row // 32) + tile_col // 16] += 1
        for tile_row, tile_col in band_set:
            band_tiles[2 * (tile_row // 32) + tile_col // 16] += 1
    tracks = min(len(seed_words), MAX_TRACKS)
    return max(claim_tiles[sector] + band_tiles[sector] // rasterizers + 16 * tracks
               for sector in range(4))


# EVENT FRAMING

class Framing:
    """Cycle-by-cycle event framing of the two input buses.

    Cycle 0 is the first cycle in which words are sampled after a core reset,
    so cycles 0 to 63 are a quiet window.
    """

    def __init__(self, slot):
        self.slot = slot
        self.start = None
        self.events = []
        self.opened = 0
        self.dropped = 0
        self.early = 0
        self.current = None
        self.quiet_end = QUIET_CYCLES - 1

    def _close(self):
        if self.current is not None:
            self.events.append(Event(self.current["start"], self.current["hits"],
                                     self.current["seeds"], self.current["lost"]))
        self.current = None

    def step(self, cycle, words):
        """words maps 'hit' or 'trk' to (sof, data) for the buses valid in this cycle."""
        if self.current is not None and cycle >= self.current["start"] + self.slot:
            self._close()
        quiet = cycle <= self.quiet_end
        if self.current is None and not quiet and any(sof for sof, _ in words.values()):
            self.opened += 1
            self.current = {"start": cycle, "hits": [], "seeds": [], "lost": False,
                            "started": {"hit": False, "trk": False},
                            "blocked": {"hit": False, "trk": False}}
            for bus, (sof, _) in words.items():
                if sof:
                    self.current["started"][bus] = True
                    self._accept(bus, words[bus][1])
            words = {bus: word for bus, word in words.items() if not word[0]}
        start_dropped = False
        for bus, (sof, data) in sorted(words.items()):
            event = self.current
            if event is None:
                self.dropped += 1
                start_dropped |= bool(sof)
            elif event["blocked"][bus]:
                self._drop()
                start_dropped |= bool(sof)
            elif event["started"][bus]:
                if sof:
                    self.early += 1
                    event["blocked"][bus] = True
                    self._drop()
                    start_dropped = True
                else:
                    self._accept(bus, data)
            elif sof and cycle <= event["start"] + SKEW_WINDOW - 1:
                event["started"][bus] = True
                self._accept(bus, data)
            elif sof:
                event["blocked"][bus] = True
                self._drop()
                start_dropped = True
            else:
                self._drop()
        # A dropped start opens a new window from the next cycle
        if start_dropped:
            self.quiet_end = cycle + QUIET_CYCLES

    def _drop(self):
        self.dropped += 1
        self.current["lost"] = True

    def _accept(self, bus, data):
        if bus == "hit":
            self.current["hits"].append(data)
        elif len(self.current["seeds"]) < MAX_TRACKS:
            self.current["seeds"].append(data)
        else:
            self._drop()

    def finish(self):
        self._close()
        return self.events


def frame(stream, slot):
    """Events and counts of a word stream given as (cycle, bus, sof, data)."""
    framing = Framing(slot)
    by_cycle = {}
    for cycle, bus, sof, data in stream:
        if bus in by_cycle.setdefault(cycle, {}):
            raise ValueError("two words on the %s bus in cycle %d" % (bus, cycle))
        by_cycle[cycle][bus] = (sof, data)
    for cycle in sorted(by_cycle):
        framing.step(cycle, by_cycle[cycle])
    events = framing.finish()
    return events, {"events": framing.opened, "dropped": framing.dropped, "early": framing.early}


# DIRECTED CASES

class Case:
    # Every case starts after a quiet window, both the one that follows a reset
    # here and the one that a start dropped in the last cycle of the case before
    # may leave open on the bench, which runs the cases back to back.
    FIRST_CYCLE = QUIET_CYCLES

    def __init__(self, name, bands=RESET_BANDS):
        self.name = name
        self.bands = bands
        self.stream = []

    def word(self, cycle, bus, sof, data):
        self.stream.append((self.FIRST_CYCLE + cycle, bus, int(sof), data))

    def hits(self, start, words, spacing=1, sof=True):
        for index, word in enumerate(words):
            self.word(start + index * spacing, "hit", sof and index == 0, word)

    def seeds(self, start, words, spacing=1, sof=True):
        for index, word in enumerate(words):
            self.word(start + index * spacing, "trk", sof and index == 0, word)

    def expected(self, slot):
        events, counts = frame(self.stream, slot)
        outcome = []
        for event in events:
            results = evaluate(event.hits, event.seeds, *self.bands, lost=event.lost)
            outcome.append((event.start, results))
        counts["late"] = sum(result.late for _, results in outcome for result in results)
        return outcome, counts

    def write(self, handle, slot):
        outcome, counts = self.expected(slot)
        handle.write("case %s\n" % self.name)
        handle.write("bands %d %d\n" % self.bands)
        last_word = max(cycle for cycle, _, _, _ in self.stream) if self.stream else 0
        span = max([last_word + 1] + [start + slot for start, _ in outcome])
        handle.write("span %d\n" % span)
        for cycle, bus, sof, data in sorted(self.stream, key=lambda word: (word[0], word[1])):
            digits = 11 if bus == "hit" else 10
            handle.write("%s %d %d %0*x\n" % (bus, cycle, sof, digits, data))
        for start, results in outcome:
            handle.write("event %d %d\n" % (start, len(results)))
            for result in results:
                handle.write("result %010x\n" % encode_result(result))
        handle.write("counts %d %d %d %d\n" % (counts["events"], counts["dropped"],
                                               counts["early"], counts["late"]))
        handle.write("end\n")


def full_plane(rng, density=0.5):
    """One word for every half-row of the plane."""
    words = []
    for sector in range(4):
        for row in range(SECTOR):
            for half in range(2):
                bitmap = 0
                for bit in range(32):
                    if rng.random() < density:
                        bitmap |= 1 << bit
                words.append(encode_hit(sector, row, half, bitmap))
    rng.shuffle(words)
    return words


def plane_words(pixels):
    """Hit words that set exactly the given pixels."""
    halves = {}
    for row, col in pixels:
        key = (2 * (row // SECTOR) + col // SECTOR, row % SECTOR, (col % SECTOR) // 32)
        halves[key] = halves.get(key, 0) | 1 << (col % 32)
    return [encode_hit(sector, row, half, bitmap) for (sector, row, half), bitmap in sorted(halves.items())]


def solid_plane():
    return [encode_hit(sector, row, half, 0xFFFFFFFF)
            for sector in range(4) for row in range(SECTOR) for half in range(2)]


def arithmetic_cases(rng):
    cases = []

    case = Case("crossing_heavy_tracks")
    case.hits(0, full_plane(rng, 0.6))
    case.seeds(3, [encode_seed(0x11, 200, 20, 40, 40), encode_seed(0x12, 200, 20, 40, 70),
                   encode_seed(0x13, 30, 14, 100, 100), encode_seed(0x14, 54, 14, 100, 110)], 5)
    cases.append(case)

    case = Case("stacked_rings_saturate")
    case.hits(0, full_plane(rng, 0.7), 2)
    case.seeds(0, [encode_seed(0x21, 100, 18, 30, 90), encode_seed(0x22, 100, 18, 30, 90),
                   encode_seed(0x23, 100, 18, 30, 90), encode_seed(0x24, 255, 10, 96, 30),
                   encode_seed(0x25, 254, 10, 96, 60), encode_seed(0x26, 1, 10, 96, 60)], 3)
    cases.append(case)

    for width in (1, 2, 3):
        case = Case("small_radii_hs%d" % width, bands=(width, width + 2))
        case.hits(0, full_plane(rng, 0.8))
        words = []
        for radius in range(4):
            words.append(encode_seed(0x30 + 4 * width + radius, 90 + radius, radius,
                                     12 + 34 * radius, 20))
            words.append(encode_seed(0x80 + 4 * width + radius, 17 * radius, radius,
                                     12 + 34 * radius, 107))
        case.seeds(1, words, 2)
        cases.append(case)

    case = Case("zero_widths", bands=(0, 0))
    case.hits(0, full_plane(rng, 0.5))
    case.seeds(0, [encode_seed(0x40, 10, 0, 5, 5), encode_seed(0x41, 10, 1, 70, 70),
                   encode_seed(0x42, 10, 9, 64, 64), encode_seed(0x43, 200, 30, 20, 100)])
    cases.append(case)

    case = Case("equal_widths", bands=(3, 3))
    case.hits(0, full_plane(rng, 0.5))
    case.seeds(0, [encode_seed(0x50, 60, 15, 30, 30), encode_seed(0x51, 60, 25, 90, 90),
                   encode_seed(0x52, 0, 8, 64, 10)])
    cases.append(case)

    case = Case("narrow_sideband_inside", bands=(4, 2))
    case.hits(0, full_plane(rng, 0.5))
    case.seeds(0, [encode_seed(0x58, 40, 12, 30, 30), encode_seed(0x59, 80, 10, 96, 96)])
    cases.append(case)

    centres = [(64, 64), (63, 63), (0, 64), (127, 64), (64, 0), (64, 127), (0, 0),
               (127, 127), (0, 127), (127, 0), (63, 64), (64, 63), (32, 63), (32, 64),
               (95, 63), (64, 96)]
    case = Case("boundary_rings")
    case.hits(0, full_plane(rng, 0.5))
    case.seeds(10, [encode_seed(0x60 + index, 20 + 13 * index, 5 + 3 * index, row, col)
                    for index, (row, col) in enumerate(centres)], 7)
    cases.append(case)

    centres = [(0, 50), (50, 0), (127, 77), (77, 127), (62, 1), (1, 62), (126, 65),
               (65, 126), (66, 66), (61, 61), (61, 66), (66, 61)]
    case = Case("boundary_rings_local_centres", bands=(2, 5))
    case.hits(0, full_plane(rng, 0.4))
    case.seeds(0, [encode_seed(0xA0 + index, 7 * index + 3, 22 + (index % 3), row, col)
                   for index, (row, col) in enumerate(centres)], 11)
    cases.append(case)

    case = Case("middle_sixteen")
    case.hits(0, full_plane(rng, 0.5))
    words = []
    for index in range(MAX_TRACKS):
        words.append(encode_seed(0xC0 + index, rng.randint(20, 120), 12 + index,
                                 60 + rng.randint(0, 7), 60 + rng.randint(0, 7)))
    case.seeds(0, words, 4)
    cases.append(case)

    case = Case("extreme_weights")
    case.hits(0, full_plane(rng, 0.5))
    case.seeds(0, [encode_seed(0x00, 0, 20, 30, 30), encode_seed(0xFF, 255, 20, 30, 96),
                   encode_seed(0x01, 0, 20, 96, 30), encode_seed(0x02, 1, 20, 96, 34),
                   encode_seed(0x03, 255, 127, 0, 0), encode_seed(0x04, 1, 20, 96, 96)], 6)
    cases.append(case)

    case = Case("both_fields_saturate", bands=(10, 15))
    case.hits(0, solid_plane())
    case.seeds(0, [encode_seed(0x70, 1, 50, 64, 64)])
    cases.append(case)

    seed = encode_seed(0x71, 250, 40, 64, 64)
    signal, sideband = band_pixels(decode_seed(seed), 8, 15)
    case = Case("background_saturates", bands=(8, 15))
    case.hits(0, plane_words(sideband))
    case.seeds(0, [seed])
    cases.append(case)

    seed = encode_seed(0x72, 1, 33, 60, 70)
    signal, sideband = band_pixels(decode_seed(seed), 6, 7)
    case = Case("signal_saturates", bands=(6, 7))
    case.hits(0, plane_words(signal[:1100]))
    case.seeds(0, [seed])
    cases.append(case)

    seed = encode_seed(0x73, 1, 33, 60, 70)
    case = Case("signal_just_below_saturation", bands=(6, 7))
    case.hits(0, plane_words(signal[:1023]))
    case.seeds(0, [seed])
    cases.append(case)

    case = Case("wide_bands_large_radius", bands=(15, 15))
    case.hits(0, full_plane(rng, 0.3))
    case.seeds(0, [encode_seed(0x74, 77, 127, 127, 127), encode_seed(0x75, 77, 10, 0, 127)])
    cases.append(case)

    case = Case("no_hits")
    case.seeds(0, [encode_seed(0x7C, 100, 20, 64, 64), encode_seed(0x7D, 0, 0, 0, 0)])
    cases.append(case)

    case = Case("hits_without_seeds")
    case.hits(0, full_plane(rng, 0.5))
    cases.append(case)

    case = Case("repeated_half_rows")
    words = []
    for sector in range(4):
        for row in range(0, SECTOR, 3):
            for half in range(2):
                for _ in range(3):
                    words.append(encode_hit(sector, row, half, rng.getrandbits(32)
                                            & rng.getrandbits(32)))
    rng.shuffle(words)
    case.hits(0, words)
    case.seeds(0, [encode_seed(0x76, 100, 30, 64, 64), encode_seed(0x77, 50, 9, 9, 9)], 9)
    cases.append(case)

    case = Case("sparse_hits_identical_rings", bands=(2, 6))
    case.hits(0, full_plane(rng, 0.05))
    case.seeds(0, [encode_seed(0x78, 60, 25, 40, 80), encode_seed(0x79, 90, 25, 40, 80),
                   encode_seed(0x7A, 100, 25, 40, 80)], 1)
    cases.append(case)

    case = Case("narrow_sideband_crossing", bands=(5, 1))
    case.hits(0, full_plane(rng, 0.5))
    case.seeds(0, [encode_seed(0x7B, 40, 20, 30, 42)])
    cases.append(case)

    return cases


def framing_cases(rng, slot):
    cases = []

    def ordinary(ident_base, count=4):
        return [encode_seed(ident_base + index, 40 + 11 * index, 12 + (5 * index) % 21,
                            rng.randint(16, 111), rng.randint(16, 111)) for index in range(count)]

    def plane_half():
        return full_plane(rng, 0.5)[:128]

    for skew in (0, 63):
        case = Case("skew_%d_hits_first" % skew)
        case.hits(0, plane_half())
        case.seeds(skew, ordinary(0x10 + skew % 16))
        cases.append(case)
        case = Case("skew_%d_seeds_first" % skew)
        case.seeds(0, ordinary(0x20 + skew % 16))
        case.hits(skew, plane_half())
        cases.append(case)

    case = Case("skew_64_seeds_late")
    case.hits(0, plane_half())
    case.seeds(64, ordinary(0x30))
    cases.append(case)

    case = Case("skew_64_hits_late")
    case.seeds(0, ordinary(0x34))
    case.hits(64, plane_half())
    cases.append(case)

    case = Case("missing_start_hits")
    case.seeds(0, ordinary(0x38))
    case.hits(5, plane_half(), sof=False)
    cases.append(case)

    case = Case("missing_start_seeds")
    case.hits(0, plane_half())
    case.seeds(5, ordinary(0x3C), sof=False)
    cases.append(case)

    case = Case("seeds_before_their_start")
    case.hits(0, plane_half())
    case.seeds(2, ordinary(0x40, 2), sof=False)
    case.seeds(10, ordinary(0x42, 3))
    cases.append(case)

    case = Case("early_on_hit_bus")
    case.hits(0, plane_half())
    case.seeds(0, ordinary(0x48))
    case.hits(slot - 10, plane_half(), 2)
    case.seeds(slot + 5, ordinary(0x4C))
    cases.append(case)

    case = Case("early_on_track_bus")
    case.hits(0, plane_half())
    case.seeds(0, ordinary(0x50))
    case.seeds(slot - 3, ordinary(0x54), 4)
    case.hits(slot + 20, plane_half())
    cases.append(case)

    case = Case("doubled_start")
    case.hits(0, plane_half()[:1])
    case.hits(1, plane_half())
    case.seeds(0, ordinary(0x58))
    cases.append(case)

    case = Case("seventeen_tracks")
    case.hits(0, plane_half())
    case.seeds(0, ordinary(0x60, 17), 3)
    cases.append(case)

    case = Case("sixteen_tracks")
    case.hits(0, plane_half())
    case.seeds(0, ordinary(0x70, 16), 3)
    cases.append(case)

    case = Case("words_outside_slots")
    case.hits(0, plane_half()[:6], 3, sof=False)
    case.seeds(1, ordinary(0x80, 3), 5, sof=False)
    case.hits(40, plane_half())
    case.seeds(40, ordinary(0x84, 3))
    cases.append(case)

    case = Case("late_start_then_next_event")
    case.seeds(0, ordinary(0x88))
    case.hits(70, plane_half()[:20])
    case.hits(slot, plane_half())
    case.seeds(slot, ordinary(0x8C))
    cases.append(case)

    case = Case("back_to_back")
    for index in range(3):
        case.hits(index * slot, plane_half())
        case.seeds(index * slot + index, ordinary(0x90 + 4 * index))
    cases.append(case)

    case = Case("seeds_only")
    case.seeds(0, ordinary(0x9C))
    cases.append(case)

    case = Case("no_seeds_then_event")
    case.hits(0, plane_half())
    case.hits(slot + 1, plane_half())
    case.seeds(slot + 1, ordinary(0xA0))
    cases.append(case)

    case = Case("hit_without_start_in_opening_cycle")
    case.seeds(0, ordinary(0xA4))
    case.hits(0, plane_half()[:1], sof=False)
    case.hits(4, plane_half())
    cases.append(case)

    # Track starts 50 cycles after the hit starts, and the second event's hit
    # start is lost: the slot opens out of step, the third event's starts are
    # dropped, and the fourth opens in step
    case = Case("lost_hit_start_realigns")
    for index in range(4):
        case.hits(index * slot, plane_half(), sof=index != 1)
        case.seeds(index * slot + 50, ordinary(0xA8 + 4 * index))
    cases.append(case)

    # Each start inside the window reopens it, up to its last cycle
    case = Case("starts_in_quiet_window")
    case.hits(0, plane_half())
    case.seeds(0, ordinary(0xB8))
    case.hits(slot - 10, plane_half()[:1])
    case.seeds(slot + 20, ordinary(0xBC, 1))
    case.hits(slot + 84, plane_half()[:1])
    case.hits(slot + 149, plane_half())
    case.seeds(slot + 149, ordinary(0xC0))
    cases.append(case)

    return cases


def deadline_seed(rng, sector, ident):
    """A seed of the budget's workload centred in the sector, its box starting inside it.

    The box of the claim pass starts on a local row of 6 or 7 modulo 8 and that of
    the collect pass two rows higher, so both walks begin on a tile row with its
    second bit set, part way down the sector.
    """
    signal_width = RESET_BANDS[0]
    radius = rng.randint(12, 32)
    tops = [top for top in (6, 7, 14, 15, 22, 23, 30, 31) if top + radius + signal_width < SECTOR]
    row = rng.choice(tops) + radius + signal_width
    col = rng.randint(0, SECTOR - 1)
    return encode_seed(ident, rng.randint(1, 254), radius, SECTOR * (sector >> 1) + row,
                       SECTOR * (sector & 1) + col)


def deadline_cases(rng, slot, rasterizers):
    """Budget events with every centre in one sector, as heavy as the sector finishes with margin.

    A sector that only loses cycles shows nothing but late results, so these events
    fill one sector close to its budget and every result must still be exact.
    """
    low, high = (fraction * (slot - 100) for fraction in LOAD_WINDOWS[rasterizers][1])
    cases = []
    for index, sector in enumerate((0, 0, 1, 2, 3)):
        for _ in range(100):
            seeds = [deadline_seed(rng, sector, 16 * index + track) for track in range(MAX_TRACKS)]
            while len(seeds) > 1 and sector_load(seeds, *RESET_BANDS, rasterizers) > high:
                seeds.pop()
            if sector_load(seeds, *RESET_BANDS, rasterizers) >= low:
                break
        else:
            raise ValueError("no deadline event fits sector %d" % sector)
        case = Case("deadline_sector%d_%d" % (sector, index))
        case.hits(0, full_plane(rng, 0.5))
        case.seeds(0, seeds, 3)
        cases.append(case)
    return cases


def case_file_name(group, rasterizers):
    """The released slot keeps the plain names, and every other setting gets a prefix."""
    if rasterizers == 1:
        return group + ".txt"
    return "r%d_%s.txt" % (rasterizers, group)


def write_cases(directory, seed, rasterizers=1):
    slot = slot_cycles(rasterizers)
    ordinary_load, deadline_load = LOAD_WINDOWS[rasterizers]
    command = "python3 model/abe_model.py cases %s --seed %d" % (directory, seed)
    if rasterizers != 1:
        command += " --rasterizers %d" % rasterizers
    groups = {"arith": arithmetic_cases(random.Random(seed)),
              "framing": framing_cases(random.Random(seed + 1), slot),
              "deadline": deadline_cases(random.Random(seed + 2), slot, rasterizers)}
    for name, cases in groups.items():
        limit = deadline_load[1] if name == "deadline" else ordinary_load
        for case in cases:
            events, _ = frame(case.stream, slot)
            for event in events:
                load = sector_load(event.seeds, *case.bands, rasterizers)
                if load > limit * (slot - 100):
                    raise ValueError("case %s needs about %d cycles in one sector" % (case.name, load))
    os.makedirs(directory, exist_ok=True)
    for name, cases in groups.items():
        with open(os.path.join(directory, case_file_name(name, rasterizers)), "w") as handle:
            handle.write("# generated by %s, do not edit\n" % command)
            handle.write("slot %d\n" % slot)
            for case in cases:
                case.write(handle, slot)
            handle.write("done\n")


def main(argv):
    parser = argparse.ArgumentParser(
        description="Reference model of the annulus background estimator, and the directed test cases.")
    commands = parser.add_subparsers(dest="command", required=True)
    cases = commands.add_parser("cases", help="write the directed cases")
    cases.add_argument("directory")
    cases.add_argument("--seed", type=int, default=1)
    cases.add_argument("--rasterizers", type=int, choices=sorted(LOAD_WINDOWS), default=1,
                       help="rasterizers per sector, which set the slot (default 1)")
    arguments = parser.parse_args(argv)
    if arguments.command == "cases":
        write_cases(arguments.directory, arguments.seed, arguments.rasterizers)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
