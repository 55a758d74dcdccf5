source flow/top/layer_rc.tcl

# global placement
# The spine holds the top's cells at a low utilization. A moderate target
# density keeps each unit beside the pins and macros that it serves instead
# of spreading it along the whole spine.
set place_density 0.55
set place_padding 0
set global_placement_args {}

# repair
# the resizer counts the tiles, 69% of the die, into the utilization that
# its limit is compared with
set slew_margin 10
set cap_margin 10
set setup_margin 0
set repair_timing_args {-max_utilization 90}

# static ports and their value in the constraints' mode
set static_ports {scan_en 0 test_mode 0}
