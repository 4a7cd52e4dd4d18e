#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import abe_model as model  # noqa: E402

SEEDS_PER_EVENT = 16
HIT_WORDS = 512
RING_WORDS = 256
CENTRE_LOW = 16
CENTRE_HIGH = 48

# A case and its cut form draw from one number, so that their measured events are the same.
CASES = {
    "ring": ("ring", False, 101),
    "ring_cut": ("ring", True, 101),
    "full": ("full", False, 202),
    "full_cut": ("full", True, 202),
}


def draw(case_seed, index, salt=0):
    return random.Random(case_seed * 1000003 + index * 7919 + salt)


def event_seeds(rng, sector, first_ident):
    seeds = []
    for track in range(SEEDS_PER_EVENT):
        row = model.SECTOR * (sector >> 1) + rng.randint(CENTRE_LOW, CENTRE_HIGH)
        col = model.SECTOR * (sector & 1) + rng.randint(CENTRE_LOW, CENTRE_HIGH)
        seeds.append(model.encode_seed((first_ident + track) % 256, rng.randint(1, 255), rng.randint(12, 32),
                                       row, col))
    return seeds


def pixel_word(row, col, bitmap):
    sector = 2 * (row // model.SECTOR) + col // model.SECTOR
    local = col % model.SECTOR
    return model.encode_hit(sector, row % model.SECTOR, local // 32, bitmap | 1 << (local % 32))


# HIT WORDS
# Ring words name a pixel of a random track's signal band, with a random bitmap
# around it, so some fall in the neighbouring sectors where a ring crosses.
def ring_hits(rng, seeds):
    signal_width, sideband_width = model.RESET_BANDS
    bands = [model.band_pixels(model.decode_seed(word), signal_width, sideband_width)[0] for word in seeds]
    words = []
    for _ in range(RING_WORDS):
        row, col = rng.choice(bands[rng.randrange(len(bands))])
        words.append(pixel_word(row, col, rng.getrandbits(32)))
    for _ in range(HIT_WORDS - RING_WORDS):
        words.append(model.encode_hit(rng.randint(0, 3), rng.randint(0, 63), rng.randint(0, 1), rng.getrandbits(32)))
    rng.shuffle(words)
    return words


def full_hits(rng, sector):
    words = [model.encode_hit(sector, row, half, 0xFFFFFFFF)
             for _ in range(HIT_WORDS // 128) for row in range(model.SECTOR) for half in range(2)]
    rng.shuffle(words)
    return words


def make_event(kind, case_seed, index, sector, cut):
    rng = draw(case_seed, index, 1 if cut else 0)
    seeds = event_seeds(rng, sector, 16 * index)
    hits = ring_hits(rng, seeds) if kind == "ring" else full_hits(rng, sector)
    if cut:
        hits = hits[:1]
    return seeds, hits


# Seeds on the first 16 cycles of the slot, hits on distinct cycles over all of it,
# both buses starting the event in its first cycle.
def place(stream, start, slot, seeds, hits, case_seed, index, cut):
    rng = draw(case_seed, index, 2 if cut else 3)
    for track, word in enumerate(seeds):
        stream.append((start + track, "trk", int(track == 0), word))
    cycles = [0] + sorted(rng.sample(range(1, slot), len(hits) - 1))
    for cycle, word in zip(cycles, hits):
        stream.append((start + cycle, "hit", int(cycle == 0), word))


def build(case, events, slot, sector):
    kind, cut, case_seed = CASES[case]
    stream = []
    plan = []
    if cut:
        for index in range(events):
            plan.append((index, False, "measured"))
            plan.append((index, True, "one_word"))
    else:
        plan = [(index, False, "measured") for index in range(events)] + [(events, False, "tail")]
    for position, (index, one_word, group) in enumerate(plan):
        seeds, hits = make_event(kind, case_seed, index, sector, one_word)
        place(stream, position * slot, slot, seeds, hits, case_seed, index, one_word)
    return stream, [group for _, _, group in plan]


def expected(stream, slot, groups):
    # The model's framing counts from the first sampled cycle, whose first 64 cycles are quiet.
    shifted = [(cycle + model.QUIET_CYCLES, bus, sof, data) for cycle, bus, sof, data in stream]
    framed, counts = model.frame(shifted, slot)
    if counts["events"] != len(groups) or counts["dropped"] or counts["early"]:
        raise ValueError("stream frames as %s, not %d clean events" % (counts, len(groups)))
    outcome = []
    for position, event in enumerate(framed):
        start = event.start - model.QUIET_CYCLES
        if start != position * slot or event.lost:
            raise ValueError("event %d framed at %d, lost %s" % (position, start, event.lost))
        outcome.append((start, model.evaluate(event.hits, event.seeds, *model.RESET_BANDS)))
    return outcome


def write(path, case, slot, sector, stream, groups, outcome):
    with open(path, "w") as handle:
        handle.write("# %s\n" % " ".join(["make_stream.py"] + sys.argv[1:]))
        handle.write("slot %d\ncase %s\nsector %d\nevents %d\n" % (slot, case, sector, len(groups)))
        for (start, results), group in zip(outcome, groups):
            handle.write("event %d %d %s\n" % (start, len(results), group))
            for result in results:
                handle.write("result %010x\n" % model.encode_result(result))
        for cycle, bus, sof, data in sorted(stream, key=lambda word: (word[0], word[1])):
            handle.write("%s %d %d %0*x\n" % (bus, cycle, sof, 11 if bus == "hit" else 10, data))
        handle.write("done\n")


def main(argv):
    parser = argparse.ArgumentParser(description="Back-to-back events packed into one sector, with the model's results.")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("path")
    parser.add_argument("--slot", type=int, required=True, help="slot length S in cycles")
    parser.add_argument("--events", type=int, default=120, help="measured events")
    parser.add_argument("--sector", type=int, choices=range(4), default=0, help="the busy sector")
    arguments = parser.parse_args(argv)
    if arguments.slot < HIT_WORDS or arguments.events < 1:
        parser.error("the slot must hold %d hit words and at least one event is measured" % HIT_WORDS)
    stream, groups = build(arguments.case, arguments.events, arguments.slot, arguments.sector)
    outcome = expected(stream, arguments.slot, groups)
    write(arguments.path, arguments.case, arguments.slot, arguments.sector, stream, groups, outcome)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
