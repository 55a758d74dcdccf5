#!/usr/bin/env bash
set -u
out=build/ci

# the top is placed against the tile's views from its clock tree stage, so
# that the tile is not routed here
export TILE_VIEW_SOURCE=6_cts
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
  fi
  {
    printf "%s  %-22s %5d s\n" $verdict "$name" $((SECONDS - start))
    grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF|^figures:" "$log" | sed 's/^/      /'
    if [ $verdict = FAIL ]; then
      tail -n 25 "$log" | sed 's/^/      | /'
    fi
  } > "$out/$name.summary"
  echo "$verdict $name" >> "$out/results"
  cat "$out/$name.summary"
}

# function checks of both levels, beside the flow
(
  step function_top signoff run signoff/chest_top.toml --only lock,design,bench,coverage,mutants -j 6 --out "$out/signoff_top"
  step function_tile signoff run signoff/chest_tile.toml --only lock,design,bench,coverage,mutants -j 6 --out "$out/signoff_tile"
) &
function_checks=$!

# four-state reset simulation
step reset_x make reset-x

# tile flow through placement, then the views that the top reads
step tile_place make tile-place
step tile_views make tile-views
step early_tile signoff run signoff/chest_tile.toml --early build/chest_tile/5_1_gpl.odb -j 4 --out "$out/early_tile"
step floorplan_tile make check-floorplan-tile

# top through placement
step top_place make top-place
step early_top signoff run signoff/chest_top.toml --early build/chest_top/5_2_place.odb -j 4 --out "$out/early_top"
step floorplan_top make check-floorplan-top
step sources make check-sources

wait $function_checks
passed=$(grep -c "^PASS" "$out/results")
failed=$(grep -c "^FAIL" "$out/results")
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
