source flow/platform.tcl
set static_ports {scan_en 0 test_mode 0}
set ::clock_tree_built 1
load_stage $::env(STAGE_DB)
set_propagated_clock [all_clocks]
free_static_ports

# parasitics
# estimate: global route again on the routed netlist and the estimate that
# global route's repair reads. extracted: the stage's SPEF
if {$::env(PARASITICS) eq "estimate"} {
  source flow/top/layer_rc.tcl
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
} else {
  read_spef $::env(SPEF)
}

# hold slack of every endpoint under the limit, at the one corner loaded
set limit 100.0
set out [open $::env(SLACKS) w]
puts $out "endpoint\tslack"
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit] {
  puts $out [format "%s\t%.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $out
