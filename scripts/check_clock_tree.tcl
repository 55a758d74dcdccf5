set report $::env(REPORT)
source scripts/flat_design.tcl

set ::clock_tree_built 1
read_sdc [input constraints/chest_top.func.sdc]
set_propagated_clock [all_clocks]

# limits in ps
# the insertion limit holds at SS. skew and the balance of the two trees hold
# at every corner
set insertion_limit [expr {$corner eq "SS" ? 595.0 : ""}]
set skew_limit [dict create core_clk 100.0 fft_clk 50.0]
set balance_limit 30.0

# arrivals
# insertion is the late rising arrival at each register's clock pin, counted
# from the earliest cell input on the clock port's net. the port's driving
# cell stands for the source outside, and its delay is left out that way.
# the estimate memories have a read and a write clock pin, and both count
proc port_origin {clock} {
  set origin 1e9
  set count 0
  set pins [[sta::get_port_pin [get_ports $clock]] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [$pin is_load]} {
      set origin [expr {min($origin, [get_property $pin arrival_max_rise])}]
      incr count
    }
  }
  $pins finish
  return [list $origin $count]
}
set origins {}
set port_lines {}
foreach clock {core_clk fft_clk} {
  lassign [port_origin $clock] origin count
  dict set origins $clock $origin
  lappend port_lines [format "%s port net reaches %d cell inputs, the first at %.1f ps with the driving cell" \
    $clock $count $origin]
}

set groups {}
set arrivals [dict create core_clk {} fft_clk {}]
set unclocked {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_clock==1"] {
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1 || ![dict exists $arrivals [lindex $clocks 0]]} {
    lappend unclocked "$name ([expr {[llength $clocks] ? [join $clocks] : "no clock"}])"
    continue
  }
  set clock [lindex $clocks 0]
  set cell [get_name [[$pin instance] cell]]
  if {[string match fake* $cell]} {
    set group sram
  } else {
    set group top
    foreach tile $tile_names {
      if {[string match $tile/* $name]} {
        set group $tile
      }
    }
  }
  set time [expr {[get_property $pin arrival_max_rise] - [dict get $origins $clock]}]
  dict lappend arrivals $clock [list $time $name]
  dict lappend groups "$clock $group" $time
}

verdict [expr {[llength $unclocked] == 0}] "[llength $unclocked] registers without exactly one clock"
foreach name [lrange $unclocked 0 9] {
  lappend lines "      $name"
}

# registers found
foreach group [concat top sram $tile_names] {
  set found [expr {[dict exists $groups "core_clk $group"] ? [llength [dict get $groups "core_clk $group"]] : 0}]
  verdict [expr {$found > 0}] "core_clk $group: $found registers"
}
set found [llength [dict get $arrivals fft_clk]]
verdict [expr {$found > 0}] "fft_clk: $found registers"

# figures per clock
set means {}
set worst {}
foreach clock {core_clk fft_clk} {
  if {[llength [dict get $arrivals $clock]] == 0} continue
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  set times [lmap entry $sorted {lindex $entry 0}]
  set low [lindex $times 0]
  set high [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean
  lappend lines [format "      %-8s %s  %6d registers  min %6.1f  mean %6.1f  max %6.1f ps" \
    $clock $corner [llength $times] $low $mean $high]
  if {$insertion_limit ne "" && $clock eq "core_clk"} {
    verdict [expr {$high <= $insertion_limit}] [format "core_clk insertion %.1f ps, limit %.0f ps" $high $insertion_limit]
  }
  set skew [expr {$high - $low}]
  verdict [expr {$skew <= [dict get $skew_limit $clock]}] \
    [format "%s skew %.1f ps, limit %.0f ps" $clock $skew [dict get $skew_limit $clock]]
  lappend worst "$clock latest"
  foreach entry [lrange [lreverse $sorted] 0 4] {
    lappend worst [format "  %7.1f  %s" {*}$entry]
  }
  lappend worst "$clock earliest"
  foreach entry [lrange $sorted 0 4] {
    lappend worst [format "  %7.1f  %s" {*}$entry]
  }
}
if {[dict size $means] == 2} {
  set offset [expr {[dict get $means fft_clk] - [dict get $means core_clk]}]
  verdict [expr {abs($offset) <= $balance_limit}] \
    [format "fft_clk mean %+.1f ps from the core_clk mean, limit %.0f ps" $offset $balance_limit]
}

# figures per group
set table {}
foreach key [lsort [dict keys $groups]] {
  set times [lsort -real [dict get $groups $key]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend table [format "  %-18s %6d  min %6.1f  mean %6.1f  max %6.1f ps" \
    $key [llength $times] [lindex $times 0] $mean [lindex $times end]]
}

set details [concat {"by group"} $table {"" "worst registers"} $worst {""} $port_lines]
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "clock tree, flat, mode func, corner $corner"
puts $handle "top  $top_out"
puts $handle "tile $tile_out"
puts $handle [join $lines \n]
puts $handle ""
puts $handle [join $details \n]
close $handle
puts [join $details \n]
puts [join $lines \n]
puts "report $report"
exit [expr {$failures > 0}]
