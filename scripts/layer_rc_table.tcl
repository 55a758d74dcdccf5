source flow/platform.tcl
set ::clock_tree_built 1
load_stage final.odb
set_propagated_clock [all_clocks]
set out $::env(RC_TABLE)

# the estimate that repairs see
global_route -congestion_iterations 100
estimate_parasitics -global_routing
set estimate [dict create]
foreach net [get_nets *] {
  dict set estimate [get_full_name $net] [list [rsz::sum_parasitic_network_resist $net] \
    [$net wire_capacitance [sta::cmd_scene] max]]
}

# the extraction of the routed wires
read_spef $build/final.spef

# one row a net: estimate, extraction and the global route's length on each layer
set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    lappend layers [list [$layer getNumber] [$layer getName]]
  }
}
set handle [open $out w]
puts $handle "net,type,estimate_res,estimate_cap,extracted_res,extracted_cap,[join [lmap entry $layers {lindex $entry 1}] ,]"
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  set type [$db_net getSigType]
  if {$type ne "SIGNAL" && $type ne "CLOCK"} continue
  set name [get_full_name $net]
  lassign [dict get $estimate $name] estimate_res estimate_cap
  set extracted_res [rsz::sum_parasitic_network_resist $net]
  set extracted_cap [$net wire_capacitance [sta::cmd_scene] max]
  set lengths [grt::route_layer_lengths $db_net]
  set row [list $name [string tolower $type] [format %.4e $estimate_res] [format %.4e $estimate_cap] \
    [format %.4e $extracted_res] [format %.4e $extracted_cap]]
  foreach entry $layers {
    lappend row [format %.3f [ord::dbu_to_microns [lindex $lengths [lindex $entry 0]]]]
  }
  puts $handle [join $row ,]
}
close $handle
puts "wrote $out"
