source flow/top/layer_rc.tcl

# a repair round runs below these extracted slacks. only the changed cells'
# nets and their neighbours' are rerouted: rerouting every net, as the tile's
# round does, would cost the top's detailed route of about 100 minutes, and an
# incremental round on run top_route_b's database passed pin access
set repair_round 1
set reroute_all 0
set setup_target 0
set hold_target 0

# repair
set slew_margin 10
set cap_margin 10
set setup_margin 3
set hold_margin 5
set repair_timing_args {-max_utilization 90}
# nets of cells within this many um of a changed cell are rerouted too
set neighbour_reach 1.0

# static ports and their value in the constraints' mode
set static_ports {scan_en 0 test_mode 0}
