# repair after global route
set slew_margin 10
set cap_margin 10
set setup_margin 5
set hold_margin 5
set repair_timing_args {-max_utilization 90}

# detailed route
set droute_iterations 64

# static ports and their value in the constraints' mode
set static_ports {scan_en 0 test_mode 0}
