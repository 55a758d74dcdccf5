#!/usr/bin/env bash
set -u
cores="${CI_CORES:-8}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && ! grep -q "^SIGNOFF FAIL\|^SIGNOFF ERROR" "$log"; then
    passed=$((passed + 1))
    printf "PASS  %-22s %5d s\n" "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf "FAIL  %-22s %5d s  (see %s)\n" "$name" $((SECONDS - start)) "$log"
    tail -n 25 "$log"
  fi
  grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF|figures:" "$log" | sed 's/^/      /'
}

# function, both levels
step function_top signoff run signoff/chest_top.toml --only lock,design,bench,mutants -j "$cores" --out "$out/signoff_top"
step function_tile signoff run signoff/chest_tile.toml --only lock,design,bench,mutants -j "$cores" --out "$out/signoff_tile"

# tile flow through global placement, then the views that the top reads
step tile_place make tile-place THREADS="$cores"
step tile_views make tile-views THREADS="$cores"
step early_tile signoff run signoff/chest_tile.toml --early build/chest_tile/5_1_gpl.odb -j "$cores" --out "$out/early_tile"

# top synthesis and floorplan, held to the plan
step top_floorplan make top-pdn THREADS="$cores"
step early_top signoff run signoff/chest_top.toml --early build/chest_top/1_synth.v -j "$cores" --out "$out/early_top"
step floorplan_tile make check-floorplan-tile THREADS="$cores"
step floorplan_top make check-floorplan-top THREADS="$cores"

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
