source flow/platform.tcl
set static_ports {}
source $::env(ROUTE_SETTINGS)

set ::clock_tree_built 1
load_stage 6_cts.odb
set_propagated_clock [all_clocks]
free_static_ports

# global route
# the clock tree's nets are routed first, on M4 and above
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build/reports/7_1_congestion.rpt
estimate_parasitics -global_routing

# repair on global-route parasitics
# the repaired and moved cells' nets are routed again incrementally
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin {*}$repair_timing_args
repair_timing -hold -hold_margin $hold_margin {*}$repair_timing_args
adopt_buffers
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/7_1_congestion_incremental.rpt
check_placement -verbose

estimate_parasitics -global_routing
hold_static_ports
report_stage 7_1_grt 10
global_connect
save_stage 7_1_grt
