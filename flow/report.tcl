source flow/platform.tcl
set stage $::env(REPORT_STAGE)
set corner [string tolower $::env(CORNERS)]

set ::clock_tree_built 1
load_stage $stage.odb
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
  read_spef $build/final.spef
} elseif {$design eq "chest_top"} {
  source flow/top/clock_rc.tcl
  set_wire_rc -clock {*}$top_clock_wire_rc
  estimate_parasitics -placement
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
report_stage ${stage}_$corner 5

# insertion at the flops
# rising arrival at each flop's clock pin, late and early. it is counted from
# the first cell inside the block, so the port's driving cell, which stands
# in for the top's tree, is left out
set file $build/reports/${stage}_$corner.txt
set handle [open $file a]
foreach {label property} {"insertion    " arrival_max_rise "early insertion" arrival_min_rise} {
  set origin 1e9
  foreach pin [get_pins -of_objects [get_nets core_clk] -filter "direction==input"] {
    set origin [expr {min($origin, [get_property $pin $property])}]
  }
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    lappend arrivals [expr {[get_property $pin $property] - $origin}]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {$property eq "arrival_max_rise"} {
    puts $handle [format "first cell    arrival %.1f ps from the port" $origin]
  }
  puts $handle [format "%s %d flops  min %.1f  mean %.1f  max %.1f ps  spread %.1f ps" $label \
    [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
close $handle
tee -file $file -append -quiet {report_clock_skew -setup -digits 1}
tee -file $file -append -quiet {report_clock_skew -hold -digits 1}
tee -file $file -append -quiet {report_clock_latency -digits 1}
tee -file $file -append -quiet {report_checks -path_delay min -group_path_count 5 -format end}
puts [exec cat $file]
