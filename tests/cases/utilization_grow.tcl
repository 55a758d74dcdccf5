# deliberate test fault: unconnected buffers of a fifth of the core's area added to a copy of the database
read_db $::env(DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set core [$block getCoreArea]
set wanted [expr {0.2 * double([$core dx]) * [$core dy]}]
set size [expr {double([$master getWidth]) * [$master getHeight]}]
for {set index 0} {$index * $size < $wanted} {incr index} {
  odb::dbInst_create $block $master fault_buffer$index
}
write_db $::env(FAULT_DB)
