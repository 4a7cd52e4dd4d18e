#!/usr/bin/env python3
import re
import sys
from collections import Counter

EVENT = re.compile(r"^BUDGET event (\d+) group (\w+) t0 (\d+) late (\d+) mask ([0-9a-f]+) "
                   r"records (\d+) last_record (-?\d+) refused (\d+) writing (\d+)$")
REGISTERS = re.compile(r"^BUDGET registers events (\d+) dropped (\d+) early (\d+) late (\d+)$")
RESULTS = re.compile(r"^BUDGET results (\d+) checked, (\d+) exact, (\d+) late, (\d+) mismatches$")


def read_stream(path):
    events = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "event":
                events.append((int(words[1]), words[3]))
    return events


def read_log(path):
    events = []
    registers = None
    results = None
    mismatches = []
    passed = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = EVENT.match(line)
            if match:
                index, group, start, late, _, records, last, refused, writing = match.groups()
                events.append((int(index), group, int(start), int(late), int(records), int(last), int(refused),
                               int(writing)))
            elif REGISTERS.match(line):
                registers = [int(value) for value in REGISTERS.match(line).groups()]
            elif RESULTS.match(line):
                results = [int(value) for value in RESULTS.match(line).groups()]
            elif line.startswith("MISMATCH"):
                mismatches.append(line)
            elif line == "BUDGET PASS":
                passed = True
    return events, registers, results, mismatches, passed


def check(stream, log):
    planned = read_stream(stream)
    events, registers, results, mismatches, passed = read_log(log)
    if not planned:
        return "the stream %s holds no event" % stream, events
    if mismatches:
        return "%s" % mismatches[0], events
    if len(events) != len(planned):
        return "%d of %d events reported, see %s" % (len(events), len(planned), log), events
    for position, (index, group, start, *_) in enumerate(events):
        if (index, (start, group)) != (position, planned[position]):
            return "event %d reported out of order" % index, events
    if registers is None or results is None:
        return "no register or result summary in %s" % log, events
    if registers[0] != len(planned) or registers[1] or registers[2]:
        return "EVENTS, DROPPED and EARLY read %d, %d and %d" % tuple(registers[:3]), events
    if results[3] or results[0] != results[1] + results[2] or not passed:
        return "no BUDGET PASS in %s" % log, events
    return None, events


def span(values):
    return "%d..%d" % (min(values), max(values))


def main(setting, stream, log):
    name = re.sub(r"\.stream$", "", stream.rsplit("/", 1)[-1])
    problem, events = check(stream, log)
    if problem:
        print("EXACT %s %s FAIL: %s" % (setting, name, problem))
        return 1
    for group in ("measured", "one_word", "tail"):
        chosen = [event for event in events if event[1] == group]
        if not chosen:
            continue
        late = [event[3] for event in chosen]
        histogram = Counter(late)
        print("FIGURE %s %s %s events %d late %s mean %.2f histogram %s over8 %d records %s last_record %s "
              "refused %s writing %s"
              % (setting, name, group, len(chosen), span(late), sum(late) / len(late),
                 ",".join("%d:%d" % (count, histogram[count]) for count in sorted(histogram)),
                 sum(count > 8 for count in late), span([event[4] for event in chosen]),
                 span([event[5] for event in chosen]), span([event[6] for event in chosen]),
                 span([event[7] for event in chosen])))
    _, _, results, _, _ = read_log(log)
    print("EXACT %s %s PASS: %d results, %d exact and equal to the model, %d late, 0 mismatches"
          % (setting, name, results[0], results[1], results[2]))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("figures: FAIL, give the setting, the stream and the log")
        sys.exit(1)
    sys.exit(main(*sys.argv[1:]))
