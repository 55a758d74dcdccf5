# a repair round runs below these extracted slacks. it is off on the top:
# rerouting every net, as the tile's round does, costs the top's detailed
# route of about 100 minutes, and an incremental round passed pin access but
# walked the whole die in its first pass at about the same pace (run
# top_eco_a)
set repair_round 0
set reroute_all 0
set setup_target 0
set hold_target 0

# repair
set slew_margin 10
set cap_margin 10
set setup_margin 3
set hold_margin 3
set repair_timing_args {-max_utilization 90}
# nets of cells within this many um of a changed cell are rerouted too
set neighbour_reach 1.0

# static ports and their value in the constraints' mode
set static_ports {scan_en 0 test_mode 0}
