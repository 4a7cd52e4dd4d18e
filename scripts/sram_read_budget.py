"""The SRAM read-capture budget of the specification's clock section.

Reads the kit's slow-corner Liberty of the two SRAMs and of the scan flop
that captures their read data, and prints, for each SRAM:
  - the clock-to-read-data delay over the whole table (rising and falling),
  - its worst entry with the 5% late derate of the constraints,
  - at an assumed clock-pin slew and read-data load, the derated delay,
  - the capture flop's setup at that data slew and the same clock slew,
  - what is left of each period after uncertainty, delay and setup, with
    the SRAM and the capture flop clocked at the same instant.

Usage: python3 scripts/sram_read_budget.py LIB_DIR [SLEW_NS LOAD_PF]
The specification's table is this script's output at 0.2 ns and 0.01 pF.
"""
import bisect
import re
import sys

UNCERTAINTY_NS = 0.215
LATE_DERATE = 1.05
PERIODS = [("140 MHz", 7.142), ("150 MHz", 6.666), ("160 MHz", 6.25)]
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
FLOP = "sg13g2_sdfrbpq_1"
CORNER = "slow_1p08V_125C"


def fail(message):
    print(f"sram_read_budget: FAIL, {message}")
    sys.exit(1)


def numbers(text):
    return [float(x) for x in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", text)]


def block(text, start):
    """The text of the brace block that opens at or after index start."""
    open_at = text.index("{", start)
    depth = 0
    for i in range(open_at, len(text)):
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:i]
    fail("unbalanced braces")


def table(text, name):
    """index_1, index_2 and values of the first table NAME(...) { } in text."""
    m = re.search(name + r"\s*\(\s*[A-Za-z0-9_]*\s*\)\s*\{", text)
    if not m:
        fail(f"no table {name}")
    body = block(text, m.start())
    i1 = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
    i2 = re.search(r'index_2\s*\(\s*"([^"]*)"', body)
    vals = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not (i1 and i2 and vals):
        fail(f"table {name} is not a two-index table")
    x, y, v = numbers(i1.group(1)), numbers(i2.group(1)), numbers(vals.group(1))
    if len(v) != len(x) * len(y):
        fail(f"table {name} has {len(v)} values for {len(x)} x {len(y)}")
    return x, y, [v[k * len(y):(k + 1) * len(y)] for k in range(len(x))]


def lookup(tab, a, b):
    """Bilinear interpolation, extrapolating linearly past the edges."""
    x, y, v = tab

    def span(axis, q):
        k = min(max(bisect.bisect_left(axis, q) - 1, 0), len(axis) - 2)
        return k, (q - axis[k]) / (axis[k + 1] - axis[k])

    i, fx = span(x, a)
    j, fy = span(y, b)
    low = v[i][j] + fy * (v[i][j + 1] - v[i][j])
    high = v[i + 1][j] + fy * (v[i + 1][j + 1] - v[i + 1][j])
    return low + fx * (high - low)


def sram_read(lib_dir, sram):
    text = open(f"{lib_dir}/{sram}_{CORNER}.lib").read()
    m = re.search(r"bus\s*\(\s*A_DOUT\s*\)\s*\{", text)
    if not m:
        fail(f"{sram}: no bus A_DOUT")
    bus = block(text, m.start())
    arcs = [t for t in re.finditer(r"timing\s*\(\s*\)\s*\{", bus)]
    for arc in arcs:
        body = block(bus, arc.start())
        if re.search(r'related_pin\s*:\s*"A_CLK"', body) and "rising_edge" in body:
            return table(body, "cell_rise"), table(body, "cell_fall")
    fail(f"{sram}: no rising-edge arc from A_CLK to A_DOUT")


def flop_setup(lib_dir):
    text = open(f"{lib_dir}/sg13g2_stdcell_{CORNER}.lib").read()
    m = re.search(r"cell\s*\(\s*\"?" + FLOP + r"\"?\s*\)\s*\{", text)
    if not m:
        fail(f"no cell {FLOP}")
    cell = block(text, m.start())
    p = re.search(r"pin\s*\(\s*\"?D\"?\s*\)\s*\{", cell)
    if not p:
        fail(f"{FLOP}: no pin D")
    pin = block(cell, p.start())
    for arc in re.finditer(r"timing\s*\(\s*\)\s*\{", pin):
        body = block(pin, arc.start())
        if "setup_rising" in body:
            # constrained (data) transition first, then the clock's
            return table(body, "rise_constraint"), table(body, "fall_constraint")
    fail(f"{FLOP}: no setup arc on D")


def main():
    if len(sys.argv) not in (2, 4):
        fail("usage: sram_read_budget.py LIB_DIR [SLEW_NS LOAD_PF]")
    lib_dir = sys.argv[1]
    slew, load = (float(sys.argv[2]), float(sys.argv[3])) if len(sys.argv) == 4 else (0.2, 0.01)
    setup_rise, setup_fall = flop_setup(lib_dir)
    print(f"SRAM read capture at {CORNER}: clock-pin slew {slew} ns, read-data load {load} pF, "
          f"uncertainty {UNCERTAINTY_NS} ns, late derate {LATE_DERATE}, capture by {FLOP}")
    for sram in SRAMS:
        rise, fall = sram_read(lib_dir, sram)
        all_r = [v for row in rise[2] for v in row]
        all_f = [v for row in fall[2] for v in row]
        print(f"{sram}")
        print(f"  table: rise {min(all_r):.2f} to {max(all_r):.2f} ns, fall {min(all_f):.2f} to {max(all_f):.2f} ns; "
              f"worst entry derated {max(all_r) * LATE_DERATE:.2f} ns")
        d_rise = lookup(rise, slew, load) * LATE_DERATE
        d_fall = lookup(fall, slew, load) * LATE_DERATE
        # The data slew at the flop is about the SRAM's own output slew at that load; 0.1 ns is assumed.
        s_rise = lookup(setup_rise, 0.1, slew)
        s_fall = lookup(setup_fall, 0.1, slew)
        need = max(d_rise + s_rise, d_fall + s_fall)
        print(f"  at the assumed slew and load: rise {d_rise:.3f} ns + setup {s_rise:.3f} ns, "
              f"fall {d_fall:.3f} ns + setup {s_fall:.3f} ns")
        for label, period in PERIODS:
            left = period - UNCERTAINTY_NS - need
            print(f"  {label} ({period} ns): {left:+.3f} ns left for the read-data wire and clock skew")


if __name__ == "__main__":
    main()
