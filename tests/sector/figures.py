#!/usr/bin/env python3
import re
import sys

EVENT = re.compile(r"^event (\d+): kind \d+, key ([0-9a-f]+), \d+ tracks, "
                   r"last record at cycle (-?\d+), \d+ late \(([0-9a-f]+)\)$")


def fail(message):
    print("figures: FAIL, " + message)
    sys.exit(1)


def read(paths):
    events = {}
    for sector, path in enumerate(paths):
        seen = 0
        with open(path) as handle:
            for line in handle:
                match = EVENT.match(line.strip())
                if match:
                    index, key, cycle, late = match.groups()
                    events.setdefault(int(index), []).append((sector, key, int(cycle), int(late, 16)))
                    seen += 1
        if seen == 0:
            fail("no events in " + path)
    return events


def main(name, paths):
    events = read(paths)
    cycles = []
    late_counts = []
    for index in sorted(events):
        runs = events[index]

        # Every sector's run of one seed must have drawn the same event.
        if len(runs) != len(paths) or len({key for _, key, _, _ in runs}) != 1:
            fail("event %d is not the same in every sector's run" % index)

        sector, _, cycle, _ = max(runs, key=lambda run: run[2])
        if cycle < 0:
            fail("event %d sent no record in any sector" % index)
        late = 0
        for _, _, _, tracks in runs:
            late |= tracks
        cycles.append(cycle)
        late_counts.append(bin(late).count("1"))
        print("%s event %d: busiest sector %d, last record at cycle %d, %d tracks late"
              % (name, index, sector, cycle, late_counts[-1]))

    if name == "workload":
        print("FIGURE busiest_sector_cycles %d %d" % (min(cycles), max(cycles)))
    else:
        print("FIGURE sixteen_centred_cycles %d %d late %d..%d"
              % (min(cycles), max(cycles), min(late_counts), max(late_counts)))


if __name__ == "__main__":
    if len(sys.argv) != 6 or sys.argv[1] not in ("workload", "centred"):
        fail("give workload or centred and the logs of sectors 0 to 3")
    main(sys.argv[1], sys.argv[2:])
