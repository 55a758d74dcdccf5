#!/usr/bin/env bash
# deliberate test fault: the first spine pin of a copy of the top's VSS voltages
# raised to 20 mV, which is 25 mV at 1.25 times the power
# usage: tests/cases/ir_total_spine_node.sh TOP_OUT COPY
set -eu
top=$(cd "$1" && pwd)
mkdir -p "$2/ir" "$2/layout"
cp "$top/report.json" "$2/"
ln -sfn "$top/layout/final.def" "$2/layout/final.def"
for net in VDD VSS; do
  ln -sfn "$top/ir/$net.current.csv" "$2/ir/$net.current.csv"
  ln -sfn "$top/ir/$net.tcl" "$2/ir/$net.tcl"
done
ln -sfn "$top/ir/VDD.voltage.csv" "$2/ir/VDD.voltage.csv"
awk -F, -v OFS=, 'NR > 1 && !done && $1 !~ /^u_tile[0-9]+$/ { $6 = "0.020000"; done = 1 } { print }' \
  "$top/ir/VSS.voltage.csv" > "$2/ir/VSS.voltage.csv"
