#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

# Fill carries no logic and is placed again after any edit, so it is not counted.
FILL = re.compile(r"sg13g2_fill_\d+$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
MOST_ROUNDS = 3


def read_def(path):
    """Cells by name (master, status, x, y, orientation), pin statements by name and the die area."""
    cells, pins, outline = {}, {}, None
    section, statement = None, ""
    with open(path) as source:
        for line in source:
            if section is None:
                if line.startswith("DIEAREA"):
                    outline = " ".join(line.split())
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif line.startswith("PINS "):
                    section = "PINS"
                continue
            if line.startswith("END " + section):
                section, statement = None, ""
                continue
            statement += line
            if ";" not in line:
                continue
            fields = statement.split()
            statement = ""
            if section == "PINS":
                pins[fields[1]] = " ".join(fields)
                continue
            name, master = fields[1], fields[2]
            if FILL.match(master):
                continue
            found = PLACEMENT.search(" ".join(fields))
            cells[name] = (master,) + (found.groups() if found else (None, None, None, None))
    if not cells or outline is None:
        sys.exit("%s: no components or no die area" % path)
    return cells, pins, outline


def frozen_faults(base, layout):
    """Fixed cells (the macros) moved, turned or changed, pins changed, outline changed."""
    base_cells, base_pins, base_outline = base
    cells, pins, outline = layout
    faults = []
    for name, cell in base_cells.items():
        if cell[1] == "FIXED" and cells.get(name) != cell:
            faults.append("fixed cell %s %s is now %s" % (name, cell, cells.get(name)))
    for name in sorted(set(base_pins) | set(pins)):
        if base_pins.get(name) != pins.get(name):
            faults.append("pin %s differs" % name)
    if outline != base_outline:
        faults.append("outline %s is now %s" % (base_outline, outline))
    return faults


def changes(start, after):
    added = sorted(set(after) - set(start))
    removed = sorted(set(start) - set(after))
    common = set(start) & set(after)
    resized = sorted(name for name in common if start[name][0] != after[name][0])
    moved = sorted(name for name in common if start[name][1:] != after[name][1:])
    return {"added": added, "removed": removed, "resized": resized, "moved": moved}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("round_defs", nargs="*", help="the rounds in order; each starts from the one before")
    parser.add_argument("--budget-pct", type=float, default=3.0)
    parser.add_argument("--allowance", action="store_true", help="print the instances one round may touch")
    parser.add_argument("--frozen", help="sign-off file whose [frozen] except must list every resized clock buffer")
    parser.add_argument("--list", type=int, default=10, help="names printed of each kind")
    arguments = parser.parse_args()

    base = read_def(arguments.base_def)
    allowance = int(len(base[0]) * arguments.budget_pct / 100.0)
    if arguments.allowance:
        print(allowance)
        return 0
    if not arguments.round_defs:
        parser.error("no round given")
    if len(arguments.round_defs) > MOST_ROUNDS:
        print("FAIL %d rounds, at most %d are allowed" % (len(arguments.round_defs), MOST_ROUNDS))
        return 1

    print("base instances %d (fill left out), budget of a round %d (%g %%)"
          % (len(base[0]), allowance, arguments.budget_pct))
    failed = False
    total = 0.0
    start, start_path = base, arguments.base_def
    for number, path in enumerate(arguments.round_defs, 1):
        layout = read_def(path)
        found = changes(start[0], layout[0])
        touched = set().union(*found.values())
        share = len(touched) / allowance
        total += share
        print("round %d: %s against %s" % (number, path, start_path))
        for kind, names in found.items():
            print("  %-8s %6d %s" % (kind, len(names), " ".join(names[:arguments.list])))
        print("  touched  %6d of %d, %.3f of its budget, running total %.3f of %d rounds"
              % (len(touched), allowance, share, total, MOST_ROUNDS))
        if len(touched) > allowance:
            print("FAIL round %d touches more instances than its budget" % number)
            failed = True
        if found["removed"]:
            print("FAIL round %d removes instances" % number)
            failed = True
        for fault in frozen_faults(base, layout)[:20]:
            print("FAIL round %d: %s" % (number, fault))
            failed = True
        start, start_path = layout, path

    if arguments.frozen:
        with open(arguments.frozen, "rb") as source:
            excepted = set(tomllib.load(source).get("frozen", {}).get("except", []))
        for path in arguments.round_defs:
            listing = os.path.splitext(path)[0] + ".clock_buffers.txt"
            if not os.path.exists(listing):
                print("FAIL %s missing" % listing)
                failed = True
                continue
            for name in open(listing).read().split():
                if name not in excepted:
                    print("FAIL resized clock buffer %s is not under [frozen] except in %s" % (name, arguments.frozen))
                    failed = True

    if failed:
        return 1
    print("pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
