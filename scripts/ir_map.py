#!/usr/bin/env python3
"""Static IR-drop map of one supply net from the sign-off command's voltage file.

usage: ir_map.py VOLTAGE_CSV NET OUT_PNG [WIDTH_PIXELS]
"""
import csv
import struct
import sys
import zlib


def colour(fraction):
    # blue through green and yellow to red
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    path, net, out = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 240
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (KeyError, ValueError):
                sys.exit(f"{path}: line does not parse: {row}")
    if not points:
        sys.exit(f"{path}: no points")

    # drop from the best point of the net: below it for a supply, above it for a ground
    volts = [v for _, _, v in points]
    if net.upper().startswith("VSS"):
        reference = min(volts)
        drops = [(x, y, v - reference) for x, y, v in points]
    else:
        reference = max(volts)
        drops = [(x, y, reference - v) for x, y, v in points]
    worst = max(d for _, _, d in drops) or 1e-9

    x_max = max(x for x, _, _ in drops)
    y_max = max(y for _, y, _ in drops)
    scale = width / x_max
    height = max(1, round(y_max * scale))
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in drops:
        column = min(width - 1, int(x * scale))
        row = min(height - 1, int((y_max - y) * scale))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    rows = []
    for line in grid:
        row = []
        for drop in line:
            row.extend((20, 20, 20) if drop is None else colour(drop / worst))
        rows.append(row)
    write_png(out, width, height, rows)
    print(f"{net}: worst drop {worst * 1000:.2f} mV from {reference:.4f} V over {len(points)} points, {out}")


if __name__ == "__main__":
    main()
