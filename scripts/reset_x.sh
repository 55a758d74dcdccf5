#!/bin/sh
# four-state reset check of chest_top in Icarus
# RTL=folder takes another copy of rtl/; arguments are passed to vvp as plusargs
set -u
cd "$(dirname "$0")/.."
rtl=${RTL:-rtl}
out=${OUT:-build/reset_x}
mkdir -p "$out"

# icarus notes on constant selects in always_comb only widen the sensitivity, so they stay in the log
if ! iverilog -g2012 -o "$out/chest_reset_x_tb.vvp" -s chest_reset_x_tb \
    tests/reset_x/chest_reset_x_tb.sv tests/reset_x/ICGx1_ASAP7_75t_R.sv \
    models/fakeram_256x64.sv models/fakeregfile_128x64.sv "$rtl"/*.sv > "$out/build.log" 2>&1; then
  grep -i "error" "$out/build.log" | head -20
  echo "FAIL reset_x: build, see $out/build.log"
  exit 1
fi

vvp -n "$out/chest_reset_x_tb.vvp" "$@" > "$out/run.log" 2>&1
status=$?
grep -v "\$finish called" "$out/run.log"
if [ $status -ne 0 ] || ! grep -q '^PASS reset_x$' "$out/run.log"; then
  grep -q '^FAIL reset_x' "$out/run.log" || echo "FAIL reset_x: no verdict, see $out/run.log"
  exit 1
fi
