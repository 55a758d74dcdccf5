# deliberate test fault: est_wen's pin moved to the south edge of a copy of the placed tile
read_db build/chest_tile/5_2_place.odb
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm est_wen] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + 24}] 300
file mkdir build/faults
write_db build/faults/pin_moved.odb
