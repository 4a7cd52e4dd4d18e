#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"scan chains: FAIL, {message}")
    sys.exit(2)


# LIBERTY
# Pin directions and output functions of every cell, enough to tell buffers
# and inverters on a chain from anything else.
def read_liberty(path, cells):
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in Path(path).read_text(errors="replace").splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if match and cell is None:
            cell = cells.setdefault(match.group(1), {"inputs": set(), "outputs": {}})
            cell_depth = depth
        match = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
        if match and cell is not None and pin is None:
            pin = match.group(1)
            pin_depth = depth
        if pin is not None:
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match:
                if match.group(1) == "output":
                    cell["outputs"].setdefault(pin, "")
                elif match.group(1) == "input":
                    cell["inputs"].add(pin)
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin in cell["outputs"]:
                cell["outputs"][pin] = match.group(1).replace(" ", "")
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


def kind(cell, output):
    function = cell["outputs"].get(output, "")
    inputs = sorted(cell["inputs"])
    if len(inputs) != 1:
        return None
    name = inputs[0]
    if function in (name, f"({name})"):
        return "buffer"
    if function in (f"!{name}", f"!({name})", f"{name}'", f"({name})'"):
        return "inverter"
    return None


# NETLIST
# A flat structural module as the router writes it: instances with named
# pins and plain assigns.
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def read_netlist(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(3)
        module = {"instances": {}, "assigns": [], "ports": {}}
        for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
            for port in names.split(","):
                module["ports"][port.strip()] = (direction, width)
        for target, source in re.findall(rf"\bassign\s+({IDENTIFIER})\s*=\s*({IDENTIFIER})\s*;", body):
            module["assigns"].append((target.strip(), source.strip()))
        statements = re.finditer(rf"^\s*([A-Za-z_][\w$]*)\s+({IDENTIFIER})\s*\((.*?)\)\s*;", body, re.S | re.M)
        for statement in statements:
            cell, instance, pins = statement.groups()
            if cell in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
                connections[pin] = net.strip()
            module["instances"][instance.strip()] = (cell, connections)
        modules[name] = module
    return modules


def port_bits(module, name):
    direction, width = module["ports"].get(name, (None, None))
    if direction is None:
        return []
    if not width:
        return [name]
    high, low = map(int, width.strip("[]").split(":"))
    return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]


# CHAIN TRACE
# From a scan output back to its scan input: flops are counted through their
# scan data pin, buffers and inverters are passed, a partition adds the chain
# it holds, and anything else ends the trace with an error.
class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.cache = {}

    def driver_map(self, name):
        if name not in self.drivers:
            module = self.modules[name]
            drivers = {}
            for instance, (cell, connections) in module["instances"].items():
                for pin, net in connections.items():
                    if not self.is_output(cell, pin):
                        continue
                    if cell in self.modules and port_bits(self.modules[cell], pin) != [pin]:
                        for bit, bit_net in zip(port_bits(self.modules[cell], pin), self.split(net, cell, pin)):
                            drivers[bit_net] = (instance, cell, bit)
                    else:
                        drivers[net] = (instance, cell, pin)
            for target, source in module["assigns"]:
                drivers[target] = ("assign", None, source)
            self.drivers[name] = drivers
        return self.drivers[name]

    def is_output(self, cell, pin):
        if cell in self.cells:
            return pin in self.cells[cell]["outputs"]
        if cell in self.modules:
            return self.modules[cell]["ports"].get(pin, ("",))[0] == "output"
        return False

    def trace(self, module_name, out_port, in_port):
        key = (module_name, out_port, in_port)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module_name)
        net = out_port
        flops = []
        inverted = False
        partitions = []
        visited = set()
        while net != in_port:
            if net in visited:
                fail(f"{module_name}: the chain to {out_port} comes back to {net}")
            visited.add(net)
            if net not in drivers:
                fail(f"{module_name}: {net} on the chain to {out_port} has no driver")
            instance, cell, pin = drivers[net]
            if instance == "assign":
                net = pin
                continue
            connections = module["instances"][instance][1]
            if cell in self.cells and "SCD" in connections:
                if pin not in ("Q", "Q_N"):
                    fail(f"{module_name}: {instance} drives the chain from {pin}")
                inverted ^= pin == "Q_N"
                flops.append(instance)
                net = connections["SCD"]
                continue
            if cell in self.cells:
                role = kind(self.cells[cell], pin)
                if role is None:
                    fail(f"{module_name}: the chain to {out_port} passes {instance} ({cell}), "
                         f"neither a scan flop, a buffer nor an inverter")
                inverted ^= role == "inverter"
                net = connections[next(iter(self.cells[cell]["inputs"]))]
                continue
            if cell in self.modules:
                match = re.fullmatch(r"(\w+)\[(\d+)\]", pin) or re.fullmatch(r"(\w+)()", pin)
                base, index = match.groups()
                if base != "scan_out":
                    fail(f"{module_name}: the chain to {out_port} leaves partition {instance} at {pin}")
                inner_in = f"scan_in[{index}]" if index else "scan_in"
                inner = self.trace(cell, pin, inner_in)
                flops.extend(f"{instance}.{flop}" for flop in reversed(inner["flops"]))
                inverted ^= inner["inverted"]
                partitions.append(f"{instance} chain {index or 0} ({len(inner['flops'])})")
                net = self.partition_pin(connections, inner_in, cell)
                continue
            fail(f"{module_name}: no view of {cell} ({instance}) on the chain to {out_port}")
        result = {"flops": list(reversed(flops)), "inverted": inverted, "partitions": list(reversed(partitions))}
        self.cache[key] = result
        return result

    # Bits of a bus connection, lowest first, as port_bits lists them.
    def split(self, net, cell, pin):
        bits = port_bits(self.modules[cell], pin)
        if net.startswith("{"):
            parts = [part.strip() for part in net.strip("{}").split(",")]
            if len(parts) != len(bits):
                fail(f"{pin} of {cell} takes {len(bits)} bits, not {len(parts)}")
            return list(reversed(parts))
        return [f"{net}[{index}]" for index in range(len(bits))]

    def partition_pin(self, connections, pin_bit, cell):
        if pin_bit in connections:
            return connections[pin_bit]
        base, index = re.fullmatch(r"(\w+)\[(\d+)\]", pin_bit).groups()
        if base not in connections:
            fail(f"no connection of {pin_bit} on {cell}")
        return self.split(connections[base], cell, base)[int(index)]


def main():
    parser = argparse.ArgumentParser(description="length and polarity of every scan chain of a netlist")
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the level's own first")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of every cell and macro")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="number of chains the level must have")
    parser.add_argument("--out", required=True, help="folder for scan_chains.svh and scan_chains.txt")
    args = parser.parse_args()

    cells = {}
    for path in args.lib:
        if not Path(path).is_file():
            fail(f"cannot read {path}")
        read_liberty(path, cells)
    modules = {}
    for path in args.netlist:
        if not Path(path).is_file():
            fail(f"cannot read {path}")
        modules.update(read_netlist(path))
    if args.top not in modules:
        fail(f"no module {args.top} in {args.netlist[0]}")
    unknown = sorted({cell for module in modules.values() for cell, _ in module["instances"].values()
                      if cell not in cells and cell not in modules})
    if unknown:
        fail(f"no Liberty or netlist of {', '.join(unknown[:5])}")
    top = modules[args.top]
    ins = port_bits(top, "scan_in")
    outs = port_bits(top, "scan_out")
    if len(ins) != args.chains or len(outs) != args.chains:
        fail(f"{args.top} has {len(ins)} scan inputs and {len(outs)} scan outputs, not {args.chains}")

    # Every scan flop of the level, partitions included, sits on exactly one chain.
    tracer = Tracer(modules, cells)
    chains = [tracer.trace(args.top, f"scan_out[{index}]", f"scan_in[{index}]") for index in range(args.chains)]
    placed = [flop for chain in chains for flop in chain["flops"]]

    def scan_flops(name, prefix):
        found = []
        for instance, (cell, connections) in modules[name]["instances"].items():
            if cell in cells and "SCD" in connections:
                found.append(prefix + instance)
            elif cell in modules:
                found.extend(scan_flops(cell, f"{prefix}{instance}."))
        return found

    every = scan_flops(args.top, "")
    problems = []
    if len(set(placed)) != len(placed):
        problems.append("a flop sits on two chains")
    missing = set(every) - set(placed)
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if any(len(chain["flops"]) == 0 for chain in chains):
        problems.append("an empty chain")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverts = ", ".join(str(int(chain["inverted"])) for chain in chains)
    (out / "scan_chains.svh").write_text(
        f"localparam int CHAINS = {args.chains};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")
    lines = []
    for index, chain in enumerate(chains):
        through = f", through {', '.join(chain['partitions'])}" if chain["partitions"] else ""
        lines.append(f"chain {index}: {len(chain['flops'])} flops{', inverted' if chain['inverted'] else ''}, "
                     f"{chain['flops'][0] if chain['flops'] else '-'} to {chain['flops'][-1] if chain['flops'] else '-'}"
                     f"{through}")
    (out / "scan_chains.txt").write_text("\n".join(lines + problems) + "\n")
    for line in lines + problems:
        print(f"  {line}")
    status = "FAIL" if problems else "PASS"
    print(f"scan chains: {status}, {args.top} has {args.chains} chains of {lengths} flops, "
          f"{len(every)} scan flops in all")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
