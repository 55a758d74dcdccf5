#!/usr/bin/env python3
"""Count the router's markers by rule and layer.

usage: route_markers.py REPORT...

Each REPORT is a marker file of the router (detailed_route -output_drc, or the
rule check of scripts/route_markers.tcl). For each file the markers are
counted by rule and layer, with their extent and the number of nets that each
names. Stops on a line that is not part of a marker.
"""
import collections
import re
import sys

MARKER = re.compile(r"violation type: (.*)\n\tsrcs:(.*)\n\tbbox = \(([-\d.]+), ([-\d.]+)\) - "
                    r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)\n")


def read(path):
    text = open(path).read()
    markers = []
    position = 0
    for match in MARKER.finditer(text):
        if match.start() != position:
            sys.exit(f"{path}: unreadable text at offset {position}")
        position = match.end()
        rule, sources, x1, y1, x2, y2, layer = match.groups()
        markers.append((rule, layer, float(x1), float(y1), float(x2), float(y2), sources.split()))
    if position != len(text):
        sys.exit(f"{path}: unreadable text at offset {position}")
    return markers


def main():
    for path in sys.argv[1:]:
        markers = read(path)
        print(f"{path}: {len(markers)} markers")
        if not markers:
            continue
        rules = collections.Counter((rule, layer) for rule, layer, *_ in markers)
        for (rule, layer), count in sorted(rules.items(), key=lambda item: (-item[1], item[0])):
            print(f"  {count:5d}  {rule:<24} {layer}")
        named = collections.Counter(len(sources) for *_, sources in markers)
        print("  nets named: " + ", ".join(f"{count} markers name {number}" for number, count in sorted(named.items())))
        print("  extent: x %.3f to %.3f um, y %.3f to %.3f um" % (
            min(m[2] for m in markers), max(m[4] for m in markers),
            min(m[3] for m in markers), max(m[5] for m in markers)))


if __name__ == "__main__":
    main()
