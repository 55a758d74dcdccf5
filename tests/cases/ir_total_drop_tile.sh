#!/usr/bin/env bash
# deliberate test fault: u_tile5's rows left out of a copy of the top's sign-off voltages
# usage: tests/cases/ir_total_drop_tile.sh TOP_OUT COPY
set -eu
top=$(cd "$1" && pwd)
mkdir -p "$2/ir" "$2/layout"
cp "$top/report.json" "$2/"
ln -sfn "$top/layout/final.def" "$2/layout/final.def"
for net in VDD VSS; do
  ln -sfn "$top/ir/$net.current.csv" "$2/ir/$net.current.csv"
  ln -sfn "$top/ir/$net.tcl" "$2/ir/$net.tcl"
done
ln -sfn "$top/ir/VSS.voltage.csv" "$2/ir/VSS.voltage.csv"
grep -v '^u_tile5,' "$top/ir/VDD.voltage.csv" > "$2/ir/VDD.voltage.csv"
