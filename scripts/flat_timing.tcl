set mode $::env(MODE)
set report $::env(REPORT)
source scripts/flat_design.tcl

# constraints of the mode
# the port delays count from the mean clock arrival over every register of
# the flat design, the tiles' flops and the SRAMs included, where sign-off
# counts the top's own flops only
set ::clock_tree_built 1
read_sdc [input constraints/chest_top.$mode.sdc]
set_propagated_clock [all_clocks]
if {[llength [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]] != 2} {
  stop "the SRAM cells that the constraints derate are not loaded"
}

# slack
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  if {abs($worst) > 1e6} {
    verdict 0 [format "%-6s %-5s %s  no path is timed" $mode $check $corner]
  } else {
    verdict [expr {$worst >= 0}] [format "%-6s %-5s %s  WNS %8.1f ps  TNS %10.1f ps" $mode $check $corner $worst $total]
  }
}

# worst paths
sta::redirect_string_begin
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
set paths [sta::redirect_string_end]

file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "flat timing, mode $mode, corner $corner, [llength $tile_names] tiles"
puts $handle "top  $top_out"
puts $handle "tile $tile_out"
puts $handle [join $lines \n]
puts $handle $paths
close $handle
puts $paths
puts [join $lines \n]
puts "report $report"
exit [expr {$failures > 0}]
