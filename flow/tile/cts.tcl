# clock tree
# LVT BUFx12 from the north-edge pin to the flops and the five clock gates.
# leaves take up to 30 flops within 60 um, which keeps the gated window
# branch at three levels below its gate
set tree_root_buffer BUFx12_ASAP7_75t_L
set tree_buffers {BUFx12_ASAP7_75t_L}
set tree_clock_gate ICGx3_ASAP7_75t_L
# the builder's dummy loads stop it with CTS-0118 on this database, although
# their cell is in the library
set tree_args {-dont_use_dummy_load -sink_clustering_size 30 -sink_clustering_max_diameter 60}

# repair
# hold is repaired at SS and FF with a few ps to spare, since hold inside a
# tile reads worse in flat timing than alone
set setup_margin 5
set hold_margin 5
set repair_timing_args {-max_utilization 80}

# static ports and their value in the constraints' mode
set static_ports {scan_en 0}
