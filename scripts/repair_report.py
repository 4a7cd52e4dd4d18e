#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SETUP_PREFIXES = ("rebuffer", "remap", "split", "clone")
DESIGN_RULES = (
    ("fanout", "fanout"),
    ("load_slew", "slew"),
    ("max_cap", "capacitance"),
    ("max_length", "long wire"),
    ("wire", "long wire"),
)
LONG_WIRE_UM = 200.0
FANOUT_LIMIT = 8
CAUSE_RULES = [
    "long wire: the buffer's input or output net spans more than 200 um (half perimeter of its pins)",
    "fanout: the net that the buffer splits (its input and output sinks together) has more than 8 sinks",
    "logic depth: remap cells, the cones that setup repair rebuilt",
    "fanout (clone): clone cells, drivers copied to share a load",
    "other: rebuffer or split cells that neither rule above explains (isolation of a critical sink)",
    "weak driver (resized up) is not decided per cell, because the final DEF keeps no earlier size; "
    "the log counts are given above",
]


def fail(message):
    print(f"Error: {message}", file=sys.stderr)
    sys.exit(1)


# DEF
def read_def(path):
    components = {}
    nets = {}
    scale = None
    section = None
    current = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"{path} has no UNITS line")
    scale = float(match.group(1))
    for statement in text.split(";"):
        statement = statement.strip()
        for line in statement.splitlines():
            words = line.split()
            if words[:1] == ["END"] and words[1:2] and words[1] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = None
            elif words[:1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"]):
                section = {"COMPONENTS": "components", "NETS": "nets", "SPECIALNETS": "special"}[words[0]]
        statement = statement.splitlines()[-1].strip() if not statement.startswith("- ") and statement else statement
        if not statement.startswith("- "):
            continue
        if section == "components":
            words = statement.split()
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            location = (int(placed.group(1)) / scale, int(placed.group(2)) / scale) if placed else None
            components[words[1]] = (words[2], location)
        elif section == "nets":
            name = statement.split()[1]
            head = statement.split("+", 1)[0]
            pins = re.findall(r"\( (\S+) (\S+) \)", head)
            nets[name] = {"pins": pins, "layers": route_lengths(statement, scale)}
    return components, nets


def route_lengths(statement, scale):
    lengths = collections.Counter()
    for segment in re.split(r"\+ ROUTED|\+ FIXED|\bNEW\b", statement)[1:]:
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
        last = None
        for x, y in points:
            if last is None:
                point = (int(x), int(y))
            else:
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / scale
            last = point
    return lengths


# CONNECTIVITY
def build(components, nets):
    pins_of = collections.defaultdict(list)
    for net, data in nets.items():
        for instance, pin in data["pins"]:
            pins_of[instance].append((pin, net))
    return pins_of


def span(net, components, nets):
    xs, ys = [], []
    for instance, _ in nets[net]["pins"]:
        if instance in components and components[instance][1]:
            xs.append(components[instance][1][0])
            ys.append(components[instance][1][1])
    if not xs:
        return 0.0
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


def unit_of(instance, pins_of, nets):
    names = [instance]
    for pin, net in pins_of[instance]:
        names += [other for other, _ in nets[net]["pins"] if other != instance]
    for name in names:
        clean = name.replace("\\", "")
        if "." in clean:
            return ".".join(clean.split(".")[:2]) if clean.count(".") >= 2 else clean.split(".")[0]
    return "(no named neighbour)"


def setup_cause(instance, pins_of, components, nets):
    if instance.startswith("remap"):
        return "logic depth"
    if instance.startswith("clone"):
        return "fanout (clone)"
    own = [net for _, net in pins_of[instance] if net in nets]
    if any(span(net, components, nets) > LONG_WIRE_UM for net in own):
        return "long wire"
    sinks = sum(len(nets[net]["pins"]) - 1 for net in own)
    if sinks > FANOUT_LIMIT:
        return "fanout"
    return "other"


# LOGS
def read_log(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError:
        fail(f"cannot read {path}")
    counts = {}
    patterns = {
        "design inserted": r"RSZ-0038\] Inserted (\d+) buffers",
        "design resized": r"RSZ-0039\] Resized (\d+)",
        "slew violations": r"RSZ-0034\] Found (\d+) slew",
        "fanout violations": r"RSZ-0035\] Found (\d+) fanout",
        "capacitance violations": r"RSZ-0036\] Found (\d+) capacitance",
        "length violations": r"RSZ-0037\] Found (\d+) long wire",
        "setup inserted": r"RSZ-0040\] Inserted (\d+) buffers",
        "setup removed": r"RSZ-0059\] Removed (\d+) buffers",
        "setup resized up": r"RSZ-0051\] Resized \d+ instances: (\d+) up",
        "setup resized down": r"RSZ-0051\] Resized .* (\d+) down",
        "setup swapped pins": r"RSZ-0043\] Swapped pins on (\d+)",
        "hold inserted": r"RSZ-0032\] Inserted (\d+) hold",
    }
    for key, pattern in patterns.items():
        found = re.findall(pattern, text)
        if found:
            counts[key] = sum(int(value) for value in found)
    if "repair_design" not in text and "repair_timing" not in text:
        fail(f"{path} holds no repair_design or repair_timing section")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--antenna", action="store_true")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    components, nets = read_def(options.def_path)
    if not components or not nets:
        fail(f"{options.def_path} has no components or nets")
    pins_of = build(components, nets)
    lines = [f"Repairs of {options.def_path}", ""]

    # LOG SUMMARIES
    lines.append("Repair summaries from the logs")
    lines.append(f"  {'step':<22} {'count':>7}  item")
    for step in ("3_4_place_resized", "4_1_cts", "5_1_grt"):
        counts = read_log(f"{options.logs}/{step}.log")
        for key, value in counts.items():
            lines.append(f"  {step:<22} {value:>7}  {key}")

    # DESIGN REPAIR
    rules = collections.Counter()
    for instance in components:
        for prefix, rule in DESIGN_RULES:
            if instance.startswith(prefix):
                rules[rule] += 1
                break
    lines += ["", "Design repair buffers in the final database by rule (told by name)"]
    for rule in ("fanout", "slew", "capacitance", "long wire"):
        lines.append(f"  {rule:<14} {rules[rule]:>6}")

    # SETUP REPAIR
    by_unit = collections.defaultdict(collections.Counter)
    causes = collections.Counter()
    for instance in components:
        if not instance.startswith(SETUP_PREFIXES):
            continue
        cause = setup_cause(instance, pins_of, components, nets)
        by_unit[unit_of(instance, pins_of, nets)][cause] += 1
        causes[cause] += 1
    if not causes:
        fail("no setup repair cell found")
    order = ["long wire", "fanout", "fanout (clone)", "logic depth", "other"]
    lines += ["", "Setup repair cells by cause"]
    lines += [f"  {cause:<16} {causes[cause]:>6}" for cause in order]
    lines += ["", "How a cause is decided (first rule that holds)"]
    lines += [f"  {rule}" for rule in CAUSE_RULES]
    lines += ["", "Setup repair cells by unit (top two levels of the cell's own or neighbours' names)"]
    lines.append(f"  {'unit':<44} {'total':>6} " + " ".join(f"{cause[:11]:>11}" for cause in order))
    for unit, counter in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        lines.append(f"  {unit:<44} {sum(counter.values()):>6} " + " ".join(f"{counter[cause]:>11}" for cause in order))

    # ANTENNA DIODES
    if options.antenna:
        diodes = {name for name, (master, _) in components.items() if "antenna" in master}
        if not diodes:
            fail("no antenna diode found")
        layers = sorted({layer for data in nets.values() for layer in data["layers"]})
        lines += ["", f"Antenna diodes by net ({len(diodes)} diodes), routed length by layer (um)"]
        lines.append(f"  {'net':<40} {'diodes':>6} " + " ".join(f"{layer:>9}" for layer in layers))
        rows = []
        for net, data in nets.items():
            count = sum(1 for instance, _ in data["pins"] if instance in diodes)
            if count:
                rows.append((count, net, data["layers"]))
        for count, net, lengths in sorted(rows, key=lambda row: (-row[0], row[1])):
            lines.append(f"  {net:<40} {count:>6} " + " ".join(f"{lengths[layer]:>9.1f}" for layer in layers))
        if sum(row[0] for row in rows) != len(diodes):
            lines.append(f"  {len(diodes) - sum(row[0] for row in rows)} diodes sit on no routed net")

    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:60]))


if __name__ == "__main__":
    main()
