#!/usr/bin/env python3
"""Set the hold slack of the global-route estimate against the extraction.

usage: hold_correlation.py ESTIMATE EXTRACTED

Both files come from scripts/hold_correlation.tcl on the same routed netlist.
Endpoints under 60 ps in either file are compared, by class. A class's loss is
the estimate's slack less the extracted slack, so a positive loss is slack
that the estimate promised and the wires did not give.
"""
import re
import statistics
import sys

LIMIT = 60.0
CLASSES = [
    ("scan SI", re.compile(r"/SI$")),
    ("SRAM inputs", re.compile(r"^u_\w+_mem\d\.u_macro/")),
    ("tile pins", re.compile(r"^u_tile\d/")),
    ("FIFO entries", re.compile(r"^u_fifo\d\.g_entry\\?\[")),
    ("ports", re.compile(r"^[^/]+$")),
    ("other", re.compile(r"")),
]


def read(path):
    slacks = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n") != "endpoint\tslack":
            sys.exit(f"{path}: not a slack table")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: unreadable line")
            slacks[fields[0]] = float(fields[1])
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    estimate = read(sys.argv[1])
    extracted = read(sys.argv[2])
    losses = {name: [] for name, _ in CLASSES}
    missing = 0
    for endpoint in set(estimate) | set(extracted):
        if min(estimate.get(endpoint, 1e9), extracted.get(endpoint, 1e9)) >= LIMIT:
            continue
        if endpoint not in estimate or endpoint not in extracted:
            missing += 1
            continue
        for name, pattern in CLASSES:
            if pattern.search(endpoint):
                losses[name].append(estimate[endpoint] - extracted[endpoint])
                break
    print(f"{'class':<14} {'endpoints':>9} {'median':>8} {'99th':>8} {'99.9th':>8} {'worst':>8}   loss in ps")
    for name, _ in CLASSES:
        values = losses[name]
        if not values:
            continue
        print(f"{name:<14} {len(values):>9} {statistics.median(values):>8.1f} {percentile(values, 0.99):>8.1f} "
              f"{percentile(values, 0.999):>8.1f} {max(values):>8.1f}")
    if missing:
        print(f"{missing} endpoints under {LIMIT:.0f} ps in one file are over 100 ps or untimed in the other")


if __name__ == "__main__":
    main()
