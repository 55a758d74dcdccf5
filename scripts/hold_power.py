#!/usr/bin/env python3
"""Split the top's own power under the virus into hold cells and the rest.

usage: hold_power.py INSTANCES CHAINS

INSTANCES is the per-instance power table of the sign-off command's power check
on the top (power/instances.tsv of its run), CHAINS the chain table of
scripts/hold_cells.tcl for the same netlist. The tiles and SRAMs are left out.
Stops on an unreadable line or on a hold cell that the power table lacks.
"""
import re
import sys

MACROS = re.compile(r"^(chest_tile|fakeram|fakeregfile)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def main():
    power = {}
    with open(sys.argv[1]) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"{sys.argv[1]}: not a power table")
        total_column = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{sys.argv[1]}:{number}: unreadable line")
            power[fields[0]] = (fields[1], float(fields[total_column]))
    hold_names = []
    with open(sys.argv[2]) as handle:
        handle.readline()
        for line in handle:
            head = line.split("\t")[0]
            hold_names.append(head)
    own = {name: value for name, value in power.items() if not MACROS.match(value[0])}
    kinds = {"hold": 0.0, "clock": 0.0, "registers": 0.0, "other": 0.0}
    hold = set()
    for name in own:
        if re.fullmatch(r"hold\d+", name):
            hold.add(name)
    for head in hold_names:
        if head not in hold:
            sys.exit(f"{sys.argv[2]}: hold cell {head} is not in the power table")
    for name, (cell, value) in own.items():
        if name in hold:
            kinds["hold"] += value
        elif cell.startswith(("SDF", "DFF")):
            kinds["registers"] += value
        elif name.startswith(("clock_", "clkbuf_")) or cell.startswith("ICG"):
            kinds["clock"] += value
        else:
            kinds["other"] += value
    total = sum(kinds.values())
    for kind, value in kinds.items():
        print(f"{kind:<10} {value * 1e3:8.3f} mW {100 * value / total:5.1f}%")
    cells = sum(1 for cell, _ in own.values() if not PHYSICAL.match(cell))
    print(f"{'own cells':<10} {total * 1e3:8.3f} mW, {len(hold)} hold cells of {cells} (fill and taps left out)")


if __name__ == "__main__":
    main()
