"""The GDS at each of the router's markers.

usage: python3 markers_in_gds.py GDS REPORT [DRC...]

Run with a Python that has KLayout's module (klayout.db). GDS is a level's final
GDS, REPORT a marker file of the router (scripts/route_markers.tcl), each DRC the
drc folder of a sign-off run of the same layout (several for draws of other
windows with --seed; their windows are named N:WINDOW, N counting the folders
from 1, and a marker counts as in a checked window where any draw holds it).
For each marker this measures, and does not judge:
- covered: whether the GDS's metal of the marker's layer fills the marker's box
- polygons: the separate polygons of that layer within 30 nm of the box
- gap: where two or more polygons lie within 30 nm of the box, the smallest
  distance in nm between separate polygons of the layer within 40 nm of it
- window: the sign-off DRC windows whose clip holds the marker (each clip's
  extent is the overlap of its layers' extents), and the items that the deck
  reported within 100 nm of it in those windows
It prints the windows' places (each extent's centre on a 10 um grid) counted in
each draw, in all and in any, then one line a marker and counts by kind. Stops on
an unreadable marker.
"""
import collections
import glob
import os
import re
import sys

import klayout.db as db

from route_markers import read as read_report

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}


def read_markers(path):
    """The report's markers, read as route_markers.py reads them."""
    markers = read_report(path)
    for marker in markers:
        if marker[1] not in LAYERS:
            sys.exit(f"{path}: marker on unknown layer {marker[1]}")
    return markers


def windows(folder):
    """Each window's extent and the deck's items in it."""
    result = {}
    paths = glob.glob(os.path.join(folder, "window*.gds"))
    if not paths:
        sys.exit(f"{folder}: no window clips")
    for path in paths:
        number = re.search(r"window(\d+)\.gds$", path)[1]
        report = os.path.join(folder, f"window{number}.lyrdb")
        if not os.path.exists(report):
            sys.exit(f"{report}: missing")
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = None
        for gds_layer in LAYERS.values():
            index = layout.find_layer(gds_layer, 0)
            if index is None:
                continue
            extent = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
            if extent.empty():
                continue
            box = extent if box is None else box & extent
        items = []
        for body in re.findall(r"<item>(.*?)</item>", open(report).read(), re.S):
            category = re.search(r"<category>'?(.*?)'?</category>", body)[1].split(" ")[0]
            values = " ".join(re.findall(r"<value>(.*?)</value>", body))
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", values)]
            items.append((category, list(zip(numbers[0::2], numbers[1::2]))))
        result[number] = (box, items)
    return result


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    markers = read_markers(sys.argv[2])
    checked = {}
    places = []
    for draw, folder in enumerate(sys.argv[3:], 1):
        drawn = windows(folder)
        checked.update({f"{draw}:{number}": window for number, window in drawn.items()})
        places.append({(round(box.center().x / 10), round(box.center().y / 10))
                       for box, _ in drawn.values() if box is not None})
    if places:
        # a window's place: its extent's centre on the 10 um grid of the windows
        print(f"# windows: {', '.join(str(len(draw_places)) for draw_places in places)} places in the draws, "
              f"{len(set.intersection(*places))} in all of them, {len(set.union(*places))} in any")
    counts = collections.Counter()
    for rule, layer, x1, y1, x2, y2, sources in markers:
        index = layout.layer(LAYERS[layer], 0)
        around = db.DBox(x1 - 0.04, y1 - 0.04, x2 + 0.04, y2 + 0.04).to_itype(layout.dbu)
        metal = db.Region(top.begin_shapes_rec_touching(index, around)).merged()
        probe = db.Region(db.DBox(x1, y1, max(x2, x1 + 0.001), max(y2, y1 + 0.001)).to_itype(layout.dbu))
        covered = (probe - metal).is_empty()
        near = db.Region(db.DBox(x1 - 0.03, y1 - 0.03, x2 + 0.03, y2 + 0.03).to_itype(layout.dbu))
        polygons = metal.interacting(near).count()
        gap = "-"
        if polygons > 1:
            parts = list(metal.each())
            best = None
            for first in range(len(parts)):
                for second in range(first + 1, len(parts)):
                    pairs = db.Region(parts[first]).separation_check(
                        db.Region(parts[second]), 100, False, db.Metrics.Euclidian)
                    for pair in pairs.each():
                        distance = pair.distance() * layout.dbu * 1000
                        best = distance if best is None else min(best, distance)
            gap = "none" if best is None else f"{best:.1f}"
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        inside = sorted(number for number, (box, _) in checked.items()
                        if box is not None and box.left <= x <= box.right and box.bottom <= y <= box.top)
        found = sorted({category for number in inside for category, points in checked[number][1]
                        if any(abs(px - x) < 0.1 and abs(py - y) < 0.1 for px, py in points)})
        nets = "one net" if len(sources) == 1 else "two nets"
        print(f"{rule}\t{layer}\t{x1:.4f}\t{y1:.4f}\t{nets}\tcovered={covered}\tpolygons={polygons}\t"
              f"gap={gap}\twindows={','.join(inside) or '-'}\tdeck={','.join(found) or '-'}")
        counts[(nets, "covered" if covered else "not covered")] += 1
        if checked:
            counts[(nets, "in a checked window" if inside else "in no checked window",
                    "deck items near" if found else "no deck item near")] += 1
        if gap != "-":
            counts[(nets, f"gap {gap} nm on {layer}")] += 1
    for key, count in sorted(counts.items(), key=lambda item: (item[0][0], -item[1])):
        print(f"# {count:5d}  {', '.join(key)}")


if __name__ == "__main__":
    main()
