"""Judges the placed-cell goals of the sector, the top and the whole design from the cell breakdowns."""

import argparse
import re
import sys

TOTAL_LINE = re.compile(r"^\s*(\d+)\s+placed cells without fill\s*$")


def placed_cells(path):
    with open(path) as report:
        totals = [int(match.group(1)) for match in map(TOTAL_LINE.match, report) if match]
    if len(totals) != 1:
        raise ValueError(f"{path}: expected one 'placed cells without fill' line, found {len(totals)}")
    return totals[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sector", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sectors", type=int, required=True)
    parser.add_argument("--max-sector", type=int, required=True)
    parser.add_argument("--max-top", type=int, required=True)
    parser.add_argument("--max-design", type=int, required=True)
    args = parser.parse_args()

    try:
        sector = placed_cells(args.sector)
        top = placed_cells(args.top)
    except (OSError, ValueError) as error:
        print(f"cell goals: FAIL, {error}")
        return 1

    design = args.sectors * sector + top
    rows = [
        ("sector", sector, args.max_sector),
        ("top (own cells)", top, args.max_top),
        (f"design ({args.sectors} sectors and the top)", design, args.max_design),
    ]
    failed = 0
    for name, cells, limit in rows:
        verdict = "PASS" if cells <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"cell goals: {verdict} {name}: {cells} placed cells, at most {limit}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
