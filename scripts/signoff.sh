#!/usr/bin/env bash
set -u
out=build/signoff_steps
mkdir -p "$out"
rm -f "$out/results"
source scripts/steps.sh

# the tile to GDS, then its sign-off beside the top's build, since the top
# reads only the tile's views. the sign-off takes four jobs beside the top's
# eight threads (fourteen in its detailed route). --record renews each
# level's rows in runs/signoff.csv, which the record check compares against
step tile_build make tile-handoff
after tile_build signoff_tile signoff run signoff/chest_tile.toml -j 4 --record &
tile_signoff=$!

# the base top from rtl/, which must equal release 1.1's, then the functional
# ECO on its final database
after tile_build top_build make top-final top-gds
after top_build sources make check-sources
after top_build base make eco-base
after base eco_build make eco-handoff
after eco_build frozen make check-eco-frozen
wait $tile_signoff

# the top's sign-off comes after the tile's, since its levels check reads the
# tile's run
after eco_build signoff_top signoff run signoff/chest_top_eco.toml -j 8 --record

# the project's own checks, on the patched top
after eco_build floorplan make check-floorplan-tile check-floorplan-eco
after eco_build slvt make check-slvt-tile check-slvt-eco
after eco_build utilization make check-utilization-tile check-utilization-eco
after signoff_top flat_timing make -k -j 2 flat-timing FLAT_TOP=build/signoff/chest_top_eco
after signoff_top clock_tree make -k -j 2 check-clock-tree FLAT_TOP=build/signoff/chest_top_eco
after signoff_top ir_total make check-ir-total IR_TOP=build/signoff/chest_top_eco
after eco_build scan_shift env TILE_DB=build/chest_tile/final.odb TOP_DB=build/chest_top_eco/final.odb make scan-shift
after eco_build reset_x env RTL=build/chest_top_eco/source/rtl make reset-x

totals
