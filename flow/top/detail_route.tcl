source flow/platform.tcl
source $::env(ROUTE_SETTINGS)

set ::clock_tree_built 1
load_stage 7_1_grt.odb
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# repeaters on long M2 runs
# a long M2 run beside other M2 wires is extracted with more coupling than
# the global-route estimate gives it. among the 124 nets of run top_route_e
# with 80 um or more of M2, the extracted slew was up to 1.48 times the
# estimate (net5851, 255.8 ps estimated, 378.1 ps extracted against 320 ps),
# and the median 1.05. such a net whose estimate is over 320 ps / 1.48 takes
# a repeater halfway between its driver and its loads' centre, where its
# driver has the setup slack for one more stage
set repeater_cell BUFx4f_ASAP7_75t_L
set long_run 80.0
set estimate_slew_limit [expr {320.0 / 1.48}]
set repeater_setup_slack 50.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set candidates {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set longest 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "M2"} {
      set longest [expr {max($longest, [[$guide getBox] dx])}]
    }
  }
  if {$longest >= $long_run * $dbu} {
    lappend candidates $net
  }
}

set repeated {}
foreach net $candidates {
  set sta_net [get_nets [$net getName]]
  set drivers [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
  if {[llength $drivers] != 1} continue
  set slew [worst_load_slew $sta_net]
  if {$slew <= $estimate_slew_limit} continue
  set slack [get_property $drivers slack_max]
  if {$slack < $repeater_setup_slack} {
    puts [format "repeater: %s estimated at %.1f ps keeps no repeater, setup slack %.1f ps" \
      [$net getName] $slew $slack]
    continue
  }
  lappend repeated [list $net $slew]
}

# the legalizer that places each repeater is set up by a first pass, which
# moves nothing on the placed design
global_route -start_incremental
detailed_placement
foreach item $repeated {
  lassign $item net slew
  set load_x 0
  set load_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {[$iterm isOutputSignal]} {
      set driver_x $pin_x
      set driver_y $pin_y
    } else {
      set load_x [expr {$load_x + $pin_x}]
      set load_y [expr {$load_y + $pin_y}]
      incr loads
    }
  }
  set x [expr {($driver_x + double($load_x) / $loads) / 2.0 / $dbu}]
  set y [expr {($driver_y + double($load_y) / $loads) / 2.0 / $dbu}]
  set buffer [insert_buffer -buffer_cell $repeater_cell -net [get_nets [$net getName]] \
    -buffer_name route_repeater -net_name route_repeater_net -location [list $x $y]]
  puts [format "repeater: %s on %s, estimated at %.1f ps, at %.1f %.1f um" [get_full_name $buffer] \
    [$net getName] $slew $x $y]
}
adopt_buffers
detailed_placement
global_route -end_incremental
check_placement -verbose
puts "repeater: [llength $repeated] of [llength $candidates] nets with $long_run um of M2"

estimate_parasitics -global_routing
report_check_types -max_slew -violators

route_detail
