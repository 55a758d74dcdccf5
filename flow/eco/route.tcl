source flow/platform.tcl
source flow/top/route.tcl
read_db $build/6_repair.odb
read_kit_libs
set_kit_layers
set block [ord::get_db_block]
remove_fillers

# touched nets
# every net of a new cell, and every net that lost a pin in the patch, gets
# new guides and a new route. the other nets keep their wires
set touched [dict create]
foreach inst [$block getInsts] {
  if {[odb::dbStringProperty_find $inst eco_stage] eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[odb::dbBoolProperty_find $net eco_touched] ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

# the incremental global route follows only the edits that it sees, and the
# earlier stages made theirs in sessions of their own. each touched net is
# therefore built again inside the incremental route, as a new net that takes
# over the old one's pins, rule and name
global_route -start_incremental
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    incr destroyed
  }
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  set rule [$net getNonDefaultRule]
  set type [$net getSigType]
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach bterm $bterms {
    $bterm connect $net
  }
  dict set touched $name $net
}
global_route -end_incremental -congestion_report_file $build/reports/7_1_congestion.rpt
puts "route: [dict size $touched] nets touched, $destroyed with wires destroyed"

set unguided 0
dict for {name net} $touched {
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
    puts "route: $name has no guides"
  }
}
if {$unguided > 0} {
  error "route: $unguided touched nets have no guides"
}

# the clock tree's non-default rule (double spacing) comes off every net whose
# wires are kept, which are held to the LEF's spacing as sign-off holds them.
# with the rule on, the router met its own spacing against the kept wires'
# pins and rails (run top_markers_a)
set ndr_off 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_off
  }
}
puts "route: non-default rule taken off the kept wires of $ndr_off nets"

set start [clock seconds]
set_routing_layers -signal M2-$::env(MAX_LAYER)
detailed_route -output_drc $build/reports/7_2_route_drc.rpt -droute_end_iter $droute_iterations -verbose 1
puts "route: detailed route [expr {[clock seconds] - $start}] s"
global_connect
save_stage 7_2_route
