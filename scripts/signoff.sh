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
after tile_build top_build make handoff
after top_build sources make check-sources
wait $tile_signoff

# the top's sign-off comes after the tile's, since its levels check reads the
# tile's run
after top_build signoff_top signoff run signoff/chest_top.toml -j 8 --record

# the project's own checks
after top_build floorplan make check-floorplan
after top_build slvt make check-slvt
after top_build utilization make check-utilization
after signoff_top flat_timing make -k -j 2 flat-timing
after signoff_top clock_tree make -k -j 2 check-clock-tree
after signoff_top ir_total make check-ir-total
after top_build scan_shift env TILE_DB=build/chest_tile/final.odb TOP_DB=build/chest_top/final.odb make scan-shift
step reset_x make reset-x

totals
