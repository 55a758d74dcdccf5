#!/usr/bin/env bash
# deliberate test fault: u_tile5's rows left out of a copy of the top's sign-off voltages
# usage: tests/cases/ir_total_drop_tile.sh TOP_OUT COPY
set -eu
mkdir -p "$2/ir"
cp "$1/report.json" "$2/"
cp "$1/ir/VSS.voltage.csv" "$2/ir/"
grep -v '^u_tile5,' "$1/ir/VDD.voltage.csv" > "$2/ir/VDD.voltage.csv"
