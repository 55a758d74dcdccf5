create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan enable is a static net, held low in functional mode
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# boundary
# a boundary hop has 1000 ps: 550 on the top's side, 380 on the tile's and 70
# for the clock offset between the levels, so the outside takes 620 ps. the
# minimum is 0 on both sides. an input's outside path starts with the top's
# clock-to-Q, about 25 ps at FF, which covers the 20 ps clock offset
# between the levels, and hold at the top's capturing registers is repaired
# by the top against this tile's timing model
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [get_ports {core_rst_n re_* ref_* ctl_* coef_* scan_in*}]
set outputs [get_ports {est_* scan_out*}]
set_input_delay {*}$outside -max 620 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 620 $outputs
set_output_delay {*}$outside -min 0 $outputs
