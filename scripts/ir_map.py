#!/usr/bin/env python3
"""Static IR-drop map of one supply net from the sign-off command's voltage file.

usage: ir_map.py VOLTAGE_CSV NET OUT_PNG [WIDTH] [--supply VOLTS] [--title RUN] [--level NAME]
"""
import argparse
import csv
import math
import struct
import sys
import zlib
from array import array
from pathlib import Path

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# The sign-off command runs power and IR at the kit's typical corner, whose supply is
# 0.70 V on ASAP7 (the "Supply voltage" line of its ir/NET.log).
TYPICAL_SUPPLY = 0.70

# the voltage file has six decimals, so a node at its source can read a hair past nominal
ROUNDING = 1e-6

GROUND_PREFIXES = ("VSS", "GND")

# a space at which a caption is not wrapped
KEEP = "\u00a0"

FONT_SHEET = r"""
0     1     2     3     4     5     6     7     8     9
.###. ..#.. .###. ##### ...#. ##### ..##. ##### .###. .###.
#...# .##.. #...# ...#. ..##. #.... .#... ....# #...# #...#
#..## ..#.. ....# ..#.. .#.#. ####. #.... ...#. #...# #...#
#.#.# ..#.. ...#. ...#. #..#. ....# ####. ..#.. .###. .####
##..# ..#.. ..#.. ....# ##### ....# #...# .#... #...# ....#
#...# ..#.. .#... #...# ...#. #...# #...# .#... #...# ...#.
.###. .###. ##### .###. ...#. .###. .###. .#... .###. .##..
..... ..... ..... ..... ..... ..... ..... ..... ..... .....
..... ..... ..... ..... ..... ..... ..... ..... ..... .....

A     B     C     D     E     F     G     H     I     J     K     L     M
.###. ####. .###. ###.. ##### ##### .###. #...# .###. ..### #...# #.... #...#
#...# #...# #...# #..#. #.... #.... #...# #...# ..#.. ...#. #..#. #.... ##.##
#...# #...# #.... #...# #.... #.... #.... #...# ..#.. ...#. #.#.. #.... #.#.#
##### ####. #.... #...# ####. ####. #.### ##### ..#.. ...#. ##... #.... #.#.#
#...# #...# #.... #...# #.... #.... #...# #...# ..#.. ...#. #.#.. #.... #...#
#...# #...# #...# #..#. #.... #.... #...# #...# ..#.. #..#. #..#. #.... #...#
#...# ####. .###. ###.. ##### #.... .#### #...# .###. .##.. #...# ##### #...#
..... ..... ..... ..... ..... ..... ..... ..... ..... ..... ..... ..... .....
..... ..... ..... ..... ..... ..... ..... ..... ..... ..... ..... ..... .....

N     O     P     Q     R     S     T     U     V     W     X     Y     Z
#...# .###. ####. .###. ####. .#### ##### #...# #...# #...# #...# #...# #####
#...# #...# #...# #...# #...# #.... ..#.. #...# #...# #...# #...# #...# ....#
##..# #...# #...# #...# #...# #.... ..#.. #...# #...# #...# .#.#. .#.#. ...#.
#.#.# #...# ####. #...# ####. .###. ..#.. #...# .#.#. #.#.# ..#.. ..#.. ..#..
#..## #...# #.... #.#.# #.#.. ....# ..#.. #...# .#.#. #.#.# .#.#. ..#.. .#...
#...# #...# #.... #..#. #..#. ....# ..#.. #...# ..#.. #.#.# #...# ..#.. #....
#...# .###. #.... .##.# #...# ####. ..#.. .###. ..#.. .#.#. #...# ..#.. #####
..... ..... ..... ..... ..... ..... ..... ..... ..... ..... ..... ..... .....
..... ..... ..... ..... ..... ..... ..... ..... ..... ..... ..... ..... .....

a     b     c     d     e     f     g     h     i     j     k     l     m
..... #.... ..... ....# ..... ..##. ..... #.... ..#.. ...#. #.... .##.. .....
..... #.... ..... ....# ..... .#..# ..... #.... ..... ..... #.... ..#.. .....
.###. #.##. .###. .##.# .###. .#... .#### #.##. .##.. ..##. #..#. ..#.. ##.#.
....# ##..# #.... #..## #...# ###.. #...# ##..# ..#.. ...#. #.#.. ..#.. #.#.#
.#### #...# #.... #...# ##### .#... #...# #...# ..#.. ...#. ##... ..#.. #.#.#
#...# #...# #...# #...# #.... .#... .#### #...# ..#.. ...#. #.#.. ..#.. #.#.#
.#### ####. .###. .#### .###. .#... ....# #...# .###. ...#. #..#. .###. #.#.#
..... ..... ..... ..... ..... ..... #...# ..... ..... #..#. ..... ..... .....
..... ..... ..... ..... ..... ..... .###. ..... ..... .##.. ..... ..... .....

n     o     p     q     r     s     t     u     v     w     x     y     z
..... ..... ..... ..... ..... ..... .#... ..... ..... ..... ..... ..... .....
..... ..... ..... ..... ..... ..... .#... ..... ..... ..... ..... ..... .....
#.##. .###. ####. .#### #.##. .#### ###.. #...# #...# #...# #...# #...# #####
##..# #...# #...# #...# ##..# #.... .#... #...# #...# #...# .#.#. #...# ...#.
#...# #...# #...# #...# #.... .###. .#... #...# .#.#. #.#.# ..#.. #...# ..#..
#...# #...# #...# #...# #.... ....# .#..# #..## .#.#. #.#.# .#.#. #...# .#...
#...# .###. ####. .#### #.... ####. ..##. .##.# ..#.. .#.#. #...# .#### #####
..... ..... #.... ....# ..... ..... ..... ..... ..... ..... ..... ....# .....
..... ..... #.... ....# ..... ..... ..... ..... ..... ..... ..... .###. .....

.     ,     :     -     _     /     \     (     )     [     ]     %     =
..... ..... ..... ..... ..... ....# #.... ...#. .#... .###. .###. ##... .....
..... ..... .##.. ..... ..... ....# #.... ..#.. ..#.. .#... ...#. ##..# .....
..... ..... .##.. ..... ..... ...#. .#... .#... ...#. .#... ...#. ...#. #####
..... ..... ..... .###. ..... ..#.. ..#.. .#... ...#. .#... ...#. ..#.. .....
..... ..... .##.. ..... ..... .#... ...#. .#... ...#. .#... ...#. .#... #####
.##.. .##.. .##.. ..... ..... #.... ....# ..#.. ..#.. .#... ...#. #..## .....
.##.. .##.. ..... ..... ..... #.... ....# ...#. .#... .###. .###. ...## .....
..... ..#.. ..... ..... ##### ..... ..... ..... ..... ..... ..... ..... .....
..... .#... ..... ..... ..... ..... ..... ..... ..... ..... ..... ..... .....

+     '     #     <     >     *     !     ?     $
..... ..#.. .#.#. ...#. .#... ..... ..#.. .###. ..#..
..#.. ..#.. .#.#. ..#.. ..#.. ..#.. ..#.. #...# .####
..#.. .#... ##### .#... ...#. #.#.# ..#.. ....# #.#..
##### ..... .#.#. #.... ....# .###. ..#.. ...#. .###.
..#.. ..... ##### .#... ...#. #.#.# ..#.. ..#.. ..#.#
..#.. ..... .#.#. ..#.. ..#.. ..#.. ..... ..... ####.
..... ..... .#.#. ...#. .#... ..... ..#.. ..#.. ..#..
..... ..... ..... ..... ..... ..... ..... ..... .....
..... ..... ..... ..... ..... ..... ..... ..... .....
"""

GLYPH_WIDTH = 5
GLYPH_HEIGHT = 9
ADVANCE = 6
LINE_HEIGHT = 12
MARGIN = 8
MIN_WIDTH = 200

RAMP = 64
PAPER = RAMP
INK = RAMP + 1
EMPTY = RAMP + 2
HALO = RAMP + 3


class Unreadable(Exception):
    pass


def load_font():
    font = {" ": []}
    for block in FONT_SHEET.strip("\n").split("\n\n"):
        header, *rows = block.split("\n")
        assert len(rows) == GLYPH_HEIGHT, header
        for start in range(0, len(header), ADVANCE):
            pixels = []
            for dy, row in enumerate(rows):
                cells = row[start:start + GLYPH_WIDTH]
                assert len(cells) == GLYPH_WIDTH, (header[start], dy)
                pixels.extend((dx, dy) for dx, cell in enumerate(cells) if cell == "#")
            font[header[start]] = pixels
    return font


FONT = load_font()


def colour(fraction):
    # blue through green and yellow to red
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def palette():
    entries = [colour(step / (RAMP - 1)) for step in range(RAMP)]
    entries += [(255, 255, 255), (0, 0, 0), (200, 200, 200), (255, 255, 255)]
    return b"".join(bytes(entry) for entry in entries)


def write_png(path, width, canvas):
    raw = b"".join(b"\x00" + bytes(row) for row in canvas)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, len(canvas), 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", palette()))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_text(canvas, x, y, text):
    for position, character in enumerate(text):
        for dx, dy in FONT.get(character, FONT["?"]):
            column = x + position * ADVANCE + dx
            row = y + dy
            if 0 <= row < len(canvas) and 0 <= column < len(canvas[row]):
                canvas[row][column] = INK


def together(text):
    return text.replace(" ", KEEP)


def wrap(text, columns):
    lines = [""]
    for word in text.split(" "):
        while len(word) > columns:
            if lines[-1]:
                lines.append("")
            lines[-1] = word[:columns]
            lines.append("")
            word = word[columns:]
        if not lines[-1]:
            lines[-1] = word
        elif len(lines[-1]) + 1 + len(word) <= columns:
            lines[-1] += " " + word
        else:
            lines.append(word)
    return [line.replace(KEEP, " ") for line in lines if line]


def read_voltages(path, ground, supply):
    xs, ys, drops = array("d"), array("d"), array("d")
    worst = None
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror.lower()}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise Unreadable(f"{path}: empty file, no header")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise Unreadable(f"{path}: no column {', '.join(missing)} in the header")
        instance_at, x_at, y_at, volts_at = (header.index(name) for name in
                                             ("Instance", "X location", "Y location", "Voltage"))
        for row in reader:
            line = reader.line_num
            if len(row) != len(header):
                raise Unreadable(f"{path} line {line}: does not parse, "
                                 f"{len(row)} fields against {len(header)} in the header")
            try:
                x, y, volts = float(row[x_at]), float(row[y_at]), float(row[volts_at])
            except ValueError:
                raise Unreadable(f"{path} line {line}: does not parse: {','.join(row)}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise Unreadable(f"{path} line {line}: not a finite number: {','.join(row)}")
            drop = volts if ground else supply - volts
            if drop < -ROUNDING:
                side = "below 0 V" if ground else f"above the {supply:g} V supply"
                raise Unreadable(f"{path} line {line}: {volts:g} V lies {side}")
            drop = max(drop, 0.0)
            xs.append(x)
            ys.append(y)
            drops.append(drop)
            if worst is None or drop > worst[0]:
                worst = (drop, row[instance_at], x, y)
    if worst is None:
        raise Unreadable(f"{path}: no points")
    return xs, ys, drops, worst


def label(millivolts, worst_mv):
    if worst_mv >= 10:
        return f"{millivolts:.1f}"
    if worst_mv >= 1:
        return f"{millivolts:.2f}"
    return f"{millivolts:.3f}"


def draw_map(xs, ys, drops, worst, width, title, captions, full_scale):
    worst_drop, _, worst_x, worst_y = worst
    map_width = width - 2 * MARGIN
    x_low, x_high = min(xs), max(xs)
    y_low, y_high = min(ys), max(ys)
    scale = (map_width - 1) / max(x_high - x_low, 1e-3)
    map_height = 1 + round((y_high - y_low) * scale)

    grid = [[-1.0] * map_width for _ in range(map_height)]
    for x, y, drop in zip(xs, ys, drops):
        row = grid[round((y_high - y) * scale)]
        column = round((x - x_low) * scale)
        if drop > row[column]:
            row[column] = drop

    # A pixel with no node takes the worst within reach, because rails of one net are
    # 0.54 um apart on ASAP7 and leave empty rows between them at fine scales.
    reach = max(1, math.ceil(0.3 * scale))
    across = [[max(line[max(0, column - reach):column + reach + 1]) for column in range(map_width)]
              for line in grid]
    for row, line in enumerate(grid):
        nearby = across[max(0, row - reach):row + reach + 1]
        for column, drop in enumerate(line):
            if drop < 0:
                line[column] = max(near[column] for near in nearby)

    columns = map_width // ADVANCE
    title_lines = wrap(title, columns)
    caption_lines = [line for caption in captions for line in wrap(caption, columns)]
    map_top = MARGIN + LINE_HEIGHT * len(title_lines) + 4
    bar_top = map_top + map_height + 8
    bar_height = 10
    labels_top = bar_top + bar_height + 5
    captions_top = labels_top + LINE_HEIGHT + 6
    height = captions_top + LINE_HEIGHT * len(caption_lines) + MARGIN - 3
    canvas = [bytearray([PAPER]) * width for _ in range(height)]

    # title
    for number, line in enumerate(title_lines):
        draw_text(canvas, MARGIN, MARGIN + number * LINE_HEIGHT, line)

    # map
    for number, line in enumerate(grid):
        target = canvas[map_top + number]
        for column, drop in enumerate(line):
            target[MARGIN + column] = EMPTY if drop < 0 else round(drop / full_scale * (RAMP - 1))

    # worst node
    centre_x = MARGIN + round((worst_x - x_low) * scale)
    centre_y = map_top + round((y_high - worst_y) * scale)
    for dy in range(-9, 10):
        for dx in range(-9, 10):
            radius = math.hypot(dx, dy)
            row, column = centre_y + dy, centre_x + dx
            inside = map_top <= row < map_top + map_height and MARGIN <= column < MARGIN + map_width
            if inside and 5.5 <= radius <= 8.5:
                canvas[row][column] = HALO if 6.5 <= radius <= 7.5 else INK

    # colour bar
    for column in range(map_width):
        step = round(column / (map_width - 1) * (RAMP - 1))
        for row in range(bar_top, bar_top + bar_height):
            canvas[row][MARGIN + column] = step
    worst_mv = full_scale * 1e3
    marks = [(0.0, "0"), (0.25, ""), (0.5, label(worst_mv / 2, worst_mv)), (0.75, ""),
             (1.0, label(worst_mv, worst_mv) + " mV")]
    for fraction, text in marks:
        tick = MARGIN + round(fraction * (map_width - 1))
        for row in range(bar_top + bar_height, bar_top + bar_height + 3):
            canvas[row][tick] = INK
        text_width = len(text) * ADVANCE - 1
        start = min(max(tick - text_width // 2, MARGIN), MARGIN + map_width - text_width)
        draw_text(canvas, start, labels_top, text)

    # captions
    for number, line in enumerate(caption_lines):
        draw_text(canvas, MARGIN, captions_top + number * LINE_HEIGHT, line)
    return canvas


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("usage: ")[1].strip())
    parser.error = lambda message: sys.exit(f"ir_map.py: {message}")
    parser.add_argument("voltages", metavar="VOLTAGE_CSV")
    parser.add_argument("net", metavar="NET")
    parser.add_argument("out", metavar="OUT_PNG")
    parser.add_argument("width", metavar="WIDTH", nargs="?", type=int, default=400)
    parser.add_argument("--supply", type=float, metavar="VOLTS",
                        help=f"nominal voltage of a supply net (default {TYPICAL_SUPPLY:.2f} V, the typical "
                             "corner's supply at which the sign-off command analyses IR drop); "
                             "a ground net is taken at 0 V")
    parser.add_argument("--scale", type=float, metavar="MV",
                        help="top of the colour scale in mV (default: the worst drop), so that maps "
                             "before and after a change share one scale")
    parser.add_argument("--title", default="", metavar="RUN", help="run name for the title line")
    parser.add_argument("--level", metavar="NAME",
                        help="level for the title line (default: the folder that holds ir/)")
    args = parser.parse_args()

    path = Path(args.voltages)
    net = args.net
    ground = net.upper().startswith(GROUND_PREFIXES)
    if ground and args.supply is not None:
        sys.exit(f"ir_map.py: {net} is a ground net, taken at 0 V, so --supply does not apply")
    if args.width < MIN_WIDTH:
        sys.exit(f"ir_map.py: width {args.width} is below {MIN_WIDTH} pixels, too narrow for the captions")
    level = args.level
    if level is None:
        if path.parent.name != "ir" or not path.parent.parent.name:
            sys.exit(f"ir_map.py: {path} does not lie in a level's ir/ folder, so give --level")
        level = path.parent.parent.name
    if ground:
        nominal, origin = 0.0, "ground"
    elif args.supply is None:
        nominal, origin = TYPICAL_SUPPLY, "default, the typical corner's supply at which sign-off analyses IR"
    else:
        nominal, origin = args.supply, "--supply"

    try:
        xs, ys, drops, worst = read_voltages(path, ground, nominal)
    except Unreadable as error:
        sys.exit(f"ir_map.py: {error}")
    worst_drop, instance, worst_x, worst_y = worst
    worst_mv = worst_drop * 1e3

    title = f"{level} {net} static IR drop" + (f", {args.title}" if args.title else "")
    reference = "rise above 0 V" if ground else f"drop below {nominal:.3f} V"
    nodes = f"{len(drops):,} node" + ("s" if len(drops) > 1 else "")
    extent = (together(f"x {min(xs):.1f} to {max(xs):.1f} um,") + " "
              + together(f"y {min(ys):.1f} to {max(ys):.1f} um"))
    captions = [
        f"worst {worst_mv:.2f} mV at {instance} " + together(f"(x {worst_x:.2f}, y {worst_y:.2f} um)"),
        f"{reference}, {nodes}, {extent}",
    ]
    full_scale = worst_drop or 1.0
    if args.scale is not None:
        if args.scale * 1e-3 < worst_drop:
            sys.exit(f"ir_map.py: --scale {args.scale} mV is below the worst drop, {worst_mv:.2f} mV")
        full_scale = args.scale * 1e-3
    canvas = draw_map(xs, ys, drops, worst, args.width, title, captions, full_scale)
    try:
        write_png(args.out, args.width, canvas)
    except OSError as error:
        sys.exit(f"ir_map.py: {args.out}: {error.strerror.lower()}")
    print(f"{level} {net}: nominal {nominal:.3f} V ({origin}), worst {worst_mv:.2f} mV at {instance} "
          f"({worst_x:.2f}, {worst_y:.2f} um) over {nodes}, {args.out}")


if __name__ == "__main__":
    main()
