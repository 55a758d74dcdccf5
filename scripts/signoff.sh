#!/usr/bin/env bash
set -u
out=build/signoff_steps
mkdir -p "$out"
rm -f "$out/results"

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  "$@" > "$log" 2>&1
  local status=$?
  local verdict=PASS
  if [ $status -ne 0 ] || grep -q "^SIGNOFF FAIL\|^SIGNOFF ERROR" "$log"; then
    verdict=FAIL
  elif grep -q "^SIGNOFF OPEN" "$log"; then
    verdict=OPEN
  fi
  printf "%s  %-22s %5d s\n" $verdict "$name" $((SECONDS - start)) | tee -a "$out/results"
  grep -E "^SIGNOFF" "$log" | sed 's/^/      /'
}

# both levels to GDS
step tile_build make tile-handoff
step top_build make handoff
step sources make check-sources

# the sign-off command, the tile first, since the top's levels check reads
# the tile's run. --record renews each level's rows in runs/signoff.csv,
# which the record check compares against
step signoff_tile signoff run signoff/chest_tile.toml -j 8 --record
step signoff_top signoff run signoff/chest_top.toml -j 8 --record

# the project's own checks
step floorplan make check-floorplan
step slvt make check-slvt
step utilization make check-utilization
step flat_timing make -k flat-timing
step clock_tree make -k check-clock-tree
step ir_total make check-ir-total
step scan_shift env TILE_DB=build/chest_tile/final.odb TOP_DB=build/chest_top/final.odb make scan-shift
step reset_x make reset-x

passed=$(grep -c "^PASS" "$out/results")
open=$(grep -c "^OPEN" "$out/results")
failed=$(grep -c "^FAIL" "$out/results")
echo "${passed} passed, ${open} open, ${failed} failed"
[ "$failed" -eq 0 ]
