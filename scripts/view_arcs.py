import re
import sys


def groups(text, keyword):
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % keyword, text):
        depth = 1
        index = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            if brace is None:
                raise ValueError("unbalanced braces after %s %s" % (keyword, match.group(1)))
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        yield match.group(1), text[match.end():index - 1]


def first_value(timing, table):
    for name, body in groups(timing, table):
        values = re.search(r"values\s*\(\s*\"([^\"]*)\"", body)
        if values is None:
            raise ValueError("%s without values" % table)
        return float(values.group(1).split(",")[0])
    return None


def arcs(path):
    text = open(path).read()
    found = {"clock to output": [], "setup": [], "hold": []}
    for pin, body in groups(text, "pin"):
        for _, timing in groups(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", timing)
            if kind is None:
                continue
            if kind.group(1) == "rising_edge":
                found["clock to output"] += [(first_value(timing, table), pin) for table in ("cell_rise", "cell_fall")]
            elif kind.group(1) in ("setup_rising", "hold_rising"):
                key = kind.group(1).split("_")[0]
                found[key] += [(first_value(timing, table), pin) for table in ("rise_constraint", "fall_constraint")]
    return {key: [item for item in items if item[0] is not None] for key, items in found.items()}


# REPORT
# One line for each view and arc kind, from the first entry of every table
# (smallest slew and load).
print("%-28s %-16s %6s %9s %9s  %s" % ("view", "arc", "tables", "min ns", "max ns", "pin at max"))
failed = False
for path in sys.argv[1:]:
    for key, items in arcs(path).items():
        if not items:
            print("%-28s %-16s no table" % (path.split("/")[-1], key))
            failed = True
            continue
        low = min(items)
        high = max(items)
        print("%-28s %-16s %6d %9.3f %9.3f  %s" % (path.split("/")[-1], key, len(items), low[0], high[0], high[1]))
sys.exit(1 if failed or len(sys.argv) < 2 else 0)
