#!/usr/bin/env python3
"""Reads KLayout LVS databases (.lvsdb) and lists every circuit pair that did not match.

Usage: lvs_summary.py REPORT.lvsdb [REPORT.lvsdb ...]

Needs KLayout's Python module (klayout.db). For each database, prints one line per
circuit pair that is not a match (no match, mismatch or skipped), with the nets,
devices, pins and subcircuits of that pair that did not match, then a total.
Exits 0 when every database was read and every circuit pair matched, 1 when any
pair did not, and 2 when a database is missing, cannot be read or holds no
cross-reference (a comparison that did not run or did not finish is never a pass).
"""

import os
import sys

try:
    import klayout.db as db
except ImportError:
    print("lvs_summary: the klayout Python module is missing, so no database was read")
    sys.exit(2)


def name_of(obj):
    """Name of a netlist object, or '-' for the side that has none."""
    if obj is None:
        return "-"
    if hasattr(obj, "expanded_name"):
        return obj.expanded_name()
    name = obj.name
    return name() if callable(name) else name


def summarize(path):
    """Returns (number of circuit pairs, list of lines on pairs that did not match)."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ValueError(f"{path}: missing or empty")
    lvs = db.LayoutVsSchematic()
    try:
        lvs.read(path)
    except RuntimeError as err:
        raise ValueError(f"{path}: cannot read: {err}") from err
    xref = lvs.xref()
    pairs = list(xref.each_circuit_pair()) if xref is not None else []
    if not pairs:
        raise ValueError(f"{path}: no cross-reference, so the comparison did not run")
    good = (db.NetlistCrossReference.Match, db.NetlistCrossReference.MatchWithWarning)
    lines = []
    for pair in pairs:
        if pair.status() in good:
            continue
        layout, reference = pair.first(), pair.second()
        parts = []
        for kind, each in (("nets", xref.each_net_pair), ("devices", xref.each_device_pair),
                           ("pins", xref.each_pin_pair), ("subcircuits", xref.each_subcircuit_pair)):
            bad = [f"{name_of(p.first())}/{name_of(p.second())}" for p in each(pair) if p.status() not in good]
            if bad:
                parts.append(f"{kind} {len(bad)} ({', '.join(bad[:6])}{', ...' if len(bad) > 6 else ''})")
        lines.append(f"{os.path.basename(path)}: {name_of(layout)} / {name_of(reference)}: {pair.status()}"
                     + (f": {'; '.join(parts)}" if parts else ""))
    return len(pairs), lines


def main(argv):
    if not argv:
        print(__doc__.strip())
        return 2
    status = 0
    for path in argv:
        try:
            count, lines = summarize(path)
        except ValueError as err:
            print(f"lvs_summary: {err}")
            status = 2
            continue
        for line in lines:
            print(line)
        print(f"{path}: {count} circuit pairs, {len(lines)} not matched")
        if lines and status == 0:
            status = 1
    print("LVS SUMMARY " + ("PASS" if status == 0 else "FAIL" if status == 1 else "UNREAD"))
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
