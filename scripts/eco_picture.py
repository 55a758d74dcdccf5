#!/usr/bin/env python3
"""Draws the boxes that scripts/eco_picture.tcl writes as a PNG: the base's cells
grey, its macros dark, the patch's cells orange and its flops red."""
import struct
import sys
import zlib

COLOURS = {"cell": (200, 200, 200), "macro": (90, 90, 110), "new_cell": (245, 150, 20), "new_flop": (210, 20, 30)}
ORDER = ["macro", "cell", "new_cell", "new_flop"]


def main():
    boxes_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    boxes = {kind: [] for kind in ORDER}
    for line in open(boxes_file):
        words = line.split()
        if words[0] == "area":
            x0, y0, x1, y1 = map(float, words[1:])
        else:
            boxes[words[0]].append(tuple(map(float, words[1:])))
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = [[(255, 255, 255)] * width for _ in range(height)]
    for kind in ORDER:
        for bx0, by0, bx1, by1 in boxes[kind]:
            left = max(0, int((bx0 - x0) * scale))
            right = min(width - 1, max(left, int((bx1 - x0) * scale) - 1))
            top = max(0, int((y1 - by1) * scale))
            bottom = min(height - 1, max(top, int((y1 - by0) * scale) - 1))
            for row in range(top, bottom + 1):
                image[row][left:right + 1] = [COLOURS[kind]] * (right - left + 1)
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(png_file, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
    print("picture: %s, %d x %d pixels, %d new cells and %d new flops" % (
        png_file, width, height, len(boxes["new_cell"]), len(boxes["new_flop"])))


if __name__ == "__main__":
    main()
