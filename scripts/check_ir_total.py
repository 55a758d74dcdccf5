#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

SUPPLY_V = 0.70
LIMIT_MV = 21.0
FACTOR = 1.25
TILES = [f"u_tile{index}" for index in range(8)]
RAILS = ["VDD", "VSS"]
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class Unreadable(Exception):
    pass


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


def drops(folder, net):
    # worst drop in mV for each instance of the file
    path = folder / "ir" / f"{net}.voltage.csv"
    worst = {}
    try:
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if header != COLUMNS:
                raise Unreadable(f"{path}: header {header}, expected {COLUMNS}")
            for number, row in enumerate(rows, 2):
                try:
                    if len(row) != len(COLUMNS):
                        raise ValueError(f"{len(row)} fields")
                    volts = float(row[5])
                    float(row[3])
                    float(row[4])
                except ValueError as error:
                    raise Unreadable(f"{path} line {number} does not parse ({error}): {','.join(row)}")
                if not 0.0 <= volts <= SUPPLY_V:
                    raise Unreadable(f"{path} line {number}: {volts} V lies outside 0 to {SUPPLY_V} V")
                drop = 1e3 * (SUPPLY_V - volts if net == "VDD" else volts)
                instance = row[0].replace("\\", "")
                worst[instance] = max(drop, worst.get(instance, 0.0))
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not worst:
        raise Unreadable(f"{path}: no instance rows")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", type=Path, help="the top's sign-off output folder")
    parser.add_argument("tile", type=Path, help="the tile's sign-off output folder")
    args = parser.parse_args()

    try:
        top_report, top_power = read_report(args.top)
        tile_report, tile_power = read_report(args.tile)
        notes = " ".join(top_report["checks"]["power"].get("notes", []))
        counted = re.search(r"each chest_tile counts with the ([0-9.e+-]+) mW of its own run", notes)
        if not counted:
            raise Unreadable(f"{args.top}/report.json: the power check does not say which power each tile drew")
        tile_at_top = float(counted[1])
        tile_own = tile_report["figures"]["power_mw"]
        if not tile_own > 0:
            raise Unreadable(f"{args.tile}/report.json: the tile's power is {tile_own} mW")

        # powers
        print(f"top   {args.top}: {top_power}; each tile counted at {tile_at_top:.4g} mW")
        print(f"tile  {args.tile}: {tile_power}")
        print(f"The drops are static, so they are linear in current. The tile's own drop is scaled "
              f"by {tile_at_top:.4g} / {tile_own:.4g} mW to the power that the top gave each tile, "
              f"the two are added, and the sum is multiplied by {FACTOR} for {FACTOR} times the "
              f"virus's average power at the same {SUPPLY_V:.2f} V supply.")

        at_top = {net: drops(args.top, net) for net in RAILS}
        inside = {net: max(drops(args.tile, net).values()) * tile_at_top / tile_own for net in RAILS}
        for net in RAILS:
            missing = [tile for tile in TILES if tile not in at_top[net]]
            if missing:
                raise Unreadable(f"{args.top}/ir/{net}.voltage.csv has no row of {', '.join(missing)}")
    except Unreadable as error:
        print(f"FAIL  {error}")
        print("FAIL: the total drop could not be computed")
        return 1

    # total per tile and rail
    failures = 0
    for net in RAILS:
        for tile in TILES:
            total = at_top[net][tile] + inside[net]
            scaled = FACTOR * total
            passed = scaled <= LIMIT_MV
            failures += not passed
            print(f"{'PASS' if passed else 'FAIL'}  {tile} {net}  top {at_top[net][tile]:.2f} + tile {inside[net]:.2f} "
                  f"= {total:.2f} mV at the virus's power, {scaled:.2f} mV at {FACTOR} times, "
                  f"at most {LIMIT_MV:g} mV")

    print(f"{'FAIL' if failures else 'PASS'}: {failures} of {len(TILES) * len(RAILS)} tile rails over {LIMIT_MV:g} mV")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
