"""Compare synthesized netlists with SHA-256 sums recorded in a run record.

The record holds a literal block of lines "SUM  NAME". Every NAME given on
the command line must be in the record and exist under the work folder, and
its sum must match, or the check fails.
"""
import hashlib
import re
import sys
from pathlib import Path

LINE = re.compile(r"^\s+([0-9a-f]{64})\s+(\S+)\s*$")


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: netlist_sums.py RECORD WORK_FOLDER NAME...")
    record = Path(sys.argv[1])
    work = Path(sys.argv[2])
    if not record.is_file():
        print(f"netlist sums: FAIL, no record {record}")
        return 1
    recorded = {}
    for line in record.read_text().splitlines():
        match = LINE.match(line)
        if match:
            recorded[match.group(2)] = match.group(1)
    failed = 0
    for name in sys.argv[3:]:
        path = work / name
        if name not in recorded:
            print(f"FAIL {name}: no sum in {record}")
            failed += 1
        elif not path.is_file():
            print(f"FAIL {name}: not built ({path})")
            failed += 1
        else:
            built = hashlib.sha256(path.read_bytes()).hexdigest()
            if built == recorded[name]:
                print(f"PASS {name}: {built[:16]} as recorded")
            else:
                print(f"FAIL {name}: {built[:16]} differs from the recorded {recorded[name][:16]}")
                failed += 1
    total = len(sys.argv) - 3
    if failed:
        print(f"netlist sums: FAIL, {failed} of {total} netlists differ from release 2.1's")
        return 1
    print(f"netlist sums: PASS, {total} netlists as release 2.1 built them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
