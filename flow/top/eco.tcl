source flow/top/layer_rc.tcl

# a repair round runs below these extracted slacks. it is off on the top: an
# incremental round (80 hold and 6 slew buffers, 2,080 nets rerouted) walked
# the whole die in each detailed route pass at the pace of a full route, and
# after 70 minutes, at 928 markers, stopped on a pin without an access point
# (cinit[11]/SI, DRT-1231), so its retry began the route again (run
# top_route_d). rerouting every net, as the tile's round does, costs the top's
# detailed route of about 100 minutes
set repair_round 0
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
