source flow/platform.tcl
source $::env(ROUTE_SETTINGS)
read_db $build/7_1_grt.odb

# detailed route
set_routing_layers -signal M2-$::env(MAX_LAYER)
detailed_route -output_drc $build/reports/7_2_route_drc.rpt \
  -droute_end_iter $droute_iterations -verbose 1
save_stage 7_2_route
