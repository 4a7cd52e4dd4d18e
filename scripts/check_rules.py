import argparse
import re
import sys
from collections import defaultdict

RESERVED_LAYER = "Metal5"
RESERVED_PERIOD = 2.1
RESERVED_HALF = 0.1
CLOCK_LAYERS = {"Metal4", "Metal5"}
# A trunk buffer's pins are on Metal1, so the stack up to Metal4 may step
# aside on Metal2 or Metal3 by up to this much to reach its access point.
PIN_ACCESS_UM = 2.0
TOLERANCE = 1e-6


# LEF
def read_lefs(paths):
    macros = {}
    vias = {}
    widths = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
            if width and match.group(1) not in widths:
                widths[match.group(1)] = float(width.group(1))
        for match in re.finditer(r"^VIA\s+(\S+).*?^END\s+\1", text, re.S | re.M):
            vias[match.group(1)] = read_shapes(match.group(0))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M)
            signals = [name for name, pin in pins if not re.search(r"USE\s+(POWER|GROUND)", pin)]
            macros[match.group(1)] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "",
                "signals": len(signals),
            }
    return macros, vias, widths


def read_shapes(text):
    shapes = []
    layer = None
    for line in text.splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", line)
        if match and layer:
            shapes.append((layer, *map(float, match.groups())))
    return shapes


# DEF
def sections(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    return text, units, die


def def_vias(text, units, lef_vias, cut_layers):
    vias = dict(lef_vias)
    for item in sections(text, "VIAS"):
        name = item.split()[1]
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            shapes.append((layer, *(float(value) / units for value in (x0, y0, x1, y1))))
        rule = re.search(r"\+\s*VIARULE.*?\+\s*CUTSIZE\s+(\d+)\s+(\d+).*?\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)"
                         r".*?\+\s*CUTSPACING\s+(\d+)\s+(\d+).*?\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", item, re.S)
        if rule:
            size_x, size_y = float(rule.group(1)) / units, float(rule.group(2)) / units
            bottom, top = rule.group(3), rule.group(5)
            space_x, space_y = float(rule.group(6)) / units, float(rule.group(7)) / units
            enclosures = [float(rule.group(index)) / units for index in range(8, 12)]
            counts = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", item)
            rows, columns = (int(counts.group(1)), int(counts.group(2))) if counts else (1, 1)
            cut_x = columns * size_x + (columns - 1) * space_x
            cut_y = rows * size_y + (rows - 1) * space_y
            shapes.append((bottom, -cut_x / 2 - enclosures[0], -cut_y / 2 - enclosures[1],
                           cut_x / 2 + enclosures[0], cut_y / 2 + enclosures[1]))
            shapes.append((top, -cut_x / 2 - enclosures[2], -cut_y / 2 - enclosures[3],
                           cut_x / 2 + enclosures[2], cut_y / 2 + enclosures[3]))
        vias[name] = shapes
    return vias


def routes(item, units):
    for path in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", item)[1:]:
        tokens = re.findall(r"\(\s*[^)]*\)|[A-Za-z_][\w.\[\]\\/]*|-?\d+", path)
        if not tokens:
            continue
        layer = tokens[0]
        width = None
        index = 1
        if index < len(tokens) and re.fullmatch(r"-?\d+", tokens[index]):
            width = float(tokens[index]) / units
            index += 1
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("()").split()
                x = float(values[0]) / units if values[0] != "*" else last[0]
                y = float(values[1]) / units if values[1] != "*" else last[1]
                if last is not None and (x, y) != last:
                    yield layer, last[0], last[1], x, y, None, width
                last = (x, y)
            elif token in ("SHAPE", "STYLE", "MASK", "TAPERRULE", "VIRTUAL", "RECT"):
                index += 1
            elif token == "TAPER":
                pass
            elif last is not None and not re.fullmatch(r"-?\d+", token):
                yield layer, last[0], last[1], None, None, token, width
            index += 1


# RULES
def reserved_overlap(y0, y1, height):
    first = int((y0 - RESERVED_HALF) // RESERVED_PERIOD)
    for track in range(first, int((y1 + RESERVED_HALF) // RESERVED_PERIOD) + 1):
        y = track * RESERVED_PERIOD
        if 0 <= y <= height + TOLERANCE and y0 < y + RESERVED_HALF - TOLERANCE and y1 > y - RESERVED_HALF + TOLERANCE:
            return y
    return None


def check(args):
    macros, lef_vias, widths = read_lefs(args.lef)
    text, units, die = read_def(args.def_file)
    vias = def_vias(text, units, lef_vias, set())
    height = die[3] - die[1]
    results = []

    # Components
    places = {}
    for item in sections(text, "COMPONENTS"):
        fields = item.split()
        match = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        if match and fields[2] in macros:
            places[fields[1]] = (fields[2], float(match.group(1)) / units, float(match.group(2)) / units, match.group(3))

    # Padding
    site = args.site
    rows = defaultdict(list)
    for name, (master, x, y, orient) in places.items():
        cell = macros[master]
        if cell["class"] != "CORE" or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width = cell["height"] if orient in ("E", "W", "FE", "FW") else cell["width"]
        rows[round(y, 3)].append((x, x + width, cell["signals"] >= 5, name))
    breaches = []
    padded = 0
    for cells in rows.values():
        cells.sort()
        padded += sum(1 for cell in cells if cell[2])
        for left, right in zip(cells, cells[1:]):
            if (left[2] or right[2]) and right[0] - left[1] < site - TOLERANCE:
                breaches.append(f"{left[3]}|{right[3]}")
    results.append(("padding", not breaches and padded > 0,
                    f"{padded} padded cells, {len(breaches)} breaches {' '.join(breaches[:4])}"))

    # Clock trunks and reserved tracks
    sequential = re.compile(args.sinks)
    trunk_length = defaultdict(float)
    trunk_nets = 0
    trunk_faults = []
    reserved_faults = []
    for section in ("NETS", "SPECIALNETS"):
        for item in sections(text, section):
            name = item.split()[1]
            clock = section == "NETS" and re.search(r"\+\s*USE\s+CLOCK", item)
            trunk = False
            if clock:
                header = item.split("+")[0]
                sinks = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
                trunk = not any(inst != "PIN" and inst in places
                                and sequential.search(f"{places[inst][0]}/{pin}") for inst, pin in sinks)
                trunk_nets += trunk
            for layer, x0, y0, x1, y1, via, width in routes(item, units):
                if via is None:
                    half = (width if section == "SPECIALNETS" and width else widths.get(layer, 0.2)) / 2
                    low, high = min(y0, y1) - half, max(y0, y1) + half
                    length = abs(x1 - x0) + abs(y1 - y0)
                    if trunk:
                        trunk_length[layer] += length
                        if layer not in CLOCK_LAYERS and length > PIN_ACCESS_UM:
                            trunk_faults.append(f"{name} {length:.1f} um on {layer}")
                    if layer == RESERVED_LAYER:
                        hit = reserved_overlap(low, high, height)
                        if hit is not None:
                            reserved_faults.append(f"{name} wire at y {low:.3f}-{high:.3f} on the track at {hit:.1f}")
                else:
                    for shape_layer, sx0, sy0, sx1, sy1 in vias.get(via, []):
                        if shape_layer == RESERVED_LAYER:
                            hit = reserved_overlap(y0 + sy0, y0 + sy1, height)
                            if hit is not None:
                                reserved_faults.append(f"{name} via {via} at y {y0:.3f} on the track at {hit:.1f}")
    layers = ", ".join(f"{layer} {length:.0f} um" for layer, length in sorted(trunk_length.items()))
    results.append(("clock-trunks", trunk_nets > 0 and not trunk_faults,
                    f"{trunk_nets} trunk nets ({layers}); {len(trunk_faults)} wires below Metal4 {'; '.join(trunk_faults[:4])}"))
    results.append(("reserved-tracks", not reserved_faults,
                    f"{len(reserved_faults)} shapes on reserved tracks {'; '.join(reserved_faults[:4])}"))
    return results


def main():
    parser = argparse.ArgumentParser(description="manufacturability rules of a routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and blocks")
    parser.add_argument("--site", type=float, default=0.48)
    parser.add_argument("--sinks", default=r"^(sg13g2_s?df\w*|sg13g2_dl\w*)/CLK$|^(RM_\w+)/[AB]_CLK$|^abe_sector/clk_core$")
    args = parser.parse_args()
    try:
        results = check(args)
    except (OSError, AttributeError, ValueError, IndexError) as error:
        print(f"FAIL rules: could not run: {error}")
        print("0 passed, 1 failed")
        return 1
    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    failed = sum(1 for _, ok, _ in results if not ok)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
