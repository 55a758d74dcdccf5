#!/usr/bin/env python3
"""Sum the top's hold cells by class, with each class's hold need before repair.

usage: hold_classes.py CHAINS NEED

CHAINS is the chain table of scripts/hold_cells.tcl (PART=cells) and NEED its
endpoint table (PART=need). Prints an RST table. Stops on a line that it
cannot read.
"""
import statistics
import sys

ORDER = ["scan_si", "sram_write_data", "sram_control", "fifo_entries", "tile_pins", "ports", "other"]


def read_tsv(path, columns):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != columns:
            sys.exit(f"{path}: header {header} is not {columns}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}:{number}: {len(fields)} fields, expected {len(header)}: {line.strip()}")
            rows.append(dict(zip(header, fields)))
    return rows


def median(values):
    return statistics.median(values) if values else float("nan")


def main():
    chains = read_tsv(sys.argv[1], ["head", "class", "cells", "area_um2", "cts_cells", "masters", "endpoints"])
    need = read_tsv(sys.argv[2], ["class", "endpoint", "slack", "launch_latency", "capture_latency",
                                  "check", "uncertainty", "crpr", "data"])
    classes = {name: {"chains": 0, "cells": 0, "cts": 0, "area": 0.0, "masters": {}} for name in ORDER}
    for row in chains:
        if row["class"] not in classes:
            sys.exit(f"{sys.argv[1]}: unknown class {row['class']}")
        entry = classes[row["class"]]
        entry["chains"] += 1
        entry["cells"] += int(row["cells"])
        entry["cts"] += int(row["cts_cells"])
        entry["area"] += float(row["area_um2"])
        for item in row["masters"].split(","):
            master, count = item.rsplit(":", 1)
            entry["masters"][master] = entry["masters"].get(master, 0) + int(count)
    timed = {name: [] for name in ORDER}
    untimed = {}
    for row in need:
        if row["slack"] in ("not_found", "no_check"):
            untimed[row["slack"]] = untimed.get(row["slack"], 0) + 1
            continue
        try:
            values = {key: float(row[key]) for key in ["slack", "launch_latency", "capture_latency",
                                                       "check", "uncertainty", "crpr", "data"]}
        except ValueError:
            sys.exit(f"{sys.argv[2]}: unreadable row {row}")
        timed[row["class"]].append(values)

    total_cells = sum(entry["cells"] for entry in classes.values())
    total_area = sum(entry["area"] for entry in classes.values())
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ["class", "chains", "cells (tree stage)", "area um2", "endpoints timed", "slack before repair",
              "capture minus launch, less CRPR", "check", "uncertainty", "data"]
    print("   * - " + "\n     - ".join(header))
    for name in ORDER:
        entry = classes[name]
        rows = timed[name]

        def mid(key):
            return f"{median([row[key] for row in rows]):.1f}" if rows else "-"

        skew = f"{median([row['capture_latency'] - row['launch_latency'] + row['crpr'] for row in rows]):.1f}" if rows else "-"
        cells = [name, str(entry["chains"]), f"{entry['cells']} ({entry['cts']})", f"{entry['area']:.1f}",
                 str(len(rows)), mid("slack"), skew, mid("check"), mid("uncertainty"), mid("data")]
        print("   * - " + "\n     - ".join(cells))
    print("   * - total")
    print(f"     - {sum(entry['chains'] for entry in classes.values())}")
    print(f"     - {total_cells} ({sum(entry['cts'] for entry in classes.values())})")
    print(f"     - {total_area:.1f}")
    print(f"     - {sum(len(rows) for rows in timed.values())}")
    for _ in range(5):
        print("     -")
    print()
    print("Timing columns are medians in ps over the endpoints of each class, at FF on the database")
    print("before repair. Masters:")
    print()
    for name in ORDER:
        masters = ", ".join(f"{master} {count}" for master, count in sorted(classes[name]["masters"].items()))
        if masters:
            print(f"- {name}: {masters}")
    if untimed:
        print()
        print(f"Pins fed by a chain with no hold path to or through them before repair: {untimed.get('no_check', 0)}. "
              f"Pins not found before repair: {untimed.get('not_found', 0)}.")


if __name__ == "__main__":
    main()
