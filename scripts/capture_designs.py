import json
import sys
from pathlib import Path

RELEASED = "rtl/"
PATCHED = "build/capture/rtl/"


def point(value, moved):
    if isinstance(value, dict):
        return {key: point(item, moved) for key, item in value.items()}
    if isinstance(value, list):
        return [point(item, moved) for item in value]
    if isinstance(value, str) and value.startswith(RELEASED):
        moved.append(value)
        return PATCHED + value[len(RELEASED):]
    return value


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: capture_designs.py OUTPUT_FOLDER DESIGN...")
    output = Path(sys.argv[1])
    output.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[2:]:
        design = json.loads(Path("designs", name + ".json").read_text())
        moved = []
        patched = point(design, moved)
        if not moved:
            sys.exit(f"capture designs: designs/{name}.json names no {RELEASED} path")
        (output / f"{name}_capture.json").write_text(json.dumps(patched, indent=2) + "\n")
        print(f"designs/{name}_capture.json: {len(moved)} paths into {PATCHED}")


if __name__ == "__main__":
    main()
