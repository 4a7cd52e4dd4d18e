import re
import sys

PERIOD = 2.1
HALF_WIDTH = 0.1
TOLERANCE = 1e-3


def read_abstract(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size or "\n  OBS" not in text:
        raise ValueError("no SIZE or no OBS section")
    width, height = map(float, size.groups())
    rects = []
    layer = None
    for line in text[text.index("\n  OBS"):].splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", line)
        if match and layer == "Metal5":
            rects.append(tuple(map(float, match.groups())))
    return width, height, rects


def supply_layers(path):
    layers = {}
    pin = None
    for line in open(path):
        match = re.match(r"  PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
            continue
        if pin and re.match(r"\s+USE\s+(POWER|GROUND)", line):
            layers[pin] = set()
        match = re.match(r"\s+LAYER\s+(\S+)", line)
        if match and pin in layers:
            layers[pin].add(match.group(1))
        if re.match(r"  END\s", line):
            pin = None
    return layers


def check(path):
    width, height, rects = read_abstract(path)
    tracks = int(height / PERIOD + TOLERANCE) + 1
    intruders = []
    for x0, y0, x1, y1 in rects:
        for track in range(int(y0 // PERIOD), int(y1 // PERIOD) + 2):
            y = track * PERIOD
            band = (max(0.0, y - HALF_WIDTH), min(height, y + HALF_WIDTH))
            if y0 < band[1] - TOLERANCE and y1 > band[0] + TOLERANCE:
                intruders.append((x0, y0, x1, y1))
                break
    return tracks, rects, intruders


def main():
    if len(sys.argv) != 2:
        print("usage: check_abstract.py BLOCK.lef")
        return 1
    try:
        tracks, rects, intruders = check(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"FAIL abstract: {error}")
        return 1
    supplies = supply_layers(sys.argv[1])
    misplaced = {pin: sorted(layers) for pin, layers in supplies.items()
                 if len(layers) != 1 or not next(iter(layers)).startswith("TopMetal")}
    if not supplies or misplaced:
        print(f"FAIL supply pins: not on one top supply layer: {misplaced or 'no supply pin'}")
        print("0 passed, 1 failed")
        return 1
    if intruders:
        print(f"FAIL reserved tracks: {len(intruders)} of {len(rects)} Metal5 obstructions reach one of the {tracks} reserved tracks, first {intruders[0]}")
        print("0 passed, 1 failed")
        return 1
    print(f"PASS supply pins: {', '.join(f'{pin} on {layers.pop()}' for pin, layers in sorted(supplies.items()))}")
    print(f"PASS reserved tracks: none of {len(rects)} Metal5 obstructions reaches one of the {tracks} reserved tracks")
    print("2 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
