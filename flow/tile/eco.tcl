# a repair round runs below these extracted slacks. it is off on the tile:
# its detailed route stops with DRT-1231 on u_window/staging[62]/SE, a pin
# that the full route reached, even with the neighbours' nets rerouted
set repair_round 0
set setup_target 0
set hold_target 0

# repair
set slew_margin 10
set cap_margin 10
set setup_margin 3
set hold_margin 3
set repair_timing_args {-max_utilization 80}

# static ports and their value in the constraints' mode
set static_ports {scan_en 0}
