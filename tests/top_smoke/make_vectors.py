#!/usr/bin/env python3
import random
import sys


def result(signal_sum, sideband_hits, signal_area, sideband_area, overflow, late, ident):
    if late:
        return ident << 32 | 2
    signal = (signal_sum + 8) // 16
    background = 16 * sideband_hits * signal_area // sideband_area if sideband_area else 0
    overflow = overflow or signal > 65535 or background > 16383 or sideband_area == 0
    return (ident << 32 | min(signal, 65535) << 16 | min(background, 16383) << 2
            | int(overflow))


def vectors(rng):
    for _ in range(20000):
        sideband_area = rng.choice([0, 1, 2, 3, 16384, rng.randint(1, 100), rng.randint(1, 16384)])
        signal_area = rng.choice([0, 16384, rng.randint(0, 50), rng.randint(0, 16384)])
        sideband_hits = rng.choice([0, 16384, rng.randint(0, sideband_area), rng.randint(0, 16384)])
        signal_sum = rng.choice([rng.randint(0, 2 ** 25 - 1), rng.randint(0, 2 ** 20),
                                 65535 * 16 - 8 + rng.randint(-3, 3), 65536 * 16 - 8 + rng.randint(-3, 3)])
        yield (signal_sum, sideband_hits, signal_area, sideband_area, rng.random() < 0.1,
               rng.random() < 0.05)
    # backgrounds on either side of saturation
    for _ in range(3000):
        sideband_area = rng.randint(1, 16384)
        signal_area = rng.randint(1, 16384)
        sideband_hits = max(0, min(16384, 1024 * sideband_area // signal_area + rng.randint(-1, 1)))
        yield (rng.randint(0, 1000), sideband_hits, signal_area, sideband_area, False, False)


def main(path):
    rng = random.Random(5)
    with open(path, "w") as handle:
        for fields in vectors(rng):
            ident = rng.randint(0, 255)
            handle.write("%x %x %x %x %x %x %x %x\n" % (fields[:4] + (int(fields[4]), int(fields[5]), ident,
                                                                    result(*fields, ident))))


if __name__ == "__main__":
    main(sys.argv[1])
