source flow/platform.tcl
source flow/top/layer_rc.tcl
source flow/top/clock_rc.tcl
set static_ports {scan_en 0 test_mode 0}

# repair after the tree
# a stage of its own, on the tree stage's database as saved, since the
# resizer met pins of the timer's older netlist after the chains were stitched
# again in the same session (ORD-2018)
set setup_margin 5
set hold_margin 5
set repair_timing_args {-max_utilization 90}
# the FIFO entries take the stream ports with no register between, so every
# stream bit needs hold delay against the gated entry clocks, and the SRAM
# inputs need about 50 ps each. the resizer's default of 20% of the
# instances in buffers is too few for both
set hold_buffer_percent 60
set ::clock_tree_built 1
load_stage 6_cts_tree.odb
set_propagated_clock [all_clocks]
free_static_ports
set_wire_rc -clock {*}$top_clock_wire_rc
estimate_parasitics -placement

# repeaters on the spine's long nets
# the broadcast buses extracted at about 0.275 fF/um on their 200 um parallel
# runs, 1.45 times the estimate, so a BUFx2 that met 288 ps here on 219 um
# took 407 ps at SS after routing (run top_route_b). a repeater at least
# every 150 um holds such a run under 45 fF, where BUFx2 stays under 320 ps
set repeater_spacing 150
repair_design -max_wire_length $repeater_spacing -slew_margin 10 -cap_margin 10
adopt_buffers
detailed_placement
estimate_parasitics -placement

# timing repair
repair_timing -setup -setup_margin $setup_margin {*}$repair_timing_args
# the kit's delay cells (HB*xp67), which the platform bars with the other
# fractional drives, are freed for hold repair only: one gives the 20 to 50 ps
# that an SRAM input or a FIFO entry needs, where BUFx2 took two to five. on
# the tree of run top_cts_a before repair, 3,066 insertions against 7,620
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$repair_timing_args
set_kit_dont_use
finish_clock_tree
