"""DEF edits of the scan pin ECO: the router's scratch design and the splice."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "capture"))
import def_eco  # noqa: E402

MOVABLE = ("scan_in[[]*[]]", "scan_out[[]*[]]")


# PINS
def read_pins(path):
    """The PINS section, one entry a pin, as normalized text."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("PINS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END PINS"))
    pins = {}
    entry = []
    for line in lines[start + 1:end]:
        if not entry and not line.strip().startswith("- "):
            raise ValueError(f"{path}: unparsed line in PINS: {line!r}")
        entry.append(line.strip())
        if line.rstrip().endswith(";"):
            text = " ".join(" ".join(entry).split())
            name = text.split()[1]
            if name in pins:
                raise ValueError(f"{path}: pin {name} twice")
            pins[name] = text
            entry = []
    if entry:
        raise ValueError(f"{path}: unterminated pin {entry[0]!r}")
    if len(pins) != int(lines[start].split()[1]):
        raise ValueError(f"{path}: PINS gives {lines[start].split()[1]} pins, {len(pins)} found")
    return pins


def moved_pins(start_def, moved_def):
    """The pins whose entries differ; any pin but a scan data pin is an error."""
    before = read_pins(start_def)
    after = read_pins(moved_def)
    if sorted(before) != sorted(after):
        raise ValueError("the pin lists differ")
    moved = sorted(name for name in before if before[name] != after[name])
    others = [name for name in moved if not any(fnmatch.fnmatchcase(name, p) for p in MOVABLE)]
    if others:
        raise ValueError(f"pins other than the scan data pins changed: {' '.join(others)}")
    if not moved:
        raise ValueError("no pin moved")
    return moved, before, after


def pin_nets(nets, moved):
    """The nets of the moved pins, each holding exactly one of them."""
    targets = {}
    for net in nets:
        for inst, pin in net.pins:
            if inst == "PIN" and pin in moved:
                if pin in targets.values() and net.name in targets:
                    raise ValueError(f"{net.name} holds two moved pins")
                targets[net.name] = pin
    missing = sorted(set(moved) - set(targets.values()))
    if missing:
        raise ValueError(f"no net for {' '.join(missing)}")
    return targets


def placed(text):
    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
    layer = re.search(r"\+ LAYER (\S+)", text)
    return f"{layer.group(1) if layer else '?'} ({match.group(1)}, {match.group(2)})" if match else "unplaced"


# SCRATCH DESIGN
# Every net but the moved pins' own is held as special wiring. Those keep
# their wiring, and the router adds the connection to the new pin.
def scratch(arguments):
    moved, _, _ = moved_pins(arguments.start, arguments.moved)
    lines, start, end, nets = def_eco.read_def(arguments.moved)
    targets = pin_nets(nets, moved)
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
        entry += [f"      + {attribute}" for attribute in net.attributes if not attribute.startswith("NONDEFAULTRULE")]
        entry += [("      + ROUTED " if i == 0 else "      NEW ") + wire for i, wire in enumerate(wiring)]
        entry[-1] += " ;"
        held.extend(entry)
    count = int(lines[special_start].split()[1]) + len(nets) - len(targets)
    output = lines[:special_start] + [f"SPECIALNETS {count} ;"] + lines[special_start + 1:special_end] + held
    output += lines[special_end:start] + [f"NETS {len(targets)} ;"] + routed + lines[end:]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"scratch: {len(moved)} pins moved, {len(nets) - len(targets)} nets held as special wiring, "
          f"{len(targets)} to route")


# SPLICE
def splice(arguments):
    moved, before_pins, after_pins = moved_pins(arguments.start, arguments.moved)
    lines, start, end, nets = def_eco.read_def(arguments.start)
    targets = pin_nets(nets, moved)
    routed = {net.name: net for net in def_eco.read_def(arguments.routed)[3]}
    failures = []
    upper = 0
    report = [f"scan pin ECO: {len(moved)} pins moved, every other pin unchanged"]
    for name in moved:
        report.append(f"  {name}: {placed(before_pins[name])} -> {placed(after_pins[name])}")
    for net in nets:
        if net.name not in targets:
            continue
        if net.name not in routed:
            raise ValueError(f"{arguments.routed}: no net {net.name}")
        new = routed[net.name]
        if sorted(new.pins) != sorted(net.pins):
            raise ValueError(f"{net.name}: the routed net has other pins")
        if not new.elements:
            failures.append(f"{net.name}: not routed")
        old_texts = [e.text for e in net.elements]
        new_texts = [e.text for e in new.elements]
        added = [e for e in new.elements if e.text not in old_texts]
        dropped = [e for e in net.elements if e.text not in new_texts]
        report.append(f"  {net.name}: wiring added: {def_eco.describe(added)}; removed: {def_eco.describe(dropped)}")
        upper += sum(1 for e in added + dropped if e.upper())
        net.elements = new.elements
    report.append(f"  nets rerouted: {len(targets)}, {upper} of their elements on Metal4 and above added or removed")
    with open(arguments.wiring, "w") as handle:
        for net in nets:
            if net.name in targets:
                handle.write(def_eco.wiring_text(net))
    for failure in failures:
        report.append(f"  FAIL: {failure}")
    report.append("scan pin ECO: " + ("FAIL" if failures else "PASS, every moved pin's net routed, no cell added"))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("scratch", "splice"):
        command = commands.add_parser(name)
        command.add_argument("--start", required=True)
        command.add_argument("--moved", required=True)
        if name == "scratch":
            command.add_argument("--out", required=True)
        else:
            command.add_argument("--routed", required=True)
            command.add_argument("--report", required=True)
            command.add_argument("--wiring", required=True)
    arguments = parser.parse_args()
    if arguments.command == "scratch":
        scratch(arguments)
        return 0
    return splice(arguments)


if __name__ == "__main__":
    sys.exit(main())
