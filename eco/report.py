#!/usr/bin/env python3
import os
import re
import sys

WORST = 10
PATH_LINE = re.compile(r"^(\S+ \(\S+\))\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")
CLOCK_LINE = re.compile(r"^(func|shift)\s+(\w+)\s+(clk|cfg_clk)\s+(register|macro)\s+(\d+) pins\s+latency "
                        r"(-?[\d.]+) \.\. (-?[\d.]+) ns")


def read(folder, name):
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        sys.exit("%s missing" % path)
    with open(path) as source:
        return source.read()


def timing(text):
    rows = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 8 and fields[0] in ("func", "shift"):
            rows[tuple(fields[:2])] = fields[2:]
    return rows


def worst_paths(text):
    sections, current = {}, None
    for line in text.splitlines():
        if line.startswith("== "):
            current = sections.setdefault(line[3:].strip(), [])
            continue
        found = PATH_LINE.match(line)
        if found and current is not None:
            current.append((float(found.group(4)), found.group(1)))
    return {key: sorted(paths)[:WORST] for key, paths in sections.items()}


def latencies(text):
    found = {}
    for line in text.splitlines():
        match = CLOCK_LINE.match(line)
        if match:
            mode, corner, clock, kind = match.group(1, 2, 3, 4)
            found[(mode, corner, clock, kind)] = float(match.group(7))
    return found


def main():
    folder, number, start = sys.argv[1], sys.argv[2], sys.argv[3]
    stage = "round" + number
    repair = dict(line.split(None, 1) for line in read(folder, stage + ".repair.txt").splitlines() if line.strip())
    before, after = timing(read(folder, start + ".timing.txt")), timing(read(folder, stage + ".timing.txt"))
    touched = int(repair["touched"])

    print("Round %s of the timing ECO, from %s at %s ns" % (number, start, repair["period"].strip()))
    print()
    start_failing = sum(int(row[2]) + int(row[5]) for row in before.values())
    if start_failing == 0:
        print("The start meets the period in both modes at both corners, so the round is empty: 0 instances touched.")
    elif touched == 0:
        print("The start has %d failing checks, and the repair found no move that pays: 0 instances touched."
              % start_failing)
    else:
        print("The round touches %d instance%s and leaves %s routing violations."
              % (touched, "" if touched == 1 else "s", repair["drc_violations"].strip()))
    print()

    print("TIMING (slow corner with max RC, fast corner with min RC)")
    header = "%-6s %-5s %-7s %9s %9s %6s   %9s %9s %6s"
    print(header % ("mode", "corner", "check", "WNS", "TNS", "fail", "WNS", "TNS", "fail"))
    print(header % ("", "", "", "before", "", "", "after", "", ""))
    for key in sorted(before, key=lambda key: (key[0] != "func", key[1] != "slow")):
        for check, columns in (("setup", slice(0, 3)), ("hold", slice(3, 6))):
            print(header % (key + (check,) + tuple(before[key][columns]) + tuple(after.get(key, ["-"] * 6)[columns])))
    print()

    print("INSTANCES (against this round's start, budget of 3 % of the base's instances)")
    budget = read(folder, stage + ".budget.txt").splitlines()
    inside = False
    for line in budget:
        if line.startswith("base instances"):
            print(line)
        elif line.startswith("round "):
            inside = line.startswith("round %s:" % number)
        elif inside:
            print(line)
    print()

    print("CLOCK INSERTION (latest arrival in ns, slow max-RC extraction, cap 3.0 ns)")
    clocks_before = latencies(read(folder, start + ".clocks.txt"))
    clocks_after = latencies(read(folder, stage + ".clocks.txt"))
    print("%-6s %-8s %-8s %-9s %8s %8s" % ("mode", "corner", "clock", "sinks", "before", "after"))
    for key in sorted(clocks_after):
        print("%-6s %-8s %-8s %-9s %8s %8.3f" % (key + ("%.3f" % clocks_before[key] if key in clocks_before else "-",
                                                       clocks_after[key])))
    resized = read(folder, stage + ".clock_buffers.txt").split()
    print("Clock buffers resized: %s" % (" ".join(resized) if resized else "none"))
    print()

    print("WORST PATHS (%d a check, endpoint and slack in ns)" % WORST)
    paths_before = worst_paths(read(folder, start + ".worst.txt"))
    paths_after = worst_paths(read(folder, stage + ".worst.txt"))
    for section in paths_after:
        print("%s before" % section)
        for slack, endpoint in paths_before.get(section, []):
            print("  %8.3f  %s" % (slack, endpoint))
        print("%s after" % section)
        for slack, endpoint in paths_after[section]:
            print("  %8.3f  %s" % (slack, endpoint))
    return 0


if __name__ == "__main__":
    sys.exit(main())
