set report $::env(REPORT)
source scripts/flat_design.tcl

set ::clock_tree_built 1
read_sdc [input constraints/chest_top.func.sdc]
set_propagated_clock [all_clocks]

# worst slack through each tile's pins
# clock and scan enable are left out, since the views carry no path through
# them that flat timing also has
set rows {}
foreach tile [lsort $tile_names] {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $tile/*] {
    set name [lindex [split [get_full_name $pin] /] end]
    if {$name eq "core_clk" || $name eq "scan_en"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  foreach {check side} {setup max hold min} {
    foreach {direction pins} [list in $inputs out $outputs] {
      set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        stop "no $check path through the $direction pins of $tile"
      }
      lappend rows [format "%-8s %-5s %-3s %8.1f" $tile $check $direction [get_property [lindex $paths 0] slack]]
    }
  }
}

file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "boundary slack, corner $corner, tiles [expr {$tile_view eq "" ? "flat" : "as views"}]"
puts $handle "top  $top_out"
puts $handle "tile [expr {$tile_view eq "" ? $tile_out : $tile_view}]"
puts $handle [join $lines \n]
puts $handle [join $rows \n]
close $handle
if {$failures > 0} {
  exit 1
}
