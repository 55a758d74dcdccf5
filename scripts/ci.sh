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
source scripts/steps.sh

# function checks of both levels, with the top's deliberate faults, beside the flow
(
  step function_top signoff run signoff/chest_top.toml --only lock,design,bench,coverage,mutants,faults -j 6 --out "$out/signoff_top"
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
after tile_gpl floorplan_fault make check-floorplan-fault

# top through synthesis, floorplan, power grid and scan flops, on the tile's views
after tile_gpl tile_views make -j 4 tile-views
after tile_views top_floorplan make top-scan
after top_floorplan early_top signoff run signoff/chest_top.toml --early build/chest_top/4_scan.odb -j 4 --out "$out/early_top" &
top_checks=$!
after top_floorplan floorplan_top make check-floorplan-top
after top_floorplan sources make check-sources

wait $tile_checks $top_checks $function_checks
totals
