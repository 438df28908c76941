#!/usr/bin/env python3
import argparse
import re
import sys

# Fill carries no logic and is placed again after any edit, so it is not counted.
FILL = re.compile(r"sg13g2_fill_\d+$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_components(path):
    cells = {}
    with open(path) as source:
        inside = False
        statement = ""
        for line in source:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            fields = statement.split()
            statement = ""
            name, master = fields[1], fields[2]
            if FILL.match(master):
                continue
            found = PLACEMENT.search(" ".join(fields))
            place = found.group(2, 3, 4) if found else None
            cells[name] = (master, place)
    if not cells:
        sys.exit("%s: no components" % path)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("round_def")
    parser.add_argument("--budget-pct", type=float, default=3.0)
    parser.add_argument("--list", type=int, default=10, help="names printed of each kind")
    arguments = parser.parse_args()

    base = read_components(arguments.base_def)
    after = read_components(arguments.round_def)

    added = sorted(set(after) - set(base))
    removed = sorted(set(base) - set(after))
    resized = sorted(name for name in set(base) & set(after) if base[name][0] != after[name][0])
    moved = sorted(name for name in set(base) & set(after) if base[name][1] != after[name][1])
    touched = set(added) | set(removed) | set(resized) | set(moved)
    budget = int(len(base) * arguments.budget_pct / 100.0)

    print("base instances %d, round instances %d (fill left out)" % (len(base), len(after)))
    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        shown = " ".join(names[:arguments.list])
        print("%-8s %6d %s" % (kind, len(names), shown))
    print("touched  %6d of %d allowed (%.3f %% of instances, budget %g %%)"
          % (len(touched), budget, 100.0 * len(touched) / len(base), arguments.budget_pct))
    if len(touched) > budget:
        print("FAIL the round touches more instances than its budget")
        return 1
    print("pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
