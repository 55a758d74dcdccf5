# a repair round runs below these extracted slacks. it is off for now:
# on the tile its detailed route stopped with DRT-1231 (a pin without an
# access point) after 437,022 markers in its first pass
set repair_round 0
set setup_target 0
set hold_target 0

# repair
set setup_margin 3
set hold_margin 3
set repair_timing_args {-max_utilization 90}

# static ports and their value in the constraints' mode
set static_ports {scan_en 0 test_mode 0}
