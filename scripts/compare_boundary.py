#!/usr/bin/env python3
"""Compare the boundary slack of the tiles timed flat and as views."""
import argparse
import sys


def read_rows(path):
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("boundary slack, corner "):
        sys.exit(f"{path}: not a boundary slack report")
    corner = lines[0].split()[3].rstrip(",")
    for line in lines[3:]:
        fields = line.split()
        if fields and fields[0] in ("PASS", "FAIL"):
            if fields[0] == "FAIL":
                sys.exit(f"{path}: {line}")
            continue
        if len(fields) != 4:
            sys.exit(f"{path}: line not read: {line}")
        tile, check, direction, slack = fields
        rows[(tile, check, direction)] = float(slack)
    if not rows:
        sys.exit(f"{path}: no boundary rows")
    return corner, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flat")
    parser.add_argument("views")
    args = parser.parse_args()
    flat_corner, flat = read_rows(args.flat)
    view_corner, views = read_rows(args.views)
    if flat_corner != view_corner or set(flat) != set(views):
        sys.exit("the two reports differ in corner or rows")
    print(f"corner {flat_corner}")
    print(f"{'check':6} {'pins':4} {'views':>8} {'flat':>8} {'flat - views':>22}")
    for check in ("setup", "hold"):
        for direction in ("in", "out"):
            keys = [key for key in flat if key[1] == check and key[2] == direction]
            gaps = [flat[key] - views[key] for key in keys]
            print(f"{check:6} {direction:4} {min(views[key] for key in keys):8.1f} "
                  f"{min(flat[key] for key in keys):8.1f} {min(gaps):10.1f} to {max(gaps):7.1f}")


if __name__ == "__main__":
    main()
