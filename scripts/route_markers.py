#!/usr/bin/env python3
"""Count the router's markers by rule and layer.

usage: route_markers.py [--tile UM] REPORT...

Each REPORT is a marker file of the router (detailed_route -output_drc, or the
rule check of scripts/route_markers.tcl). For each file the markers are
counted by rule and layer, with their extent and the number of nets that each
names. Stops on a line that is not part of a marker.

--tile UM counts the markers whose box reaches within 50 nm of a line at a
multiple of UM in x or y from the die's origin: the edges of the rule check's
tiles, which are seven of the database's global-route cells wide (the check
prints the cell's size). For comparison the same count is given at pitches
12.5% and 25% off UM, where markers that lie anywhere would give about as
many.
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


EDGE_UM = 0.05


def near_edge(marker, pitch):
    """whether the marker's box reaches within EDGE_UM of a multiple of pitch"""
    _, _, x1, y1, x2, y2, _ = marker
    for low, high in ((x1, x2), (y1, y2)):
        line = round((low + high) / 2 / pitch) * pitch
        if low - EDGE_UM <= line <= high + EDGE_UM:
            return True
    return False


def main():
    args = sys.argv[1:]
    tile = None
    if args[:1] == ["--tile"]:
        if len(args) < 2:
            sys.exit("--tile wants a pitch in um")
        try:
            tile = float(args[1])
        except ValueError:
            sys.exit(f"--tile wants a pitch in um, not {args[1]}")
        args = args[2:]
    if not args:
        sys.exit(__doc__)
    for path in args:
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
        if tile is not None:
            for pitch in (tile, tile * 0.75, tile * 0.875, tile * 1.125, tile * 1.25):
                count = sum(near_edge(marker, pitch) for marker in markers)
                print(f"  within {EDGE_UM * 1000:.0f} nm of a line every {pitch:.3f} um: {count} of {len(markers)}"
                      + ("  (the check's tile edges)" if pitch == tile else ""))


if __name__ == "__main__":
    main()
