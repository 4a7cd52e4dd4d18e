#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from pathlib import Path

# Register cells of the elaborated design, by the pin and polarity of their
# asynchronous load or reset.
ASYNC_LOAD = {"$aldff": ("ALOAD", "ALOAD_POLARITY"), "$aldffe": ("ALOAD", "ALOAD_POLARITY")}
ASYNC_RESET = {"$adff": ("ARST", "ARST_POLARITY"), "$adffe": ("ARST", "ARST_POLARITY")}
OTHER_STATE = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$dlatch", "$adlatch",
               "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2"}
MAX_WIDTH = 4096


def fail(message):
    print(f"reset assertion: FAIL, {message}")
    sys.exit(2)


def elaborate(files, libraries, top, json_path):
    commands = [f"read_liberty -lib {library}" for library in libraries]
    # Registers are kept through the clean-up, which joins each port to the
    # nets it drives, so that a reset pin shows the net it comes from.
    commands += [f"read_slang {' '.join(files)} --top {top}", f"hierarchy -top {top}", "proc", "flatten",
                 "setattr -set keep 1 t:$*ff* t:$*latch* t:$mem* t:$sr", "opt_clean", f"write_json {json_path}"]
    log_path = json_path.with_suffix(".log")
    result = subprocess.run(["yosys", "-l", str(log_path), "-q", "-p", "; ".join(commands)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not json_path.exists():
        text = log_path.read_text(errors="replace") if log_path.exists() else result.stdout + result.stderr
        errors = [line for line in text.splitlines() if "error" in line.lower()]
        print("\n".join(errors[:20]))
        fail(f"the RTL did not elaborate, see {log_path}")


def constant(bits, what):
    if any(bit not in ("0", "1") for bit in bits):
        return None
    return "".join(reversed(bits))


def main():
    parser = argparse.ArgumentParser(description="registers of a partition and their asynchronous reset")
    parser.add_argument("--design", required=True, help="design description (JSON) with top and files")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of the cells and macros the RTL instantiates")
    parser.add_argument("--reset", default="rst_core_n")
    parser.add_argument("--out", required=True, help="folder for the elaborated design and the register list")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="read COPY in place of the listed FILE")
    args = parser.parse_args()

    description = json.loads(Path(args.design).read_text())
    top = description["top"]
    root = Path(args.design).resolve().parent.parent
    replacements = dict(item.split("=", 1) for item in args.replace)
    for name in replacements:
        if name not in description["files"]:
            fail(f"{name} is not a file of {args.design}")
    files = [str(Path(replacements[name]).resolve()) if name in replacements else str(root / name)
             for name in description["files"]]
    for path in files + args.lib:
        if not Path(path).is_file():
            fail(f"cannot read {path}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    json_path = out / f"{top}.json"
    json_path.unlink(missing_ok=True)
    elaborate(files, args.lib, top, json_path)
    (out / "rtl_files.txt").write_text("\n".join(files) + "\n")

    module = json.loads(json_path.read_text())["modules"].get(top)
    if module is None:
        fail(f"{top} is not in the elaborated design")
    if args.reset not in module["ports"]:
        fail(f"{top} has no port {args.reset}")
    reset_bit = module["ports"][args.reset]["bits"][0]

    # Public names of every bit
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index))

    # Bits that something reads. A register that nothing reads is a
    # temporary of a procedural block, which synthesis drops.
    read_bits = set()
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "input":
                read_bits.update(bit for bit in bits if isinstance(bit, int))
    for port in module["ports"].values():
        if port["direction"] == "output":
            read_bits.update(bit for bit in port["bits"] if isinstance(bit, int))

    problems = []
    variables = {}
    register_bits = 0
    unread = 0
    for cell_name, cell in sorted(module["cells"].items()):
        kind = cell["type"]
        if (kind in OTHER_STATE or kind in ASYNC_LOAD or kind in ASYNC_RESET) and "Q" in cell["connections"] \
                and not read_bits.intersection(cell["connections"]["Q"]):
            unread += 1
            continue
        if kind in OTHER_STATE:
            problems.append(f"{cell_name}: {kind} has no asynchronous reset")
            continue
        if kind not in ASYNC_LOAD and kind not in ASYNC_RESET:
            continue
        pin, polarity_name = ASYNC_LOAD.get(kind) or ASYNC_RESET[kind]
        # A register reset from another net stays on the list, so that the
        # bench shows what that costs.
        connections = cell["connections"]
        if connections[pin] != [reset_bit]:
            problems.append(f"{cell_name}: reset from {connections[pin]}, not from {args.reset}")
        if int(cell["parameters"][polarity_name], 2) != 0:
            problems.append(f"{cell_name}: reset active high")
        if kind in ASYNC_LOAD:
            value = constant(connections["AD"], cell_name)
        else:
            value = cell["parameters"]["ARST_VALUE"]
        if value is None:
            problems.append(f"{cell_name}: reset value is not a constant")
            continue
        values = list(reversed(value))

        # The variable is the one the cell drives, where the name tells it.
        driven = cell_name.split("$driver$", 1)[1] if "$driver$" in cell_name else None
        for index, bit in enumerate(connections["Q"]):
            register_bits += 1
            candidates = names.get(bit, [])
            chosen = [item for item in candidates if item[0] == driven] or sorted(candidates)
            if not chosen:
                problems.append(f"{cell_name}: bit {index} has no name to check")
                continue
            name, position = chosen[0]
            width = len(module["netnames"][name]["bits"])
            variable = variables.setdefault(name, {"width": width, "mask": ["0"] * width, "value": ["0"] * width})
            variable["mask"][position] = "1"
            variable["value"][position] = values[index]

    # REGISTER LIST
    # A bit-stream cast to a vector of the variable's own width takes packed
    # and unpacked variables alike, in the order that the elaboration uses.
    widths = sorted({variable["width"] for variable in variables.values() if variable["width"] <= MAX_WIDTH})
    lines = [f"typedef logic [{width - 1}:0] bits_{width};" for width in widths]
    lines.append("task automatic visit_registers();")
    for name, variable in sorted(variables.items()):
        width = variable["width"]
        if width > MAX_WIDTH:
            problems.append(f"{name}: {width} bits, more than the bench takes")
            continue
        hdlname = module["netnames"][name]["attributes"].get("hdlname", name)
        path = "dut." + ".".join(hdlname.split(" "))
        mask = "".join(reversed(variable["mask"]))
        value = "".join(reversed(variable["value"]))
        lines.append(f"  visit(\"{name}\", {width}, {MAX_WIDTH}'(bits_{width}'({path})), {MAX_WIDTH}'({width}'b{value}), "
                     f"{MAX_WIDTH}'({width}'b{mask}));")
    lines.append("endtask")
    lines.append(f"localparam int REGISTER_BITS = {register_bits};")
    (out / "reset_registers.svh").write_text("\n".join(lines) + "\n")

    for problem in problems[:20]:
        print(f"  {problem}")
    status = "FAIL" if problems or register_bits == 0 else "PASS"
    print(f"reset assertion: {status}, {register_bits} register bits in {len(variables)} variables of {top} "
          f"reset from {args.reset}, {unread} unread temporaries left out, {len(problems)} problems")
    return 1 if status == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
