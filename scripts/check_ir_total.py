#!/usr/bin/env python3
import argparse
import csv
import itertools
import json
import re
import sys
import tomllib
from pathlib import Path

SUPPLY_V = 0.70
LIMIT_MV = 21.0
FACTOR = 1.25
TILE_COUNT = 8
TILE_MASTER = "chest_tile"
PIN_LAYER = "M6"
STRAP_LAYER = "M7"
RAILS = ["VDD", "VSS"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# the solver prints currents to four digits
KCL_RELATIVE = 2e-3
KCL_ABSOLUTE = 1e-12
TILE_CURRENT_RELATIVE = 5e-3
POINT_TOLERANCE_NM = 5


class Unreadable(Exception):
    pass


def nanometres(text):
    return round(float(text) * 1000)


def microns(value):
    return value / 1000


def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
        power = report["checks"]["power"]
        ir = report["checks"]["ir"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: no power and ir checks ({error})")
    if power["status"] != "pass" or not isinstance(report["figures"].get("power_mw"), (int, float)):
        raise Unreadable(f"{path}: the power check did not pass ({power['status']}), so the power is not known")
    if ir["status"] not in ("pass", "fail", "open"):
        raise Unreadable(f"{path}: the ir check did not run ({ir['status']})")
    total = next((item["text"] for item in power["items"] if item["name"] == "total"), "")
    run = re.search(r" on the run (\S+), ", total)
    if not run:
        raise Unreadable(f"{path}: the power check names no workload run: '{total}'")
    if not re.search(r"(^|[ ,+])test=virus\b", run[1]):
        raise Unreadable(f"{path}: the power is that of the run {run[1]}, not of the virus")
    return report, total


def read_pins(folder, net):
    # drop in mV at every pin that the solver reports
    path = folder / "ir" / f"{net}.voltage.csv"
    pins = []
    try:
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if header != VOLTAGE_COLUMNS:
                raise Unreadable(f"{path}: header {header}, expected {VOLTAGE_COLUMNS}")
            for number, row in enumerate(rows, 2):
                try:
                    if len(row) != len(VOLTAGE_COLUMNS):
                        raise ValueError(f"{len(row)} fields")
                    x = nanometres(row[3])
                    y = nanometres(row[4])
                    volts = float(row[5])
                except ValueError as error:
                    raise Unreadable(f"{path} line {number} does not parse ({error}): {','.join(row)}")
                if not 0.0 <= volts <= SUPPLY_V:
                    raise Unreadable(f"{path} line {number}: {volts} V lies outside 0 to {SUPPLY_V} V")
                drop = 1e3 * (SUPPLY_V - volts if net == "VDD" else volts)
                pins.append((drop, row[0].replace("\\", ""), x, y))
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not pins:
        raise Unreadable(f"{path}: no pin rows")
    return path, pins


def def_units(path, lines):
    for line in lines:
        units = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
        if units:
            if units[1] != "1000":
                raise Unreadable(f"{path}: {units[1]} database units a micron, expected 1000")
            return
    raise Unreadable(f"{path}: no UNITS line")


def read_placements(folder):
    path = folder / "layout" / "final.def"
    placements = {}
    try:
        with open(path) as stream:
            def_units(path, stream)
            for line in stream:
                if line.startswith("COMPONENTS"):
                    break
            for line in stream:
                if line.startswith("END COMPONENTS"):
                    break
                placed = re.match(rf"\s*- (\S+) {TILE_MASTER} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
                if placed:
                    placements[placed[1]] = (int(placed[2]), int(placed[3]), placed[4])
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if len(placements) != TILE_COUNT:
        raise Unreadable(f"{path}: {len(placements)} instances of {TILE_MASTER}, expected {TILE_COUNT}")
    for name, (_, _, orientation) in placements.items():
        if orientation not in ("N", "FS"):
            raise Unreadable(f"{path}: {name} is placed {orientation}, and only N and FS are read")
    return path, placements


def read_tile_pins(folder):
    # the tile's M6 supply straps, which are its pins at the top
    path = folder / "layout" / "final.def"
    size = None
    stripes = {net: {} for net in RAILS}
    net = None
    try:
        with open(path) as stream:
            def_units(path, stream)
            for line in stream:
                die = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", line)
                if die:
                    size = (int(die[1]), int(die[2]))
                if line.startswith("SPECIALNETS"):
                    break
            for line in stream:
                if line.startswith("END SPECIALNETS"):
                    break
                named = re.match(r"\s*- (\S+)", line)
                if named:
                    net = named[1]
                stripe = re.search(rf"(?:ROUTED|NEW) {PIN_LAYER} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+|\*) \)", line)
                if stripe and net in stripes and stripe[5] in ("*", stripe[3]):
                    width, x_low, y, x_high = (int(stripe[index]) for index in (1, 2, 3, 4))
                    stripes[net][y] = (x_low, x_high, width)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if size is None:
        raise Unreadable(f"{path}: no DIEAREA from the origin")
    for net in RAILS:
        if not stripes[net]:
            raise Unreadable(f"{path}: no horizontal {PIN_LAYER} stripe of {net}")
    return path, size, stripes


def read_sheet_resistance(folder, net):
    # the layer resistances that the top's solver was given
    path = folder / "ir" / f"{net}.tcl"
    try:
        text = path.read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    listed = re.search(r"set ::so::ohms \[list ([^\]]*)\]", text)
    if not listed:
        raise Unreadable(f"{path}: no layer resistances")
    values = re.findall(r'"([^"]*)"', listed[1])
    ohms = dict(zip(values[0::2], values[1::2]))
    try:
        return float(ohms[PIN_LAYER])
    except (KeyError, ValueError):
        raise Unreadable(f"{path}: no resistance of {PIN_LAYER}")


def read_tile_sources(path):
    try:
        sources = tomllib.loads(path.read_text())["power"]["sources"]
        return {net: sorted(((nanometres(x), nanometres(y)) for layer, x, y in sources[net] if layer == PIN_LAYER),
                            key=lambda point: point[::-1])
                for net in RAILS}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: no {PIN_LAYER} feed points of {' and '.join(RAILS)} ({error})")


def pin_rows(placements, size, stripes):
    # each tile pin in die coordinates: x extent and the pin's y in the tile
    rows = {}
    height = size[1]
    for name, (origin_x, origin_y, orientation) in placements.items():
        for y, (x_low, x_high, _) in stripes.items():
            die_y = origin_y + (y if orientation == "N" else height - y)
            rows.setdefault(die_y, []).append((name, origin_x + x_low, origin_x + x_high, y))
    return rows


def read_pin_currents(folder, net, rows):
    # segments of the top's solution that touch a tile pin
    path = folder / "ir" / f"{net}.current.csv"
    touching = {}
    count = 0
    try:
        with open(path, newline="") as stream:
            lines = csv.reader(stream)
            header = next(lines, None)
            if header != CURRENT_COLUMNS:
                raise Unreadable(f"{path}: header {header}, expected {CURRENT_COLUMNS}")
            for number, row in enumerate(lines, 2):
                try:
                    if len(row) != len(CURRENT_COLUMNS):
                        raise ValueError(f"{len(row)} fields")
                    ends = ((row[0], nanometres(row[1]), nanometres(row[2])),
                            (row[3], nanometres(row[4]), nanometres(row[5])))
                    current = float(row[6])
                except ValueError as error:
                    raise Unreadable(f"{path} line {number} does not parse ({error}): {','.join(row)}")
                if current < 0:
                    raise Unreadable(f"{path} line {number}: negative current {current}")
                count += 1
                for node, other in (ends, ends[::-1]):
                    if node[0] != PIN_LAYER or node[2] not in rows:
                        continue
                    for name, x_low, x_high, tile_y in rows[node[2]]:
                        if x_low - POINT_TOLERANCE_NM <= node[1] <= x_high + POINT_TOLERANCE_NM:
                            touching.setdefault((name, tile_y), {}).setdefault(node[1], []).append((other, current))
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if count == 0:
        raise Unreadable(f"{path}: no segment rows")
    return path, count, touching


def walk_pin(path, name, die_y, nodes, centre, resistance_per_nm):
    # The current's direction on each segment follows from Kirchhoff's law at
    # the nodes, walking out from the pin node. Only the segments whose current
    # runs outwards add drop, so only they lean on the pin's resistance.
    xs = sorted(nodes)
    links = {}
    landings = []
    for x in xs:
        vias = []
        for other, current in nodes[x]:
            if other[0] == PIN_LAYER and other[2] == die_y and other[1] in nodes:
                links.setdefault(frozenset((x, other[1])), current)
            elif other[0] == STRAP_LAYER:
                vias.append(current)
            else:
                raise Unreadable(f"{path}: {name}'s {PIN_LAYER} pin at y {microns(die_y):.3f} meets {other[0]} "
                                 f"at ({microns(other[1]):.3f}, {microns(other[2]):.3f})")
        if len(vias) > 1:
            raise Unreadable(f"{path}: {len(vias)} vias at one node of {name}'s pin, ({microns(x):.3f}, {microns(die_y):.3f})")
        nodes[x] = vias[0] if vias else 0.0
        if vias:
            landings.append(x)
    for pair in links:
        low, high = sorted(pair) if len(pair) == 2 else (None, None)
        if low is None or xs.index(high) != xs.index(low) + 1:
            raise Unreadable(f"{path}: a segment of {name}'s pin at y {microns(die_y):.3f} skips a node")

    hub = min(xs, key=lambda x: abs(x - centre))
    inflow = nodes[hub] + sum(links.get(frozenset((hub, x)), 0.0) for x in xs)
    worst_rise = 0.0
    worst_at = hub
    for side in (-1, 1):
        path_nodes = [x for x in xs if (x - hub) * side > 0]
        path_nodes.sort(key=lambda x: abs(x - hub))
        inner = hub
        inward = True
        rise = 0.0
        for index, x in enumerate(path_nodes):
            inner_current = links.get(frozenset((inner, x)))
            if inner_current is None:
                raise Unreadable(f"{path}: {name}'s pin at y {microns(die_y):.3f} is broken at x {microns(x):.3f}")
            outer = path_nodes[index + 1] if index + 1 < len(path_nodes) else None
            outer_current = links.get(frozenset((x, outer)), 0.0) if outer is not None else 0.0
            via_current = nodes[x]
            known = -inner_current if inward else inner_current
            tolerance = KCL_RELATIVE * max(inner_current, outer_current, via_current) + KCL_ABSOLUTE
            fits = [(outer_sign, via_sign) for outer_sign, via_sign in itertools.product((1, -1), repeat=2)
                    if abs(known + outer_sign * outer_current + via_sign * via_current) <= tolerance]
            if not fits:
                raise Unreadable(f"{path}: the currents at ({microns(x):.3f}, {microns(die_y):.3f}) on {name}'s pin "
                                 f"do not add up ({inner_current:.4g}, {outer_current:.4g}, via {via_current:.4g} A)")
            if outer is None:
                break
            outward = any(outer_sign == -1 for outer_sign, _ in fits) and outer_current > tolerance
            if outward:
                rise += outer_current * resistance_per_nm * abs(outer - x)
            if rise > worst_rise:
                worst_rise = rise
                worst_at = outer
            inner = x
            inward = not outward
    return landings, inflow, 1e3 * worst_rise, worst_at


def feed_bounds(path, net, touching, placements, size, stripes, resistance_per_nm, tile_current):
    feeds = {}
    for name in sorted(placements):
        origin_x, origin_y, orientation = placements[name]
        inflow = 0.0
        rise = 0.0
        rise_at = None
        landings = []
        for tile_y, (x_low, x_high, width) in sorted(stripes.items()):
            nodes = touching.get((name, tile_y))
            if not nodes:
                raise Unreadable(f"{path}: no segment on {name}'s {net} pin at y {microns(tile_y):.3f}")
            die_y = origin_y + (tile_y if orientation == "N" else size[1] - tile_y)
            row_landings, row_inflow, row_rise, row_at = walk_pin(
                path, name, die_y, nodes, origin_x + (x_low + x_high) // 2, resistance_per_nm / width)
            inflow += row_inflow
            landings += [(x - origin_x, tile_y) for x in row_landings]
            if rise_at is None or row_rise > rise:
                rise = row_rise
                rise_at = (row_at, die_y)
        if abs(inflow - tile_current) > TILE_CURRENT_RELATIVE * tile_current:
            raise Unreadable(f"{path}: {name}'s pins carry {1e3 * inflow:.3f} mA into the tile, "
                             f"not the {1e3 * tile_current:.3f} mA that the tile draws")
        feeds[name] = (sorted(landings, key=lambda point: point[::-1]), inflow, rise, rise_at)
    return feeds


def spans(points, stripes):
    # per pin: landings, the longest pin end beyond the outermost landing, the
    # longest span between two landings
    counts = []
    ends = []
    gaps = []
    for y, (x_low, x_high, _) in sorted(stripes.items()):
        xs = sorted(x for x, point_y in points if point_y == y)
        counts.append(len(xs))
        if xs:
            ends += [xs[0] - x_low, x_high - xs[-1]]
            gaps += [right - left for left, right in zip(xs, xs[1:])]
    return counts, max(ends, default=float("inf")), max(gaps, default=float("inf"))


def compare_feeding(landings, sources, stripes):
    fed_counts, fed_end, fed_gap = spans(sources, stripes)
    landed_counts, landed_end, landed_gap = spans(landings, stripes)
    same = len(landings) == len(sources) and all(
        abs(x - source_x) <= POINT_TOLERANCE_NM and y == source_y
        for (x, y), (source_x, source_y) in zip(landings, sources))
    if same:
        return True, "where the tile's analysis is fed"
    text = (f"{'/'.join(str(count) for count in sorted(set(landed_counts)))} a pin, pin ends up to "
            f"{microns(landed_end):.3f} um beyond the outermost landing, spans up to {microns(landed_gap):.3f} um; "
            f"the tile's analysis has {'/'.join(str(count) for count in sorted(set(fed_counts)))}, "
            f"{microns(fed_end):.3f} and {microns(fed_gap):.3f} um")
    covered = (landed_counts == fed_counts
               and landed_end <= fed_end + POINT_TOLERANCE_NM
               and landed_gap <= fed_gap + POINT_TOLERANCE_NM)
    return covered, text


def place(placements, size, name, x, y):
    origin_x, origin_y, orientation = placements[name]
    return origin_x + x, origin_y + (y if orientation == "N" else size[1] - y)


def where(x, y):
    return f"({microns(x):.3f}, {microns(y):.3f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", type=Path, help="the top's sign-off output folder")
    parser.add_argument("tile", type=Path, help="the tile's sign-off output folder")
    parser.add_argument("--tile-sources", type=Path, default=Path("signoff/chest_tile.sources.toml"),
                        help="the feed points of the tile's analysis")
    parser.add_argument("--tile-design", type=Path, default=Path("designs/chest_tile.json"),
                        help="the tile's design file, whose bench instance gives the tile's power")
    args = parser.parse_args()
    threshold = LIMIT_MV / FACTOR

    try:
        # powers
        top_report, top_power = read_report(args.top)
        tile_report, tile_power = read_report(args.tile)
        notes = " ".join(top_report["checks"]["power"].get("notes", []))
        counted = re.search(rf"each {TILE_MASTER} counts with the ([0-9.e+-]+) mW of its own run", notes)
        if not counted:
            raise Unreadable(f"{args.top}/report.json: the power check does not say which power each tile drew")
        tile_at_top = float(counted[1])
        tile_own = tile_report["figures"]["power_mw"]
        if not tile_own > 0:
            raise Unreadable(f"{args.tile}/report.json: the tile's power is {tile_own} mW")
        try:
            instance = json.loads(args.tile_design.read_text())["bench"]["instance"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise Unreadable(f"{args.tile_design}: no bench instance ({error})")
        tile_power_mw = max(tile_at_top, tile_own)
        top_scale = tile_power_mw / tile_at_top
        tile_scale = tile_power_mw / tile_own
        print(f"read  {args.top}/report.json: {top_power}; each tile counted at {tile_at_top:.4g} mW")
        print(f"read  {args.tile}/report.json: {tile_power}")
        print(f"read  {args.tile_design}: the tile's power is that of {instance} in the top's bench")
        print(f"rule  the tiles run the same tasks in lockstep, so one analysis of the tile stands for all eight")
        print(f"rule  static drop is linear in current: both levels' drops are taken at the larger tile power, "
              f"{tile_power_mw:.4g} mW (top x {top_scale:.4f}, tile x {tile_scale:.4f}), then multiplied by "
              f"{FACTOR} for {FACTOR} times the virus's average power, against {LIMIT_MV:g} mV")
        print(f"rule  a tile node takes its own drop plus the worst drop among its tile's feed points, which is "
              f"at most the top's drop at the tile's pin node plus the largest growth along the {PIN_LAYER} pins "
              f"out from that node")
        print(f"rule  grid nodes draw no current, so none has more drop than the worst pin that draws it")

        # geometry
        placement_path, placements = read_placements(args.top)
        tile_def, size, stripes = read_tile_pins(args.tile)
        sources = read_tile_sources(args.tile_sources)
        print(f"read  {placement_path}: {', '.join(f'{name} at {where(x, y)} {orientation}' for name, (x, y, orientation) in sorted(placements.items()))}")
        print(f"read  {tile_def}: outline {microns(size[0]):.3f} x {microns(size[1]):.3f} um, "
              + ", ".join(f"{len(stripes[net])} {PIN_LAYER} pins of {net}" for net in RAILS))
        print(f"read  {args.tile_sources}: " + ", ".join(f"{len(sources[net])} feed points of {net}" for net in RAILS))
        tile_notes = " ".join(tile_report["checks"]["ir"].get("notes", []))
        for net in RAILS:
            if f"{net} at the {len(sources[net])} points of power.sources" not in tile_notes:
                raise Unreadable(f"{args.tile}/report.json: the tile's analysis of {net} was not fed at the "
                                 f"{len(sources[net])} points of {args.tile_sources} ('{tile_notes}')")

        spine = {}
        tiles = {}
        for net in RAILS:
            top_path, top_pins = read_pins(args.top, net)
            tile_path, tile_pins = read_pins(args.tile, net)
            pin_nodes = {name: (drop, x, y) for drop, name, x, y in top_pins if name in placements}
            missing = sorted(set(placements) - set(pin_nodes))
            if missing:
                raise Unreadable(f"{top_path} has no pin row of {', '.join(missing)}")
            spine_pins = [pin for pin in top_pins if pin[1] not in placements]
            print(f"read  {top_path}: {len(top_pins):,} pins, {len(spine_pins):,} of the spine's cells and "
                  f"SRAMs and {len(pin_nodes)} tile pin nodes")
            print(f"read  {tile_path}: {len(tile_pins):,} pins of the tile's cells")

            current_path, segments, touching = read_pin_currents(args.top, net, pin_rows(placements, size, stripes[net]))
            resistance = read_sheet_resistance(args.top, net)
            feeds = feed_bounds(current_path, net, touching, placements, size, stripes[net], resistance,
                                1e-3 * tile_at_top / SUPPLY_V)
            print(f"read  {current_path}: {segments:,} segments, {PIN_LAYER} at {resistance:g} ohm a square")
            for name in sorted(placements):
                landings, inflow, rise, rise_at = feeds[name]
                covered, text = compare_feeding(landings, sources[net], stripes[net])
                feeds[name] = (covered, inflow, rise, rise_at)
                print(f"feed  {name:8} {net}  {len(landings)} landings, {text}; {1e3 * inflow:.3f} mA into "
                      f"the pin node; up to {rise:.3f} mV more drop out along the pins, at {where(*rise_at)}")
            spine[net] = spine_pins
            tiles[net] = (pin_nodes, feeds, tile_pins)
    except Unreadable as error:
        print(f"FAIL  {error}")
        print("FAIL: the total drop could not be computed")
        return 1

    # spine
    results = []
    for net in RAILS:
        worst = max(spine[net])
        over = sum(1 for drop, *_ in spine[net] if top_scale * drop > threshold)
        results.append(("pass" if over == 0 else "over", f"spine {net}"))
        print(f"{'PASS' if over == 0 else 'FAIL'}  spine    {net}  {top_scale * worst[0]:.2f} mV at {worst[1]} "
              f"{where(*worst[2:])}, {FACTOR * top_scale * worst[0]:.2f} mV at {FACTOR} times, at most "
              f"{LIMIT_MV:g} mV; {over:,} of {len(spine[net]):,} pins over")

    # tiles
    for net in RAILS:
        pin_nodes, feeds, tile_pins = tiles[net]
        worst_own = max(tile_pins)
        for name in sorted(placements):
            covered, _, rise, _ = feeds[name]
            feed = top_scale * (pin_nodes[name][0] + rise)
            total = feed + tile_scale * worst_own[0]
            over = sum(1 for drop, *_ in tile_pins if feed + tile_scale * drop > threshold)
            if not covered:
                outcome = "not judged"
                verdict = "not judged, since the tile's analysis is not fed like this tile"
            else:
                outcome = "pass" if over == 0 else "over"
                verdict = f"{over:,} of {len(tile_pins):,} pins over"
            results.append((outcome, f"{name} {net}"))
            print(f"{'PASS' if outcome == 'pass' else 'FAIL'}  {name:8} {net}  feed {feed:.2f} mV (pin node "
                  f"{top_scale * pin_nodes[name][0]:.2f} + {top_scale * rise:.2f}) + own {tile_scale * worst_own[0]:.2f} mV "
                  f"at {name}/{worst_own[1]} {where(*place(placements, size, name, *worst_own[2:]))} = "
                  f"{total:.2f} mV, {FACTOR * total:.2f} mV at {FACTOR} times, at most {LIMIT_MV:g} mV; {verdict}")

    over = [label for outcome, label in results if outcome == "over"]
    unjudged = [label for outcome, label in results if outcome == "not judged"]
    summary = f"{len(over)} of {len(results)} rails over {LIMIT_MV:g} mV at {FACTOR} times the virus's power"
    if over:
        summary += f" ({', '.join(over)})"
    if unjudged:
        summary += f", {len(unjudged)} not judged ({', '.join(unjudged)})"
    print(f"{'FAIL' if over or unjudged else 'PASS'}: {summary}")
    return 1 if over or unjudged else 0


if __name__ == "__main__":
    sys.exit(main())
