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

# hold at the SRAMs' inputs came out up to 35.5 ps worse on the extracted
# wires than on the global-route estimate, against 8.3 ps for 99% of the other
# endpoints (run top_route_d): each SRAM's clock buffer sits at the far end of
# its branch, and the estimate gives the pins' own wires more delay than they
# have. the repair sees 25 ps more hold uncertainty at the SRAMs' clock pins.
# a pin's own uncertainty replaces the clock's, so setup is given again
set sram_extra_hold 25
rename load_stage load_stage_of_flow
proc load_stage {odb} {
  load_stage_of_flow $odb
  set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] \
    -filter "direction == input && lib_pin_name =~ *clk"]
  set_clock_uncertainty -setup 30 $sram_clock_pins
  set_clock_uncertainty -hold [expr {8 + $::sram_extra_hold}] $sram_clock_pins
  puts "hold uncertainty of [llength $sram_clock_pins] SRAM clock pins raised by $::sram_extra_hold ps"
}

# the kit's delay cells are freed for hold repair here too, as in the clock
# tree stage: an SRAM input needs about 50 ps, one HB4xp67 where BUFx2 took
# two to four, and global route put 5,636 BUFx2 into release 1.0's top
rename repair_timing repair_timing_of_flow
proc repair_timing {args} {
  if {"-hold" ni $args} {
    return [repair_timing_of_flow {*}$args]
  }
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
  repair_timing_of_flow {*}$args
  set_kit_dont_use
}

# detailed route
set droute_iterations 64

# static ports and their value in the constraints' mode
set static_ports {scan_en 0 test_mode 0}
