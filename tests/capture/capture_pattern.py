#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_chains  # noqa: E402


def fail(message):
    print(f"capture pattern: FAIL, {message}")
    sys.exit(2)


# GROUPS
# Each checked group is the registers behind one clock gate whose next state
# comes from other scan registers. The enable inputs are set by the pattern,
# every other register in the enable's cone is loaded with 0.
LEVELS = {
    "sector": {
        "groups": [
            ("hold", "g_pair[0].u_claim_bank last_word and last_address",
             r"g_pair\[0\]\.u_claim_bank\.last_(word|address)\[\d+\]"),
            ("load", "g_pair[1].u_claim_bank last_word and last_address",
             r"g_pair\[1\]\.u_claim_bank\.last_(word|address)\[\d+\]"),
        ],
        "enables": {
            "g_pair[0].u_claim_bank.memory_write": 0,
            "g_pair[1].u_claim_bank.memory_write": 1,
        },
    },
    "top": {
        "groups": [
            ("hold", "u_output_stage queue[0:14]", r"u_output_stage\.queue\[(\d|1[0-4])\]\[\d+\]"),
            ("hold", "u_track_table g_bank[0] entries[0:14]",
             r"u_track_table\.g_bank\[0\]\.entries\[(\d|1[0-4])\]\[\d+\]"),
            ("load", "u_track_table g_bank[1] entries[0:14]",
             r"u_track_table\.g_bank\[1\]\.entries\[(\d|1[0-4])\]\[\d+\]"),
        ],
        "enables": {
            "u_track_table.dispatch_step[0]": 1,
        },
    },
}


def base_name(instance):
    return re.sub(r"\$_\w+_$", "", instance.lstrip("\\").strip())


# LOGIC
# Three-valued evaluation of the Liberty output functions, None for unknown.
def evaluate(function, value_of):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!*+^&|()']", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def invert(value):
        return None if value is None else 1 - value

    def primary():
        token = take()
        if token == "!":
            return invert(primary())
        if token == "(":
            value = expression()
            take()
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = value_of(token)
        while peek() == "'":
            take()
            value = invert(value)
        return value

    def term():
        value = primary()
        while peek() in ("*", "&"):
            take()
            other = primary()
            value = 0 if 0 in (value, other) else None if None in (value, other) else 1
        return value

    def exclusive():
        value = term()
        while peek() == "^":
            take()
            other = term()
            value = None if None in (value, other) else value ^ other
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            other = exclusive()
            value = 1 if 1 in (value, other) else None if None in (value, other) else 0
        return value

    return expression()


class Level:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.module = modules[top]
        self.tracer = scan_chains.Tracer(modules, cells)
        self.drivers = self.tracer.driver_map(top)

    # Flop list of a chain with the inversion from each flop's state to the
    # scan output, following the same rules as the chain trace.
    def walk(self, module_name, out_port, in_port):
        module = self.modules[module_name]
        drivers = self.tracer.driver_map(module_name)
        net = out_port
        inverted = False
        found = []
        while net != in_port:
            instance, cell, pin = drivers[net]
            if instance == "assign":
                net = pin
                continue
            connections = module["instances"][instance][1]
            if cell in self.cells and "SCD" in connections:
                inverted ^= pin == "Q_N"
                found.append((instance, inverted))
                net = connections["SCD"]
                continue
            if cell in self.cells:
                inverted ^= scan_chains.kind(self.cells[cell], pin) == "inverter"
                net = connections[next(iter(self.cells[cell]["inputs"]))]
                continue
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin) or re.fullmatch(r"(\w+)()", pin)
            index = match.group(2)
            inner_in = f"scan_in[{index}]" if index else "scan_in"
            inner, inner_inverted = self.walk(cell, pin, inner_in)
            for flop, parity in reversed(inner):
                found.append((f"{instance}.{flop}", parity ^ inverted))
            inverted ^= inner_inverted
            net = self.tracer.partition_pin(connections, inner_in, cell)
        return list(reversed(found)), inverted

    # Through buffers and inverters to the driving cell, with the inversion.
    def source(self, net):
        inverted = False
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                return None, net, inverted
            instance, cell, pin = driver
            if instance == "assign":
                net = pin
                continue
            if cell in self.cells:
                connections = self.module["instances"][instance][1]
                role = scan_chains.kind(self.cells[cell], pin)
                if role and "SCD" not in connections:
                    inverted ^= role == "inverter"
                    net = connections[next(iter(self.cells[cell]["inputs"]))]
                    continue
            return instance, pin, inverted

    def value(self, net, ports, flops, memo):
        if net in memo:
            return memo[net]
        memo[net] = None
        constant = re.fullmatch(r"\d*'[bh]([01])", net)
        if constant:
            result = int(constant.group(1))
        elif net in ports:
            result = ports[net]
        elif net not in self.drivers:
            result = None
        else:
            instance, cell, pin = self.drivers[net]
            if instance == "assign":
                result = self.value(pin, ports, flops, memo)
            elif cell not in self.cells:
                result = None
            else:
                connections = self.module["instances"][instance][1]
                if "SCD" in connections:
                    result = flops.get(instance)
                else:
                    function = self.cells[cell]["outputs"].get(pin, "")
                    result = evaluate(function, lambda name: self.value(connections.get(name, ""), ports, flops, memo)) \
                        if function else None
        memo[net] = result
        return result

    def cone(self, net, seen=None):
        seen = set() if seen is None else seen
        leaves = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen or net not in self.drivers:
                continue
            seen.add(net)
            instance, cell, pin = self.drivers[net]
            if instance == "assign":
                stack.append(pin)
                continue
            if cell not in self.cells:
                continue
            connections = self.module["instances"][instance][1]
            if "SCD" in connections:
                leaves.add(instance)
                continue
            stack.extend(connections[name] for name in self.cells[cell]["inputs"] if name in connections)
        return leaves


def main():
    parser = argparse.ArgumentParser(description="scan pattern and expected unload of the capture check")
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the level's own first")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="folder for capture_pattern.svh and capture_pattern.txt")
    args = parser.parse_args()

    cells = {}
    for path in args.lib:
        if not Path(path).is_file():
            fail(f"cannot read {path}")
        scan_chains.read_liberty(path, cells)
    modules = {}
    for path in args.netlist:
        if not Path(path).is_file():
            fail(f"cannot read {path}")
        modules.update(scan_chains.read_netlist(path))
    if args.top not in modules:
        fail(f"no module {args.top} in {args.netlist[0]}")
    level = Level(modules, cells, args.top)
    module = level.module

    # CHAIN ORDER
    chains = []
    for index in range(args.chains):
        order = level.tracer.trace(args.top, f"scan_out[{index}]", f"scan_in[{index}]")["flops"]
        flops, inverted = level.walk(args.top, f"scan_out[{index}]", f"scan_in[{index}]")
        if [flop for flop, _ in flops] != order:
            fail(f"chain {index} differs from the trace")
        chains.append((flops, inverted))
    shift = max(len(flops) for flops, _ in chains)
    place = {}
    for index, (flops, _) in enumerate(chains):
        for position, (flop, parity) in enumerate(flops):
            place[flop] = (index, position, parity)
    by_name = {base_name(instance): instance for instance in module["instances"]}

    # CAPTURE CONDITIONS
    ports = {}
    for name, (direction, _) in module["ports"].items():
        if direction == "input":
            for bit in scan_chains.port_bits(module, name):
                ports[bit] = 0
    for name in ("clk_core", "clk_cfg"):
        ports.pop(name, None)
    ports.update({"scan_en": 0, "test_mode": 1})
    for name in ("rst_core_n", "rst_cfg_n"):
        if name in ports:
            ports[name] = 1

    # GROUP MEMBERS AND THEIR NEXT STATE
    spec = LEVELS[args.level]
    groups = []
    for mode, title, pattern in spec["groups"]:
        members = sorted(instance for name, instance in by_name.items() if re.fullmatch(pattern, name))
        if not members:
            fail(f"no registers of {title}")
        gates = set()
        sources = {}
        for member in members:
            connections = module["instances"][member][1]
            gate, pin, inverted = level.source(connections["CLK"])
            if gate is None or module["instances"][gate][0] != "sg13g2_slgcp_1" or pin != "GCLK" or inverted:
                fail(f"{member} is not clocked by a clock gate")
            gates.add(gate)
            driver, pin, inverted = level.source(connections["D"])
            if driver is None or driver not in place or pin != "Q":
                fail(f"the next state of {member} is not a scan register")
            sources[member] = (driver, inverted)
        if len(gates) != 1:
            fail(f"{title} sits behind {len(gates)} clock gates")
        groups.append({"mode": mode, "title": title, "members": members, "gate": gates.pop(), "sources": sources})

    # ENABLES
    fixed = {}
    for name, value in spec["enables"].items():
        if name not in by_name or by_name[name] not in place:
            fail(f"no scan register {name}")
        fixed[by_name[name]] = value
    for group in groups:
        gate_pins = module["instances"][group["gate"]][1]
        for leaf in level.cone(gate_pins["GATE"]):
            fixed.setdefault(leaf, 0)
    data = {flop for group in groups for member, (source, _) in group["sources"].items() for flop in (member, source)}
    if data & set(fixed):
        fail(f"{sorted(data & set(fixed))[0]} is both data and an enable input")

    # PATTERN
    # A register takes the inverse of its next state, so a gate that opens
    # when it should hold changes every bit of the group.
    generator = random.Random(args.seed)
    state = {flop: generator.getrandbits(1) for flop in place}
    state.update(fixed)
    members = {member: group for group in groups for member in group["members"]}
    settled = {flop for flop in place if flop not in members}
    while len(settled) < len(place):
        progress = False
        for member, group in members.items():
            source, inverted = group["sources"][member]
            if member not in settled and source in settled:
                state[member] = 1 - (state[source] ^ inverted)
                settled.add(member)
                progress = True
        if not progress:
            fail("the groups' next states form a loop")

    # STATIC CHECKS
    problems = []
    memo = {}
    for group in groups:
        gate_pins = module["instances"][group["gate"]][1]
        enable = level.value(gate_pins["GATE"], ports, state, memo)
        wanted = 0 if group["mode"] == "hold" else 1
        if enable != wanted:
            problems.append(f"the enable of {group['title']} is {enable}, not {wanted}")
        group["test_enable"] = level.value(gate_pins["SCE"], ports, state, memo)
        for member in group["members"]:
            pins = module["instances"][member][1]
            if level.value(pins["SCE"], ports, state, memo) != 0:
                problems.append(f"{member} has its scan enable high in capture")
            if level.value(pins["RESET_B"], ports, {}, {}) != 1:
                problems.append(f"{member} is not held out of reset in capture")
    for instance, (cell, pins) in module["instances"].items():
        if cell in modules and "rst_core_n" in pins and level.value(pins["rst_core_n"], ports, {}, {}) != 1:
            problems.append(f"partition {instance} is not held out of reset in capture")
    if problems:
        fail("; ".join(problems[:5]))

    # BENCH INCLUDE
    load = []
    for flops, inverted in chains:
        bits = [0] * shift
        for position, (flop, parity) in enumerate(flops):
            bits[shift - 1 - position] = state[flop] ^ parity ^ inverted
        load.append(int("".join(str(bit) for bit in reversed(bits)), 2))
    checks = []
    report = []
    for number, group in enumerate(groups):
        for member in group["members"]:
            chain, position, parity = place[member]
            source, inverted = group["sources"][member]
            following = state[source] ^ inverted
            expected = state[member] if group["mode"] == "hold" else following
            step = len(chains[chain][0]) - 1 - position
            checks.append((chain, step, expected ^ parity, number))
            report.append(f"{group['mode']} {base_name(member)} chain {chain} position {position} "
                          f"shifted {state[member]} next {following} from {base_name(source)} "
                          f"(chain {place[source][0]} position {place[source][1]}) expected {expected}")

    def table(kind, name, values):
        return f"localparam {kind} {name} [{len(values)}] = '{{{', '.join(str(value) for value in values)}}};\n"

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    width = (shift + 3) // 4
    (out / "capture_pattern.svh").write_text(
        f"localparam int SHIFT = {shift};\n"
        f"localparam bit [SHIFT-1:0] SCAN_LOAD [CHAINS] = '{{"
        + ", ".join(f"{shift}'h{value:0{width}x}" for value in load) + "};\n"
        f"localparam int GROUPS = {len(groups)};\n"
        + table("string", "GROUP_NAME", [f'"{group["title"]}"' for group in groups])
        + table("bit", "GROUP_HOLDS", [int(group["mode"] == "hold") for group in groups])
        + f"localparam int CHECKS = {len(checks)};\n"
        + table("int", "CHECK_CHAIN", [check[0] for check in checks])
        + table("int", "CHECK_STEP", [check[1] for check in checks])
        + table("bit", "CHECK_VALUE", [check[2] for check in checks])
        + table("int", "CHECK_GROUP", [check[3] for check in checks]))
    (out / "capture_pattern.txt").write_text("\n".join(report) + "\n")

    for group in groups:
        print(f"  {group['mode']} {group['title']}: {len(group['members'])} registers behind "
              f"{base_name(group['gate'])}, test enable in capture {group['test_enable']}")
    print(f"capture pattern: PASS, {len(checks)} bits checked in {len(groups)} groups, "
          f"{len(fixed)} enable inputs set")
    return 0


if __name__ == "__main__":
    sys.exit(main())
