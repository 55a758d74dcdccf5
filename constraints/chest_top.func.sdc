# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fft_clk
create_clock -name fft_clk -period 1356.3 [get_ports fft_clk]
set_clock_uncertainty -setup 30 [get_clocks fft_clk]
set_clock_uncertainty -hold 8 [get_clocks fft_clk]

# functional mode holds the scan enable and the test mode at 0
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM models are characterised at the typical corner only, so they carry 10% at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fft_outside [at_mean_arrival fft_clk]

# FFT streams
set stream_inputs [get_ports {s_axis_fft*_tdata* s_axis_fft*_tvalid s_axis_fft*_tuser s_axis_fft*_tlast}]
set_input_delay {*}$fft_outside -max 610 $stream_inputs
set_input_delay {*}$fft_outside -min 0 $stream_inputs
set_output_delay {*}$fft_outside -max 610 [get_ports s_axis_fft*_tready]
set_output_delay {*}$fft_outside -min 0 [get_ports s_axis_fft*_tready]

# detector stream
set_input_delay {*}$core_outside -max 500 [get_ports m_axis_det_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_det_tready]
set detector_outputs [get_ports {m_axis_det_tdata* m_axis_det_tvalid m_axis_det_tuser* m_axis_det_tlast}]
set_output_delay {*}$core_outside -max 500 $detector_outputs
set_output_delay {*}$core_outside -min 0 $detector_outputs

# scan chains, 20 and 21 on fft_clk and the rest on core_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set fft_scan_in [get_ports {scan_in[20] scan_in[21]}]
set fft_scan_out [get_ports {scan_out[20] scan_out[21]}]
set_input_delay {*}$core_outside -max 500 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 500 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fft_outside -max 500 $fft_scan_in
set_input_delay {*}$fft_outside -min 0 $fft_scan_in
set_output_delay {*}$fft_outside -max 500 $fft_scan_out
set_output_delay {*}$fft_outside -min 0 $fft_scan_out

# raw resets
# core_rst_n and fft_rst_n are asynchronous and reach only the first stages of the
# reset synchronizers, so their paths are bounded instead of timed against a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fft_rst_n}]
# no hold check on the asynchronous resets: the synchronizers take any arrival
set_false_path -hold -from [get_ports {core_rst_n fft_rst_n}]

# crossings between fft_clk and core_clk
# The clocks are asynchronous. Every crossing ends in a synchronizer, or is a Gray-coded FIFO
# pointer or a FIFO word that is held until its pointer has crossed, so the paths are bounded
# to one core_clk period, which keeps the Gray bits within one sampling edge of each other.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fft_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fft_clk]
# no hold check across the asynchronous clocks, whose edges have no fixed relation
set_false_path -hold -from [get_clocks fft_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fft_clk]
