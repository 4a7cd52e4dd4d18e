#!/usr/bin/env python3
import argparse
import os
import re
import sys

import numpy

# B = OFFSET + PER_TRACK N + 2 (Ys + Y) + 2 Ts + T + P / 2 + PER_WORD W
# The offset is 43 cycles from the RTL (spine 3, dispatch 32, barrier 1, last
# record 7) and 8 more for a pass whose walk ends on the only group of a
# track that grazes the sector's last tile row, which leaves the whole
# pipeline after the front end exposed.
CONSTANTS = {1: (51, 45, 0), 2: (51, 55, 1)}
WIDTHS = (1, 3)

BENCH = re.compile(r"^bench sector (\d) rasterizers (\d+) slot (\d+) mode (\w+) dense ([01]) seed (\d+) events (\d+)$")
SLOT = re.compile(r"^slot (\d+) buffer [01] widths (\d+) (\d+)$")
MAP = re.compile(r"^map (\d+)((?: [0-9a-f]{8}){128})$")
SEED = re.compile(r"^seed (\d+) (\d+) ([0-9a-f]{8})$")
RECORD = re.compile(r"^record (\d+) (\d+) (-?\d+) (\d+)$")
END = re.compile(r"^end (\d+)$")
SIMULATOR = re.compile(r"^- (Verilator: |S i m u l a t i o n|\S+:\d+: Verilog \$finish$)")


class Failure(Exception):
    pass


def signed8(value):
    return value - 256 if value & 0x80 else value


def band(square, radius, width):
    inner = max(radius - width, 0)
    return (square >= inner * inner) & (square <= (radius + width) ** 2)


def tile_rows(centre, reach):
    low, high = centre - reach, centre + reach
    if low > 63 or high < 0:
        return 0
    return (31 if high > 63 else high // 2) - (0 if low < 0 else low // 2) + 1


ROWS, COLUMNS = numpy.mgrid[0:64, 0:64]


def quantities(slot):
    signal_width, sideband_width = slot["widths"]
    union_width = max(signal_width, sideband_width)
    words = numpy.array(slot["map"], dtype=numpy.uint64)
    hits = ((words[2 * ROWS + COLUMNS // 32] >> (COLUMNS % 32).astype(numpy.uint64)) & 1).astype(bool)
    found = {"N": len(slot["seeds"]), "Ts": 0, "T": 0, "Ys": 0, "Y": 0, "P": 0}
    for seed in slot["seeds"].values():
        radius = (seed >> 16) & 0x7F
        row = signed8((seed >> 8) & 0xFF)
        column = signed8(seed & 0xFF)
        square = (COLUMNS - column) ** 2 + (ROWS - row) ** 2
        signal = band(square, radius, signal_width)
        whole = signal | band(square, radius, sideband_width)
        found["Ts"] += int(signal.reshape(32, 2, 16, 4).any(axis=(1, 3)).sum())
        found["T"] += int(whole.reshape(32, 2, 16, 4).any(axis=(1, 3)).sum())
        found["Ys"] += tile_rows(row, radius + signal_width)
        found["Y"] += tile_rows(row, radius + union_width)
        found["P"] += int((signal & hits).sum())
    return found


def read_log(path, any_widths):
    bench = None
    slots = {}
    passed = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = "%s:%d" % (os.path.basename(path), number)
            match = BENCH.match(line)
            if match:
                bench = {"sector": int(match.group(1)), "rasterizers": int(match.group(2)),
                         "slot": int(match.group(3)), "mode": match.group(4) + ("-dense" if match.group(5) == "1" else ""),
                         "seed": int(match.group(6)), "events": int(match.group(7))}
                continue
            match = SLOT.match(line)
            if match:
                widths = (int(match.group(2)), int(match.group(3)))
                if widths != WIDTHS and not any_widths:
                    raise Failure("%s has band widths %d and %d, the bound is for %d and %d" % ((where,) + widths + WIDTHS))
                slots[int(match.group(1))] = {"widths": widths, "map": None, "seeds": {}, "records": {}, "ended": False}
                continue
            match = MAP.match(line)
            if match and int(match.group(1)) in slots:
                slots[int(match.group(1))]["map"] = [int(word, 16) for word in match.group(2).split()]
                continue
            match = SEED.match(line)
            if match and int(match.group(1)) in slots:
                slots[int(match.group(1))]["seeds"][int(match.group(2))] = int(match.group(3), 16)
                continue
            match = RECORD.match(line)
            if match and int(match.group(1)) in slots:
                slots[int(match.group(1))]["records"][int(match.group(2))] = (int(match.group(3)), int(match.group(4)))
                continue
            match = END.match(line)
            if match and int(match.group(1)) in slots:
                slots[int(match.group(1))]["ended"] = True
                continue
            if line == "BENCH PASS":
                passed = True
                continue
            if SIMULATOR.match(line):
                continue
            raise Failure("unparsed line %s: %s" % (where, line[:120]))
    if bench is None:
        raise Failure("no bench line in " + path)
    if not passed:
        raise Failure("the bench did not pass in " + path)
    if sorted(slots) != list(range(bench["events"])) or not all(slot["ended"] for slot in slots.values()):
        raise Failure("%s holds %d of %d events" % (path, len(slots), bench["events"]))
    return bench, slots


def main():
    parser = argparse.ArgumentParser(description="Finish cycles of sector logs against the bound B.")
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--offset", type=float)
    parser.add_argument("--per-track", type=float)
    parser.add_argument("--per-word", type=float)
    parser.add_argument("--any-widths", action="store_true")
    options = parser.parse_args()

    rows = []
    rasterizers = set()
    for path in options.logs:
        bench, slots = read_log(path, options.any_widths)
        rasterizers.add(bench["rasterizers"])
        for index, slot in sorted(slots.items()):
            if slot["map"] is None:
                raise Failure("event %d of %s has no hit map" % (index, path))
            if sorted(slot["records"]) != sorted(slot["seeds"]):
                raise Failure("event %d of %s has records for tracks %s and seeds for %s"
                              % (index, path, sorted(slot["records"]), sorted(slot["seeds"])))
            if not slot["seeds"]:
                continue
            finish, words = max(slot["records"].values())
            row = quantities(slot)
            row.update(bench=bench, event=index, F=finish, W=words)
            rows.append(row)
    if len(rasterizers) != 1:
        raise Failure("the logs are of %s rasterizers, give one setting" % sorted(rasterizers))
    count = rasterizers.pop()
    if count not in CONSTANTS and None in (options.offset, options.per_track, options.per_word):
        raise Failure("no constants for %d rasterizers" % count)
    offset, per_track, per_word = CONSTANTS.get(count, (None, None, None))
    offset = offset if options.offset is None else options.offset
    per_track = per_track if options.per_track is None else options.per_track
    per_word = per_word if options.per_word is None else options.per_word
    setting = "r%d" % count
    print("BOUND %s: B = %g + %g N + 2 (Ys + Y) + 2 Ts + T + P/2 + %g W, records count while F <= %d"
          % (setting, offset, per_track, per_word, 4096 // count - 69))

    violations = 0
    smallest = None
    for row in rows:
        bound = (offset + per_track * row["N"] + 2 * (row["Ys"] + row["Y"]) + 2 * row["Ts"] + row["T"]
                 + row["P"] / 2 + per_word * row["W"])
        margin = bound - row["F"]
        violations += margin < 0
        smallest = margin if smallest is None else min(smallest, margin)
        bench = row["bench"]
        print("ROW %s %s seed %d sector %d event %d N %d Ts %d T %d Ys %d Y %d P %d W %d F %d B %.1f margin %.1f%s"
              % (setting, bench["mode"], bench["seed"], bench["sector"], row["event"], row["N"], row["Ts"], row["T"],
                 row["Ys"], row["Y"], row["P"], row["W"], row["F"], bound, margin, " VIOLATION" if margin < 0 else ""))
    print("BOUND %s rows %d violations %d smallest margin %s"
          % (setting, len(rows), violations, "none" if smallest is None else "%.1f" % smallest))
    if not rows:
        raise Failure("no rows")
    if violations:
        raise Failure("%d rows finish after the bound" % violations)
    print("bound: PASS")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as failure:
        print("bound: FAIL, %s" % failure)
        sys.exit(1)
