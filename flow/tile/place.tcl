# global placement
# every unit is placed in its own region at the floorplan's region density
# (about 0.66), and timing-driven sizing grows cells by up to 10%, so the
# target density leaves room above both
set place_density 0.76
set place_padding 0
set global_placement_args {}

# repair
set slew_margin 10
set cap_margin 10
set setup_margin 0
set repair_timing_args {-max_utilization 80}

# static ports and their value in the constraints' mode
set static_ports {scan_en 0}
