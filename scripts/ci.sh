#!/usr/bin/env bash
set -u
out=build/ci

# the tile goes through global placement only, and the top reads the views
# written from there. the top stops before placement, after its scan flops
# are swapped in
export TILE_VIEW_SOURCE=5_1_gpl
export TILE_CHECK_STAGE=5_1_gpl
export TOP_CHECK_STAGE=4_scan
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
    grep -E "^(PASS|FAIL|ERROR|OPEN|N/A|SKIP) |^SIGNOFF|^figures:" "$log" | sed 's/^/      /'
    if [ $verdict = FAIL ]; then
      tail -n 25 "$log" | sed 's/^/      | /'
    fi
  } > "$out/$name.summary"
  echo "$verdict $name" >> "$out/results"
  cat "$out/$name.summary"
}

# a step whose input failed is not run, and fails, so that make does not try
# the failed stage again for each step behind it
after() {
  local input=$1
  local name=$2
  shift 2
  if grep -q "^PASS $input$" "$out/results"; then
    step "$name" "$@"
  else
    printf "FAIL  %-22s     0 s\n      not run, since %s failed\n" "$name" "$input" | tee "$out/$name.summary"
    echo "FAIL $name" >> "$out/results"
  fi
}

# function checks of both levels, beside the flow
(
  step function_top signoff run signoff/chest_top.toml --only lock,design,bench,coverage,mutants -j 6 --out "$out/signoff_top"
  step function_tile signoff run signoff/chest_tile.toml --only lock,design,bench,coverage,mutants -j 6 --out "$out/signoff_tile"
) &
function_checks=$!

# four-state reset simulation
step reset_x make reset-x

# tile through global placement, then its checks beside the top
step tile_gpl make tile-gpl
after tile_gpl early_tile signoff run signoff/chest_tile.toml --early build/chest_tile/5_1_gpl.odb -j 4 --out "$out/early_tile" &
tile_checks=$!
after tile_gpl floorplan_tile make check-floorplan-tile

# top through synthesis, floorplan, power grid and scan flops, on the tile's views
after tile_gpl tile_views make -j 4 tile-views
after tile_views top_floorplan make top-scan
after top_floorplan early_top signoff run signoff/chest_top.toml --early build/chest_top/4_scan.odb -j 4 --out "$out/early_top" &
top_checks=$!
after top_floorplan floorplan_top make check-floorplan-top
after top_floorplan sources make check-sources

wait $tile_checks $top_checks $function_checks
passed=$(grep -c "^PASS" "$out/results")
failed=$(grep -c "^FAIL" "$out/results")
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
