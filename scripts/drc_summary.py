#!/usr/bin/env python3
"""Counts the items of KLayout DRC report databases (.lyrdb) by rule.

Usage: drc_summary.py [--rules "RULE RULE ..."] REPORT.lyrdb [REPORT.lyrdb ...]

Prints one line per rule with items, then a total per report. Exits 0 when every
report was read and holds no item, 1 when any report holds an item, and 2 when a
report is missing, empty or cannot be parsed (a report that cannot be read is
never taken as clean). The deck must also have written its categories: a report
with no category at all is taken as unread. With --rules, each named rule must be
among every report's categories, or the report is taken as unread.
"""

import sys
import xml.etree.ElementTree as ET
from collections import Counter


def category_names(node, prefix=""):
    """Yields the full names of a category tree (sub-categories as parent.child)."""
    for cat in node.findall("category"):
        name = (cat.findtext("name") or "").strip()
        full = f"{prefix}.{name}" if prefix else name
        yield full
        sub = cat.find("categories")
        if sub is not None:
            yield from category_names(sub, full)


def summarize(path):
    """Returns (categories, Counter of items by category) or raises ValueError."""
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as err:
        raise ValueError(f"cannot read {path}: {err}") from err
    if root.tag != "report-database":
        raise ValueError(f"{path}: not a report database (root <{root.tag}>)")
    cats = root.find("categories")
    names = list(category_names(cats)) if cats is not None else []
    if not names:
        raise ValueError(f"{path}: no rule categories, so the deck did not report")
    items = root.find("items")
    counts = Counter()
    if items is not None:
        for item in items.findall("item"):
            cat = (item.findtext("category") or "").strip().strip("'")
            if not cat:
                raise ValueError(f"{path}: an item without a category")
            counts[cat] += 1
    return names, counts


def main(argv):
    if len(argv) < 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    status = 0
    args = argv[1:]
    expected = []
    if args and args[0] == "--rules":
        if len(args) < 3 or not args[1].split():
            print(__doc__.strip(), file=sys.stderr)
            return 2
        expected = args[1].split()
        args = args[2:]
    for path in args:
        try:
            names, counts = summarize(path)
            unread = [rule for rule in expected if rule not in names]
            if unread:
                raise ValueError(f"{path}: rules not reported: {' '.join(unread)}")
        except ValueError as err:
            print(f"ERROR {err}")
            status = 2
            continue
        for cat, n in sorted(counts.items()):
            print(f"{path}: {cat}: {n}")
        total = sum(counts.values())
        print(f"{path}: {len(names)} rules, {total} items")
        if total and status == 0:
            status = 1
    print("DRC SUMMARY " + {0: "PASS", 1: "FAIL", 2: "ERROR"}[status])
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
