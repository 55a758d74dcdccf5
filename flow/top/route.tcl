source flow/top/layer_rc.tcl

# repair after global route
# the broadcast buses to the far tiles, 200 um and more side by side through
# the spine, extracted at about 1.45 times the estimate that the repair saw
# (60.8 fF against 42.0 fF on net6807, 219 um of M4 to u_tile7), and 45 pins
# that met 288 ps here took up to 407 ps at SS (run top_route_b). the fit of
# layer capacitance leaves those nets' coupling out, so they take repeaters
# at a planned spacing in the clock tree stage instead of a margin on every net
set slew_margin 10
set cap_margin 10
set setup_margin 5
# hold met with 5.0 ps to spare on global-route parasitics and missed by
# 6.7 ps at FF on the extracted wires (run top_route_b), so the margin covers
# the 11.7 ps lost between them
set hold_margin 15
set repair_timing_args {-max_utilization 90}

# detailed route
set droute_iterations 64

# static ports and their value in the constraints' mode
set static_ports {scan_en 0 test_mode 0}
