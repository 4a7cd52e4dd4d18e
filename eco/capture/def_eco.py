"""DEF edits of the capture ECO: the router's scratch design and the splice."""

import argparse
import re
import sys

UPPER_LAYERS = ("Metal4", "Metal5", "TopMetal1", "TopMetal2")
UPPER_VIAS = ("Via3", "Via4", "TopVia1", "TopVia2")
ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}
WIDTH = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200,
         "TopMetal1": 1640, "TopMetal2": 2000}


# DEF SECTIONS
def read_def(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    nets = []
    entry = []
    for line in lines[start + 1:end]:
        if not entry and not line.strip().startswith("- "):
            raise ValueError(f"{path}: unparsed line in NETS: {line!r}")
        entry.append(line)
        if line.rstrip().endswith(";"):
            nets.append(Net(entry))
            entry = []
    if entry:
        raise ValueError(f"{path}: unterminated net {entry[0]!r}")
    if len(nets) != int(lines[start].split()[1]):
        raise ValueError(f"{path}: NETS gives {lines[start].split()[1]} nets, {len(nets)} found")
    return lines, start, end, nets


class Net:
    def __init__(self, lines):
        text = " ".join(line.strip() for line in lines)
        if not text.endswith(";"):
            raise ValueError(f"net without end: {text[:80]}")
        text = text[:-1].strip()
        match = re.match(r"- (\S+)\s*(.*)$", text)
        self.name = match.group(1)
        rest = match.group(2)
        self.pins = []
        while True:
            pin = re.match(r"\(\s*(\S+)\s+(\S+)\s*\)\s*(.*)$", rest)
            if not pin:
                break
            self.pins.append((pin.group(1), pin.group(2)))
            rest = pin.group(3)
        self.attributes = []
        self.elements = []
        for part in re.split(r"\s\+\s|^\+\s", " " + rest):
            part = part.strip()
            if not part:
                continue
            if part.startswith("ROUTED "):
                for element in re.split(r"\sNEW\s", part[len("ROUTED "):]):
                    self.elements.append(Element(element.strip()))
            else:
                self.attributes.append(part)

    def text(self):
        lines = [f"    - {self.name} " + " ".join(f"( {inst} {pin} )" for inst, pin in self.pins)]
        for attribute in self.attributes:
            lines.append(f"      + {attribute}")
        for index, element in enumerate(self.elements):
            lines.append(("      + ROUTED " if index == 0 else "      NEW ") + element.text)
        lines[-1] += " ;"
        return lines


class Element:
    """One routed element: a path, a via or a patch, with its points."""

    def __init__(self, text):
        self.text = " ".join(text.split())
        tokens = self.text.replace("(", " ( ").replace(")", " ) ").split()
        self.layer = tokens[0]
        if self.layer not in ROUTING_LAYERS:
            raise ValueError(f"unknown layer in {self.text!r}")
        tokens = [t for t in tokens[1:] if t not in ("TAPER",)]
        if tokens and tokens[0] in ("TAPERRULE", "STYLE", "MASK"):
            raise ValueError(f"unsupported wiring keyword in {self.text!r}")
        self.points = []
        self.via = None
        self.patch = None
        i = 0
        while i < len(tokens):
            if tokens[i] == "(":
                close = tokens.index(")", i)
                values = tokens[i + 1:close]
                if len(values) != 2:
                    raise ValueError(f"unsupported point in {self.text!r}")
                x = self.points[-1][0] if values[0] == "*" else int(values[0])
                y = self.points[-1][1] if values[1] == "*" else int(values[1])
                self.points.append((x, y))
                i = close + 1
            elif tokens[i] == "RECT":
                values = [int(v) for v in tokens[i + 2:i + 6]]
                if tokens[i + 1] != "(" or tokens[i + 6] != ")":
                    raise ValueError(f"unparsed patch in {self.text!r}")
                self.patch = values
                i += 7
            elif i == len(tokens) - 1 and self.points:
                self.via = tokens[i]
                i += 1
            else:
                raise ValueError(f"unparsed wiring {self.text!r}")
        if not self.points:
            raise ValueError(f"wiring without a point: {self.text!r}")

    def via_layers(self):
        for prefix, layers in VIA_LAYERS.items():
            if self.via.startswith(prefix + "_") or self.via == prefix:
                if layers[0] != self.layer:
                    raise ValueError(f"via {self.via} on {self.layer}")
                return layers
        raise ValueError(f"unknown via {self.via}")

    def upper(self):
        if self.via:
            return self.via.split("_")[0] in UPPER_VIAS
        return self.layer in UPPER_LAYERS

    def ends(self):
        """The points at which the element must meet other metal."""
        if self.via:
            bottom, top = self.via_layers()
            return [(bottom, self.points[0]), (top, self.points[0])]
        if self.patch:
            return [(self.layer, self.points[0])]
        return [(self.layer, self.points[0]), (self.layer, self.points[-1])]

    def touches(self, layer, point):
        x, y = point
        if self.via:
            return point == self.points[0] and layer in self.via_layers()
        if layer != self.layer:
            return False
        if self.patch:
            x0, y0 = self.points[0]
            return x0 + self.patch[0] <= x <= x0 + self.patch[2] and y0 + self.patch[1] <= y <= y0 + self.patch[3]
        for (x1, y1), (x2, y2) in zip(self.points, self.points[1:]):
            if min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2):
                return True
        return len(self.points) == 1 and point == self.points[0]

    def special(self):
        """The element as special wiring, for a net that the router must hold."""
        x, y = self.points[0]
        if self.via:
            return f"{self.layer} 0 ( {x} {y} ) {self.via}"
        if self.patch:
            left, bottom, right, top = x + self.patch[0], y + self.patch[1], x + self.patch[2], y + self.patch[3]
            # A path of even width keeps the patch's edges exact.
            if (top - bottom) % 2 == 0:
                middle = (bottom + top) // 2
                return f"{self.layer} {top - bottom} ( {left} {middle} 0 ) ( {right} {middle} 0 )"
            if (right - left) % 2 == 0:
                middle = (left + right) // 2
                return f"{self.layer} {right - left} ( {middle} {bottom} 0 ) ( {middle} {top} 0 )"
            # Special wiring takes no patch with both sides odd: it grows by one unit,
            # which only the router's scratch design sees.
            middle = (bottom + top + 1) // 2
            return f"{self.layer} {top + 1 - bottom} ( {left} {middle} 0 ) ( {right} {middle} 0 )"
        half = WIDTH[self.layer] // 2
        points = " ".join(f"( {px} {py} {half} )" for px, py in self.points)
        return f"{self.layer} {WIDTH[self.layer]} {points}"


# MOVES AND PIN SHAPES
def read_moves(path):
    moves = []
    pins = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "move" and len(fields) == 5:
                moves.append(tuple(fields[1:]))
            elif fields[0] == "pin" and len(fields) == 8:
                net, pin, layer = fields[1], fields[2], fields[3]
                pins.setdefault(net, []).append((pin, layer, tuple(int(v) for v in fields[4:])))
            else:
                raise ValueError(f"{path}: unparsed line {line!r}")
    if not moves:
        raise ValueError(f"{path}: no move")
    return moves, pins


def def_pin_name(inst, pin):
    return f"PIN/{pin}" if inst == "PIN" else f"{inst}/{pin}"


def inside(layer, point, shapes):
    x, y = point
    return any(shape_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
               for _, shape_layer, box in shapes)


def prune(net, shapes, removed_pins):
    """Takes off the wiring that only reached the removed pins."""
    cut = [shape for shape in shapes if shape[0] in removed_pins]
    kept_shapes = [shape for shape in shapes if shape[0] not in removed_pins]
    if not cut:
        raise ValueError(f"{net.name}: no shape of the removed pins {removed_pins}")
    elements = list(net.elements)
    removed = [e for e in elements if e.via and e.layer == "Metal1" and inside("Metal1", e.points[0], cut)]
    if not removed:
        raise ValueError(f"{net.name}: no via lands on the removed pins {removed_pins}")
    elements = [e for e in elements if e not in removed]
    changed = True
    while changed:
        changed = False
        for element in list(elements):
            for layer, point in element.ends():
                if inside(layer, point, kept_shapes):
                    continue
                if any(other is not element and other.touches(layer, point) for other in elements):
                    continue
                elements.remove(element)
                removed.append(element)
                changed = True
                break
    net.elements = elements
    return removed


def apply_moves(nets, moves, pins):
    """Moves the pins between the nets and prunes the wiring that they leave."""
    by_name = {net.name: net for net in nets}
    report = []
    for inst, pin, source, target in moves:
        for name in (source, target):
            if name not in by_name:
                raise ValueError(f"no net {name}")
        if (inst, pin) not in by_name[source].pins:
            raise ValueError(f"{inst}/{pin} is not on {source}")
        by_name[source].pins.remove((inst, pin))
        by_name[target].pins.append((inst, pin))
    for source in sorted({move[2] for move in moves}):
        removed_pins = {f"{inst}/{pin}" for inst, pin, name, _ in moves if name == source}
        removed = prune(by_name[source], pins[source], removed_pins)
        report.append((source, removed))
    return report


# SCRATCH DESIGN
def scratch(arguments):
    lines, start, end, nets = read_def(arguments.def_file)
    moves, pins = read_moves(arguments.moves)
    apply_moves(nets, moves, pins)
    targets = {move[3] for move in moves}
    special_start = next(i for i, line in enumerate(lines) if line.startswith("SPECIALNETS "))
    special_end = next(i for i, line in enumerate(lines) if line.startswith("END SPECIALNETS"))
    held = []
    routed = []
    for net in nets:
        if net.name in targets:
            routed.extend(net.text())
            continue
        wiring = [element.special() for element in net.elements]
        entry = [f"    - {net.name} " + " ".join(f"( {inst} {pin} )" for inst, pin in net.pins)]
        # A non-default rule belongs to regular wiring only; its widths are the defaults here.
        entry += [f"      + {attribute}" for attribute in net.attributes if not attribute.startswith("NONDEFAULTRULE")]
        entry += [("      + ROUTED " if i == 0 else "      NEW ") + wire for i, wire in enumerate(wiring)]
        entry[-1] += " ;"
        held.extend(entry)
    count = int(lines[special_start].split()[1]) + len(nets) - len(targets)
    output = lines[:special_start] + [f"SPECIALNETS {count} ;"] + lines[special_start + 1:special_end] + held
    output += lines[special_end:start] + [f"NETS {len(targets)} ;"] + routed + lines[end:]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"scratch: {len(nets) - len(targets)} nets held as special wiring, {len(targets)} to route: "
          + " ".join(sorted(targets)))


# SPLICE
def describe(elements):
    counts = {}
    for element in elements:
        key = element.via.split("_")[0] if element.via else element.layer + (" patch" if element.patch else "")
        counts[key] = counts.get(key, 0) + 1
    return ", ".join(f"{count} {key}" for key, count in sorted(counts.items())) or "none"


def wiring_text(net):
    """The net's wiring, one element a line, for the database's wire encoder."""
    lines = [f"net {net.name}"]
    for element in net.elements:
        if "TAPER" in element.text.split():
            raise ValueError(f"{net.name}: tapered wiring is not carried over: {element.text}")
        coordinates = " ".join(f"{x} {y}" for x, y in element.points)
        if element.via:
            lines.append(f"via {element.layer} {coordinates} {element.via}")
        elif element.patch:
            lines.append(f"patch {element.layer} {coordinates} {' '.join(str(v) for v in element.patch)}")
        else:
            lines.append(f"path {element.layer} {coordinates}")
    return "\n".join(lines) + "\n"


def splice(arguments):
    lines, start, end, nets = read_def(arguments.def_file)
    moves, pins = read_moves(arguments.moves)
    before = {net.name: list(net.elements) for net in nets}
    report = apply_moves(nets, moves, pins)
    routed = {net.name: net for net in read_def(arguments.routed)[3]}
    targets = {move[3] for move in moves}
    failures = []
    out_lines = [f"capture ECO: {len(moves)} pin move(s)"]
    for inst, pin, source, target in moves:
        out_lines.append(f"  {inst}/{pin}: {source} -> {target}")
    for source, removed in report:
        out_lines.append(f"  {source}: wiring removed: {describe(removed)}")
        failures += [f"{source}: removed {e.text}" for e in removed if e.upper()]
    for net in nets:
        if net.name not in targets:
            continue
        if net.name not in routed:
            raise ValueError(f"{arguments.routed}: no net {net.name}")
        new = routed[net.name]
        if sorted(new.pins) != sorted(net.pins):
            raise ValueError(f"{net.name}: the routed net has other pins")
        old_texts = [e.text for e in before[net.name]]
        new_texts = [e.text for e in new.elements]
        added = [e for e in new.elements if e.text not in old_texts]
        dropped = [e for e in before[net.name] if e.text not in new_texts]
        out_lines.append(f"  {net.name}: wiring added: {describe(added)}; removed: {describe(dropped)}")
        failures += [f"{net.name}: added {e.text}" for e in added if e.upper()]
        failures += [f"{net.name}: removed {e.text}" for e in dropped if e.upper()]
        net.elements = new.elements
    rerouted = sorted({move[2] for move in moves} | targets)
    out_lines.append(f"  nets rerouted: {len(rerouted)} ({' '.join(rerouted)})")
    output = lines[:start + 1]
    for net in nets:
        output.extend(net.text())
    output += lines[end:]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    with open(arguments.wiring, "w") as handle:
        for net in nets:
            if net.name in rerouted:
                handle.write(wiring_text(net))
    for failure in failures:
        out_lines.append(f"  FAIL: Metal4 or above changes: {failure}")
    out_lines.append("capture ECO: " + ("FAIL" if failures else "PASS, Metal4 and above unchanged on the changed nets"))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(out_lines) + "\n")
    print("\n".join(out_lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    scratch_parser = commands.add_parser("scratch")
    scratch_parser.add_argument("--def", dest="def_file", required=True)
    scratch_parser.add_argument("--moves", required=True)
    scratch_parser.add_argument("--out", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--def", dest="def_file", required=True)
    splice_parser.add_argument("--moves", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--out", required=True)
    splice_parser.add_argument("--report", required=True)
    splice_parser.add_argument("--wiring", required=True)
    arguments = parser.parse_args()
    if arguments.command == "scratch":
        scratch(arguments)
        return 0
    return splice(arguments)


if __name__ == "__main__":
    sys.exit(main())
