# repair after global route
# the broadcast buses run 200 um and more side by side through the spine, and
# their extracted capacitance per um came out about 1.45 times the estimate
# that the repair saw (60.8 fF against some 40 fF on place6808's 219 um to
# u_tile7): 45 pins met 288 ps here and took up to 407 ps at SS after routing
# (run top_route_b). the repair therefore aims 30% under the limit
set slew_margin 30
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
