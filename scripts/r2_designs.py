"""Write the two-rasterizer derivative's design files.

designs/abe_sector_r2.json and designs/abe_r2.json are the released design
files (designs/abe_sector.json, designs/abe.json) with every rtl/ path
pointed into the derivative's RTL copy (build/r2/rtl, release 2.1's RTL with
RASTERIZERS = 2, see flow/r2.mk) and the bench runs of R2_BENCH_RUNS below.
The files are generated: change this script, run make r2-designs and commit
both. make r2-designs-check fails when they drift.
"""
import json
import sys
from pathlib import Path

RELEASED = "rtl/"
DERIVED = "build/r2/rtl/"

# Bench runs at two rasterizers: the released list, with the case files of
# the derivative's slot (S = 2,048) in place of those at S = 4,096. Each
# design keeps the runs that its released file names.
R2_BENCH_RUNS = [
    "+test=workload",
    "+test=cases +cases=tests/cases/r2_arith.txt",
    "+test=framing +cases=tests/cases/r2_framing.txt",
    "+test=deadline +cases=tests/cases/r2_deadline.txt",
    "+test=registers",
    "+test=resets",
    "+test=random +seed=1",
    "+test=random +seed=2",
    "+test=stress +seed=3",
    "+test=realign",
    "+test=soak",
    "+test=reset_race",
]


def point(value, moved):
    if isinstance(value, dict):
        return {key: point(item, moved) for key, item in value.items()}
    if isinstance(value, list):
        return [point(item, moved) for item in value]
    if isinstance(value, str) and value.startswith(RELEASED):
        moved.append(value)
        return DERIVED + value[len(RELEASED):]
    return value


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: r2_designs.py OUTPUT_FOLDER DESIGN...")
    output = Path(sys.argv[1])
    output.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[2:]:
        design = json.loads(Path("designs", name + ".json").read_text())
        moved = []
        derived = point(design, moved)
        if not moved:
            sys.exit(f"r2 designs: designs/{name}.json names no {RELEASED} path")
        if "bench" in derived:
            released = design["bench"]["plusargs"]
            runs = [run for run in R2_BENCH_RUNS if run.split(" +cases=")[0] in released]
            if [run.split(" +cases=")[0] for run in runs] != released:
                sys.exit(f"r2 designs: R2_BENCH_RUNS does not cover the runs of designs/{name}.json")
            derived["bench"]["plusargs"] = runs
        (output / f"{name}_r2.json").write_text(json.dumps(derived, indent=2) + "\n")
        print(f"designs/{name}_r2.json: {len(moved)} paths into {DERIVED}")


if __name__ == "__main__":
    main()
