source flow/platform.tcl
source flow/top/layer_rc.tcl
set static_ports {scan_en 0 test_mode 0}
# the global route's hold margin of the base (flow/top/route.tcl), which
# covers the estimate's error against extraction
set hold_margin 15
set setup_margin 10
set repeater_spacing 150

set ::clock_tree_built 1
load_stage 5_scan.odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
free_static_ports
set_wire_rc -clock -resistance 1.93005e-02 -capacitance 1.71593e-01
estimate_parasitics -placement

# the new logic alone is repaired
# only nets that a new cell drives may take buffers. every other net of the
# base is kept, and with it every driver of the base, which the repair would
# otherwise resize for the base's own paths: the placement's estimate reads
# them tens of picoseconds worse than their extraction (run eco_route_a)
proc new_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbStringProperty_find $inst eco_stage] ne "NULL"} {
      lappend insts $inst
    }
  }
  return $insts
}

set changed_registers {}
set handle [open $build/reports/2_patch.txt]
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] eq "changed"} {
    lappend changed_registers [lindex [split $line " "] 1]
  }
}
close $handle

set open_nets {}
foreach inst [new_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "SIGNAL"} {
      lappend open_nets [$net getName]
    }
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set_dont_touch [get_nets *]
unset_dont_touch [get_nets $open_nets]
puts "repair: [llength [new_insts]] new cells, [llength $open_nets] nets open to repair"
report_stage 6_repair_before 5

# repeaters and hold, on the placement's estimate
repair_design -max_wire_length $repeater_spacing -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin
set_kit_dont_use

# setup by sizing the new cells alone
# synthesis mapped the new cones without the ports' budgets, so a cone from
# m_axis_det_tready needs larger cells. buffering is left out, since the
# resizer stops where a buffer would go before a load of the base
set_dont_touch [get_cells *]
foreach inst [new_insts] {
  unset_dont_touch [get_cells [$inst getName]]
}
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap \
  -skip_buffer_removal -max_passes 10
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# the repair's own cells take the new cells' prefix
set count 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  $inst rename eco_repair_[incr count]
  odb::dbStringProperty_create $inst eco_stage repair
}
puts "repair: $count cells added"

# legalization of the new cells alone
remove_fillers
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[odb::dbStringProperty_find $inst eco_stage] ne "NULL" || [$inst isFixed]} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
place_fillers

estimate_parasitics -placement
hold_static_ports
report_stage 6_repair 5
set endpoints {}
foreach inst [new_insts] {
  if {[$inst findITerm D] ne "NULL"} {
    lappend endpoints [get_pins [$inst getName]/D]
  }
}
foreach name $changed_registers {
  lappend endpoints [get_pins $name/D]
}
tee -file $build/reports/6_repair.txt -append -quiet [list report_checks -path_delay max -to $endpoints -format full -digits 1]
tee -file $build/reports/6_repair.txt -append -quiet [list report_checks -path_delay min -to $endpoints -format full -digits 1]
global_connect
save_stage 6_repair
