#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

# Register cells of the elaborated design, by the pin and polarity of their
# asynchronous load or reset.
ASYNC_LOAD = {"$aldff": ("ALOAD", "ALOAD_POLARITY"), "$aldffe": ("ALOAD", "ALOAD_POLARITY")}
ASYNC_RESET = {"$adff": ("ARST", "ARST_POLARITY"), "$adffe": ("ARST", "ARST_POLARITY")}
NO_RESET = {"$dff", "$dffe"}
OTHER_STATE = {"$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$dlatch", "$adlatch",
               "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2"}
GATE_PINS = ("CLK", "GCLK")
MAX_WIDTH = 4096

# Kit cells of a final netlist. A reset or clock may pass only through
# buffers, inverters and delay cells, and a clock also through its gates.
RESET_FLOPS = ("sg13g2_dfrbp_", "sg13g2_dfrbpq_", "sg13g2_sdfrbp_", "sg13g2_sdfrbpq_")
OTHER_CELL_STATE = ("sg13g2_sdfbbp_", "sg13g2_dlhq_", "sg13g2_dlhr_", "sg13g2_dlhrq_", "sg13g2_dllr_", "sg13g2_dllrq_")
PASS_CELLS = {"sg13g2_buf_": ("A", "X", False), "sg13g2_dlygate4sd": ("A", "X", False), "sg13g2_inv_": ("A", "Y", True)}
TIE_HIGH = ("sg13g2_tiehi", "L_HI")
BYPASS_MUX = "sg13g2_mux2_"


def fail(message):
    print(f"reset assertion: FAIL, {message}")
    sys.exit(2)


def run_yosys(commands, json_path, what):
    log_path = json_path.with_suffix(".log")
    result = subprocess.run(["yosys", "-l", str(log_path), "-q", "-p", "; ".join(commands)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not json_path.exists():
        text = log_path.read_text(errors="replace") if log_path.exists() else result.stdout + result.stderr
        errors = [line for line in text.splitlines() if "error" in line.lower()]
        print("\n".join(errors[:20]))
        fail(f"the {what} did not elaborate, see {log_path}")


def elaborate(files, libraries, top, json_path):
    commands = [f"read_liberty -lib {library}" for library in libraries]
    # Registers are kept through the clean-up, which joins each port to the
    # nets it drives, so that a reset pin shows the net it comes from.
    commands += [f"read_slang {' '.join(files)} --top {top}", f"hierarchy -top {top}", "proc", "flatten",
                 "setattr -set keep 1 t:$*ff* t:$*latch* t:$mem* t:$sr", "opt_clean", f"write_json {json_path}"]
    run_yosys(commands, json_path, "RTL")


def elaborate_netlists(netlists, libraries, top, json_path):
    commands = [f"read_liberty -lib {library}" for library in libraries]
    commands += [f"read_verilog {' '.join(netlists)}", f"hierarchy -top {top}", "flatten", "opt_clean",
                 f"write_json {json_path}"]
    run_yosys(commands, json_path, "netlist")


def constant(bits):
    if any(bit not in ("0", "1") for bit in bits):
        return None
    return "".join(reversed(bits))


class Netlist:
    def __init__(self, top, module):
        self.top = top
        self.module = module
        self.names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append((name, index))
        self.drivers = {}
        self.read_bits = set()
        for cell_name, cell in module["cells"].items():
            for pin, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(pin)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.drivers[bit] = (cell_name, pin)
                    elif direction == "input":
                        self.read_bits.add(bit)
        for port in module["ports"].values():
            if port["direction"] == "output":
                self.read_bits.update(bit for bit in port["bits"] if isinstance(bit, int))

    def port_bit(self, name):
        if name not in self.module["ports"]:
            fail(f"{self.top} has no port {name}")
        return self.module["ports"][name]["bits"][0]

    def net_name(self, bit):
        if not isinstance(bit, int):
            return f"constant {bit}"
        candidates = self.names.get(bit)
        return min(candidates, key=lambda item: (len(item[0]), item))[0] if candidates else f"net {bit}"

    def driver(self, bit):
        if not isinstance(bit, int) or bit not in self.drivers:
            return None, None
        cell_name, pin = self.drivers[bit]
        return self.module["cells"][cell_name], pin

    # The root of a net behind buffers, inverters and clock gates, the cell
    # that drives it there and the number of inversions on the way
    def trace(self, bit, clock_gates=()):
        inversions = 0
        for _ in range(256):
            cell, pin = self.driver(bit)
            if cell is None:
                return bit, None, inversions
            kind = cell["type"]
            step = next((value for prefix, value in PASS_CELLS.items() if kind.startswith(prefix)), None)
            if step and pin == step[1]:
                bit = cell["connections"][step[0]][0]
                inversions += step[2]
            elif clock_gates and kind in clock_gates and pin == GATE_PINS[1]:
                bit = cell["connections"][GATE_PINS[0]][0]
            else:
                return bit, cell, inversions
        return bit, None, inversions


def cell_path(cell_name, cell):
    levels = cell.get("attributes", {}).get("hdlname", cell_name).split(" ")
    return "dut." + ".".join(level if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", level) else f"\\{level} "
                             for level in levels)


def netlist_registers(netlist, domains, bypass_bit, clock_gates, held_names, problems):
    module = netlist.module
    cells = module["cells"]
    flops = {name: cell for name, cell in cells.items() if cell["type"].startswith(RESET_FLOPS)}
    for name, cell in cells.items():
        if cell["type"].startswith(OTHER_CELL_STATE):
            problems.append(f"{name}: {cell['type']} is not a register with asynchronous reset")

    def driving_flop(bit):
        name, pin = netlist.drivers.get(bit, (None, None))
        return name if name in flops and pin == "Q" else None

    # SYNCHRONIZERS
    chains = set()
    for domain in domains:
        domain["synced_bit"] = domain["reset_bit"]
        instance = domain["synchronizer"]
        if not instance:
            continue
        stages = {name for name in flops if register_name(name).startswith(instance + ".")}
        muxes = []
        for name, cell in cells.items():
            if cell["type"].startswith(BYPASS_MUX):
                root, _, inversions = netlist.trace(cell["connections"]["A0"][0])
                if driving_flop(root) in stages and inversions % 2 == 0:
                    muxes.append(cell)
        if len(muxes) != 1 or len(stages) != 2:
            problems.append(f"{instance}: {len(stages)} flops and {len(muxes)} bypass muxes, not 2 and 1")
            continue
        mux = muxes[0]
        select, _, select_inversions = netlist.trace(mux["connections"]["S"][0])
        port, _, port_inversions = netlist.trace(mux["connections"]["A1"][0])
        if select != bypass_bit or select_inversions % 2 or port != domain["reset_bit"] or port_inversions % 2:
            problems.append(f"{instance}: the bypass does not pass {domain['reset']} straight in test mode")
        domain["synced_bit"] = mux["connections"]["X"][0]
        for name in stages:
            data, driver, inversions = netlist.trace(flops[name]["connections"]["D"][0])
            if inversions % 2 == 0 and (driver is not None and driver["type"] == TIE_HIGH[0] or data == "1"):
                continue
            if driving_flop(data) not in stages or inversions % 2:
                problems.append(f"{name}: a synchronizer stage that loads neither 1 nor the other stage")
        chains |= stages

    # FLOPS
    by_clock = {domain["clock_bit"]: index for index, domain in enumerate(domains)}
    registers = []
    held_found = set()
    for name, cell in sorted(flops.items()):
        connections = cell["connections"]
        clock, _, clock_inversions = netlist.trace(connections["CLK"][0], clock_gates)
        if clock not in by_clock or clock_inversions % 2:
            problems.append(f"{name}: clocked by {netlist.net_name(clock)}, which is no domain's clock")
            continue
        domain_index = by_clock[clock]
        domain = domains[domain_index]
        variable = register_name(name)
        reset, driver, inversions = netlist.trace(connections["RESET_B"][0])
        held = driver is not None and driver["type"] == TIE_HIGH[0] and inversions % 2 == 0
        if held:
            if re.sub(r"\[\d+\]$", "", variable) not in held_names:
                problems.append(f"{name}: reset pin tied off, but not listed as held")
                continue
            held_found.add(re.sub(r"\[\d+\]$", "", variable))
        else:
            expected = domain["reset_bit"] if name in chains else domain["synced_bit"]
            if reset != expected or inversions % 2:
                problems.append(f"{name}: reset from {netlist.net_name(reset)}"
                                f"{' inverted' if inversions % 2 else ''}, not from {netlist.net_name(expected)}")
        registers.append((variable, domain_index, held, cell_path(name, cell) + ".Q"))
    for name in sorted(set(held_names) - held_found):
        problems.append(f"{name}: listed as held but no flop of it has its reset pin tied off")
    return registers


# Synthesis names a flop after its register bit and adds the cell's kind
def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def reset_pin(cell):
    pin, polarity = ASYNC_LOAD.get(cell["type"]) or ASYNC_RESET[cell["type"]]
    return cell["connections"][pin][0], int(cell["parameters"][polarity], 2)


def reset_value(cell):
    if cell["type"] in ASYNC_LOAD:
        return constant(cell["connections"]["AD"])
    return cell["parameters"]["ARST_VALUE"]


def check_synchronizer(netlist, domain, bypass_bit, problems):
    instance = domain["synchronizer"]
    output = f"{instance}.rst_sync_n"
    if output not in netlist.module["netnames"]:
        problems.append(f"{instance}: no net {output}")
        return None, set()
    synced = netlist.module["netnames"][output]["bits"][0]
    cell, _ = netlist.driver(synced)
    if cell is None or cell["type"] != "$mux" or cell["connections"]["S"] != [bypass_bit] \
            or cell["connections"]["B"] != [domain["reset_bit"]]:
        problems.append(f"{output}: not {domain['reset']} selected by the test-mode bypass")
        return synced, set()

    # Two flops from the port, the first loading a constant 1
    chain = []
    bit = cell["connections"]["A"][0]
    for stage in ("second", "first"):
        flop, pin = netlist.driver(bit)
        if flop is None or pin != "Q" or (flop["type"] not in ASYNC_LOAD and flop["type"] not in ASYNC_RESET):
            problems.append(f"{instance}: the {stage} stage is not a register with asynchronous reset")
            return synced, set()
        chain.append(netlist.drivers[bit][0])
        source, polarity = reset_pin(flop)
        if source != domain["reset_bit"] or polarity != 0 or reset_value(flop) != "0":
            problems.append(f"{instance}: the {stage} stage is not cleared by {domain['reset']} low")
        if netlist.trace(flop["connections"]["CLK"][0])[0] != domain["clock_bit"]:
            problems.append(f"{instance}: the {stage} stage is not clocked by {domain['clock']}")
        bit = flop["connections"]["D"][0]
    if bit != "1":
        problems.append(f"{instance}: the first stage loads {netlist.net_name(bit)}, not 1")
    return synced, set(chain)


def rtl_registers(netlist, domains, bypass_bit, clock_gates, held_names, problems):
    module = netlist.module
    chains = set()
    for domain in domains:
        domain["synced_bit"] = domain["reset_bit"]
        if domain["synchronizer"]:
            domain["synced_bit"], chain = check_synchronizer(netlist, domain, bypass_bit, problems)
            chains |= chain
    by_clock = {domain["clock_bit"]: index for index, domain in enumerate(domains)}

    variables = {}
    held_found = set()
    unread = 0
    for cell_name, cell in sorted(module["cells"].items()):
        kind = cell["type"]
        if kind not in NO_RESET and kind not in OTHER_STATE and kind not in ASYNC_LOAD and kind not in ASYNC_RESET:
            continue
        connections = cell["connections"]
        # A register that nothing reads is a temporary of a procedural
        # block, which synthesis drops.
        if "Q" in connections and not netlist.read_bits.intersection(connections["Q"]):
            unread += 1
            continue
        if kind in OTHER_STATE:
            problems.append(f"{cell_name}: {kind} is not a register with asynchronous reset")
            continue

        clock = netlist.trace(connections["CLK"][0], clock_gates)[0]
        if clock not in by_clock:
            problems.append(f"{cell_name}: clocked by {netlist.net_name(clock)}, which is no domain's clock")
            continue
        domain_index = by_clock[clock]
        domain = domains[domain_index]
        driven = cell_name.split("$driver$", 1)[1] if "$driver$" in cell_name else None

        held = kind in NO_RESET
        if held:
            if driven not in held_names:
                problems.append(f"{cell_name}: {kind} has no asynchronous reset")
                continue
            held_found.add(driven)
            values = ["x"] * len(connections["Q"])
        else:
            # A register reset from another net stays on the list, so that
            # the bench shows what that costs.
            source, polarity = reset_pin(cell)
            expected = domain["reset_bit"] if cell_name in chains else domain["synced_bit"]
            if source != expected:
                problems.append(f"{cell_name}: reset from {netlist.net_name(source)}, "
                                f"not from {netlist.net_name(expected)}")
            if polarity != 0:
                problems.append(f"{cell_name}: reset active high")
            value = reset_value(cell)
            if value is None:
                problems.append(f"{cell_name}: reset value is not a constant")
                continue
            values = list(reversed(value))

        # The variable is the one the cell drives, where the name tells it.
        for index, bit in enumerate(connections["Q"]):
            candidates = netlist.names.get(bit, [])
            chosen = [item for item in candidates if item[0] == driven] or sorted(candidates)
            if not chosen:
                problems.append(f"{cell_name}: bit {index} has no name to check")
                continue
            name, position = chosen[0]
            width = len(module["netnames"][name]["bits"])
            hdlname = module["netnames"][name]["attributes"].get("hdlname", name)
            variable = variables.setdefault(name, {"width": width, "mask": ["0"] * width, "value": ["0"] * width,
                                                   "domain": domain_index, "held": held,
                                                   "path": "dut." + ".".join(hdlname.split(" "))})
            if variable["domain"] != domain_index or variable["held"] != held:
                problems.append(f"{name}: bits of two domains or of held and reset registers")
            variable["mask"][position] = "1"
            variable["value"][position] = values[index]
    for name in sorted(set(held_names) - held_found):
        problems.append(f"{name}: listed as held but not found as a register without reset")
    return variables, unread


def main():
    parser = argparse.ArgumentParser(description="registers of a design and their asynchronous reset")
    parser.add_argument("--design", help="design description (JSON) with top and RTL files")
    parser.add_argument("--netlist", action="append", default=[], help="final netlist, in place of the RTL")
    parser.add_argument("--top", help="top module of the netlists")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of the cells and macros instantiated")
    parser.add_argument("--domain", action="append", default=[], metavar="CLOCK:RESET[:SYNCHRONIZER]",
                        help="a clock port, its reset port and the instance that synchronizes the reset")
    parser.add_argument("--bypass", default="test_mode", help="port that takes the synchronizers out")
    parser.add_argument("--clock-gate", action="append", default=[], metavar="CELL",
                        help="clock gate cell whose GCLK carries the clock at its CLK")
    parser.add_argument("--held", action="append", default=[], metavar="VARIABLE",
                        help="register without reset that must keep its value through either reset")
    parser.add_argument("--out", required=True, help="folder for the elaborated design and the register list")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="read COPY in place of the listed FILE")
    args = parser.parse_args()

    if bool(args.design) == bool(args.netlist) or (args.netlist and not args.top):
        fail("give either --design or --netlist with --top")
    if not args.domain:
        fail("no clock domain given")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # ELABORATION
    if args.design:
        description = json.loads(Path(args.design).read_text())
        top = description["top"]
        root = Path(args.design).resolve().parent.parent
        replacements = dict(item.split("=", 1) for item in args.replace)
        for name in replacements:
            if name not in description["files"]:
                fail(f"{name} is not a file of {args.design}")
        files = [str(Path(replacements[name]).resolve()) if name in replacements else str(root / name)
                 for name in description["files"]]
    else:
        top = args.top
        files = [str(Path(path).resolve()) for path in args.netlist]
    for path in files + args.lib:
        if not Path(path).is_file():
            fail(f"cannot read {path}")
    json_path = out / f"{top}.json"
    json_path.unlink(missing_ok=True)
    if args.design:
        elaborate(files, args.lib, top, json_path)
    else:
        elaborate_netlists(files, args.lib, top, json_path)
    (out / "rtl_files.txt").write_text("\n".join(files) + "\n")

    module = json.loads(json_path.read_text())["modules"].get(top)
    if module is None:
        fail(f"{top} is not in the elaborated design")
    netlist = Netlist(top, module)
    problems = []

    # DOMAINS
    domains = []
    for text in args.domain:
        fields = text.split(":")
        if len(fields) not in (2, 3):
            fail(f"cannot read the domain {text}")
        domain = {"clock": fields[0], "reset": fields[1], "synchronizer": fields[2] if len(fields) == 3 else None}
        domain["clock_bit"] = netlist.port_bit(domain["clock"])
        domain["reset_bit"] = netlist.port_bit(domain["reset"])
        domains.append(domain)
    bypass_bit = netlist.port_bit(args.bypass) if any(domain["synchronizer"] for domain in domains) else None

    # REGISTERS
    if args.design:
        variables, unread = rtl_registers(netlist, domains, bypass_bit, set(args.clock_gate), args.held, problems)
    else:
        variables, unread = {}, 0
        for name, domain_index, held, path in netlist_registers(netlist, domains, bypass_bit, set(args.clock_gate),
                                                                args.held, problems):
            if name in variables:
                problems.append(f"{name}: two flops of one name")
            variables[name] = {"width": 1, "mask": ["1"], "value": ["x" if held else "0"], "domain": domain_index,
                               "held": held, "path": path}

    # REGISTER LIST
    # A bit-stream cast to a vector of the variable's own width takes packed
    # and unpacked variables alike, in the order that the elaboration uses.
    widths = sorted({variable["width"] for variable in variables.values() if variable["width"] <= MAX_WIDTH})
    lines = [f"typedef logic [{width - 1}:0] bits_{width};" for width in widths]
    lines.append("task automatic visit_registers();")
    register_bits = 0
    held_bits = 0
    for domain in domains:
        domain["bits"] = 0
    for name, variable in sorted(variables.items()):
        width = variable["width"]
        if width > MAX_WIDTH:
            problems.append(f"{name}: {width} bits, more than the bench takes")
            continue
        bits = variable["mask"].count("1")
        register_bits += bits
        if variable["held"]:
            held_bits += bits
        else:
            domains[variable["domain"]]["bits"] += bits
        mask = "".join(reversed(variable["mask"]))
        value = "".join(reversed(variable["value"]))
        lines.append(f"  visit(\"{name}\", {variable['domain']}, {int(variable['held'])}, {width}, "
                     f"{MAX_WIDTH}'(bits_{width}'({variable['path']})), {MAX_WIDTH}'({width}'b{value}), "
                     f"{MAX_WIDTH}'({width}'b{mask}));")
    lines.append("endtask")
    lines.append(f"localparam int REGISTER_BITS = {register_bits};")
    lines.append(f"localparam int REGISTER_VARIABLES = {len(variables)};")
    (out / "reset_registers.svh").write_text("\n".join(lines) + "\n")

    for problem in problems[:20]:
        print(f"  {problem}")
    status = "FAIL" if problems or register_bits == 0 else "PASS"
    groups = ", ".join(f"{domain['bits']} in {domain['clock']} from {domain['reset']}"
                       + (f" through {domain['synchronizer']}" if domain["synchronizer"] else "") for domain in domains)
    if args.design:
        counted = f"{register_bits} register bits in {len(variables)} variables"
        temporaries = f", {unread} unread temporaries left out"
    else:
        counted = f"{register_bits} flops"
        temporaries = ""
    print(f"reset assertion: {status}, {counted} of {top} ({groups}, {held_bits} held without reset)"
          f"{temporaries}, {len(problems)} problems")
    return 1 if status == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
