# deliberate test fault: one member of lane0's fence moved 5 um south of it in a copy of the tile's global placement
# usage: DB=build/chest_tile/5_1_gpl.odb FAULT_DB=build/faults/fence_escape.odb openroad -exit tests/cases/fence_escape.tcl,
# then scripts/check_floorplan.tcl with LEVEL=tile PLACEMENT=global DB=build/faults/fence_escape.odb MAX_LAYER=M6
read_db $::env(DB)
set block [ord::get_db_block]
set region [$block findRegion lane0]
set boundary [lindex [$region getBoundaries] 0]
set inst [lindex [[lindex [$region getGroups] 0] getInsts] 0]
set dbu [$block getDbUnitsPerMicron]
$inst setLocation [[$inst getBBox] xMin] [expr {[$boundary yMin] - 5 * $dbu - [[$inst getMaster] getHeight]}]
puts "moved [$inst getName]"
write_db $::env(FAULT_DB)
