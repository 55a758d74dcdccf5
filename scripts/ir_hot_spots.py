#!/usr/bin/env python3
"""Hot spots of the static IR drop of one level, from the sign-off command's node voltages.

usage: ir_hot_spots.py LEVEL_DIR [LEVEL_DIR ...] --level tile|top [--names RUN ...] [--share 0.5]

Each LEVEL_DIR is the folder of a level's sign-off run, whose ir/ folder holds
VDD.voltage.csv and VSS.voltage.csv; they are read as the total drop check reads
them. The tile's nodes are grouped by the unit that holds their cell (the first
part of the instance name); the top's into the SRAMs' and the tiles' supply pins,
the spine's cells within 10 um of an SRAM's outline, and the other spine cells. For
each group the worst drop on each rail is printed at the virus's power and at 1.25
times it, for every run given, as an RST list-table.
"""
import argparse
import sys
from pathlib import Path

from check_ir_total import FACTOR, Unreadable, read_pins

NEAR_SRAM = 10.0


# SRAM outlines (width, height in um) from the plan's memory table. the voltage
# file holds one node for each SRAM, at the centre of its outline
SRAM_SIZES = {"u_ref_mem": (16.72, 42.0), "u_coef_mem": (16.72, 42.0), "u_est_mem": (8.36, 33.6)}

# cells that draw no current
IDLE = ("FILLER", "TAPCELL", "DECAP")


def sram_boxes(nodes):
    boxes = {}
    for instance, x, y, _ in nodes:
        if instance.endswith(".u_macro"):
            name = instance[: -len(".u_macro")]
            kind = name.rstrip("0123456789")
            if kind not in SRAM_SIZES:
                sys.exit(f"ir_hot_spots: no outline for {instance}")
            width, height = SRAM_SIZES[kind]
            boxes[name] = (x - width / 2, y - height / 2, x + width / 2, y + height / 2)
    return boxes


def top_group(instance, x, y, boxes):
    if instance.endswith(".u_macro"):
        return "SRAM supply pins"
    if instance.startswith("u_tile"):
        return "tile supply pins"
    best = None
    for name, (x0, y0, x1, y1) in boxes.items():
        distance = max(x0 - x, 0.0, x - x1) + max(y0 - y, 0.0, y - y1)
        if distance <= NEAR_SRAM and (best is None or distance < best[0]):
            best = (distance, name)
    return "spine cells within 10 um of an SRAM" if best else "spine cells farther from the SRAMs"


def tile_group(instance):
    name = instance
    if name.startswith("clkbuf") or name.startswith("clock"):
        return "clock tree"
    if "/" in name:
        return name.split("/")[0]
    return "port registers and buffers"


def worst_drops(level_dir, net, level):
    try:
        _, pins = read_pins(Path(level_dir), net)
    except Unreadable as error:
        sys.exit(f"ir_hot_spots: {error}")
    nodes = [(instance, x / 1000, y / 1000, drop) for drop, instance, x, y in pins]
    boxes = sram_boxes(nodes) if level == "top" else {}
    worst = {}
    for instance, x, y, drop in nodes:
        if instance.startswith(IDLE):
            continue
        group = top_group(instance, x, y, boxes) if level == "top" else tile_group(instance)
        if group not in worst or drop > worst[group][0]:
            worst[group] = (drop, instance)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level_dirs", nargs="+")
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--names", nargs="+", help="a name for each run, in the table's header")
    parser.add_argument("--share", type=float, default=0.5,
                        help="groups whose worst drop reaches this share of the level's worst")
    args = parser.parse_args()

    runs = []
    for level_dir in args.level_dirs:
        runs.append({net: worst_drops(level_dir, net, args.level) for net in ("VDD", "VSS")})

    last = runs[-1]
    peak = max(drop for net in last.values() for drop, _ in net.values())
    groups = sorted(
        {group for net in last.values() for group, (drop, _) in net.items() if drop >= args.share * peak},
        key=lambda group: (-max(last[net].get(group, (0.0, ""))[0] for net in last), group),
    )

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - hot spot")
    names = args.names or args.level_dirs
    if len(names) != len(args.level_dirs):
        sys.exit("ir_hot_spots: give one name for each run")
    for name in names:
        for net in ("VDD", "VSS"):
            print(f"     - {net}, {name} (mV, x1 / x{FACTOR})")
    print("     - worst node, last run")
    for group in groups:
        print(f"   * - {group}")
        for run in runs:
            for net in ("VDD", "VSS"):
                if group in run[net]:
                    drop = run[net][group][0]
                    print(f"     - {drop:.2f} / {drop * FACTOR:.2f}")
                else:
                    print("     - no node")
        worst_net = max(("VDD", "VSS"), key=lambda net: last[net].get(group, (0.0, ""))[0])
        print(f"     - ``{last[worst_net][group][1]}`` ({worst_net})")


if __name__ == "__main__":
    main()
