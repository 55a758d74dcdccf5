source flow/platform.tcl
read_db $build/$::env(VIEW_SOURCE).odb
file mkdir $build/views

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
  exit
}

read_kit_libs

# a source from the clock tree on is timed with propagated clocks, and its
# port delays count from the mean clock arrival at the flops
set ::clock_tree_built [expr {$::env(VIEW_SOURCE) eq "final" || [scan $::env(VIEW_SOURCE) %d] >= 6}]

# the views are timed without the port driver, which write_timing_model would
# otherwise count into every arc, so set_driving_cell is skipped while the
# constraints are read
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

set_kit_layers
if {$::env(VIEW_SOURCE) eq "final"} {
  read_spef $build/final.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set corner [string tolower $::env(CORNERS)]
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
if {$::env(VIEW_SOURCE) eq "final" && $corner eq "tt"} {
  write_verilog $build/views/$design.v
}
