#!/usr/bin/env python3
"""Compares the flow's worst endpoints (timing_correlation.tcl) with sign-off's slack at the same endpoints."""

import argparse
import pathlib
import re
import sys

SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
REPORTS = {"setup": ("setup.rpt", "max"), "hold": ("hold.rpt", "min")}


def read_flow(path):
    """{(mode, corner, check): [(endpoint, slack)]} in rank order, and the period."""
    found, period = {}, None
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "period":
            period = fields[1]
            continue
        mode, corner, check, _rank, slack, endpoint = fields
        found.setdefault((mode, corner, check), []).append((endpoint, float(slack)))
    if not found:
        sys.exit(f"{path}: no endpoints")
    return found, period


def read_report(path):
    """{endpoint pin: slack} of the paths in a report_checks file; the pin is the last one ahead of the arrival."""
    found, pin, endpoint = {}, None, None
    for line in path.read_text().splitlines():
        match = re.match(r"\s+(?:\S+\s+){2,5}[\^v] (\S+)", line)
        if match:
            pin = match.group(1)
        if line.rstrip().endswith("data arrival time") and endpoint is None:
            endpoint = pin
        match = re.match(r"\s+(-?\d+\.\d+)\s+slack \(", line)
        if match and endpoint:
            found[endpoint] = min(float(match.group(1)), found.get(endpoint, float("inf")))
            endpoint = None
    return found


def read_facts(path, side):
    """{endpoint pin: slack} of every endpoint in sign-off's sta.tsv, the worst over its checks."""
    found = {}
    if not path.exists():
        return found
    with path.open() as lines:
        for line in lines:
            if not line.startswith(f"slack\t{side}\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            slack, pin = float(fields[4]), fields[5]
            found[pin] = min(slack, found.get(pin, float("inf")))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="timing_correlation.tsv of the flow")
    parser.add_argument("signoff", help="sign-off's output folder of the same layout")
    parser.add_argument("--before", help="an earlier timing_correlation.tsv, for a column of its own")
    parser.add_argument("--tolerance", type=float, default=0.05, help="ns")
    options = parser.parse_args()

    flow, period = read_flow(options.flow)
    before = read_flow(options.before)[0] if options.before else {}
    worst_gap = 0.0
    for (mode, corner, check), ends in flow.items():
        folder = pathlib.Path(options.signoff) / "timing" / mode / SIGNOFF_CORNERS[corner]
        report, side = REPORTS[check]
        if not (folder / report).exists():
            sys.exit(f"{folder / report}: missing")
        signoff = read_facts(folder / "sta.tsv", side) | read_report(folder / report)
        earlier = {pin: slack for key in before if key[2] == check and key[1] == corner for pin, slack in before[key]}
        print(f"\n{mode} {corner} {check} at {period} ns")
        print(f"{'endpoint':64} {'before':>8} {'flow':>8} {'signoff':>8} {'diff':>8}")
        for endpoint, slack in ends:
            reference = signoff.get(endpoint)
            if reference is None:
                print(f"{endpoint:64} {'':>8} {slack:8.4f} {'none':>8}")
                worst_gap = float("inf")
                continue
            gap = slack - reference
            worst_gap = max(worst_gap, abs(gap))
            old = f"{earlier[endpoint]:8.4f}" if endpoint in earlier else f"{'':>8}"
            print(f"{endpoint:64} {old} {slack:8.4f} {reference:8.4f} {gap:+8.4f}")
    print(f"\nlargest difference {worst_gap:.4f} ns, tolerance {options.tolerance:.3f} ns")
    return 0 if worst_gap <= options.tolerance else 1


if __name__ == "__main__":
    sys.exit(main())
