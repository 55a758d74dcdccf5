# deliberate test fault: upper tile u_tile5 turned to R0 in a copy of the unplaced top
# usage: DB=build/chest_top/4_scan.odb FAULT_DB=build/faults/tile_flipped.odb openroad -exit tests/cases/flip_tile.tcl,
# then scripts/check_floorplan.tcl with LEVEL=top PLACEMENT=none DB=build/faults/tile_flipped.odb MAX_LAYER=M7
read_db $::env(DB)
set block [ord::get_db_block]
set tile [$block findInst u_tile5]
$tile setPlacementStatus PLACED
$tile setOrient R0
$tile setPlacementStatus FIRM
write_db $::env(FAULT_DB)
