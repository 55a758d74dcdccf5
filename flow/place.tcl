source flow/platform.tcl
set static_ports {}
source $::env(PLACE_SETTINGS)

if {$::env(PLACE_STEP) eq "global"} {
  load_stage 4_scan.odb
  free_static_ports

  # synthesis buffers are removed so that timing-driven placement and repair
  # buffer the placed nets afresh
  remove_buffers

  global_placement -timing_driven -routability_driven \
    -density $place_density \
    -pad_left $place_padding -pad_right $place_padding \
    {*}$global_placement_args

  if {[info exists ::env(SCAN_STITCH)]} {
    source $::env(SCAN_STITCH)
  }

  # port buffers come after the chains, which give the scan ports their
  # loads and drivers. each is put at its pin and legalized with the rest
  buffer_ports -inputs -outputs
  adopt_buffers
  estimate_parasitics -placement
  hold_static_ports
  report_stage 5_1_gpl
  # buffers from placement and repair get their supply pins here
  global_connect
  save_stage 5_1_gpl
} else {
  load_stage 5_1_gpl.odb
  free_static_ports
  estimate_parasitics -placement

  # electrical repair
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  adopt_buffers
  detailed_placement

  # setup repair
  # setup is repaired against ideal clocks before the tree, once on the
  # legalized placement, and the moved cells are legalized again
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin {*}$repair_timing_args
  adopt_buffers
  detailed_placement
  optimize_mirroring
  check_placement -verbose

  estimate_parasitics -placement
  hold_static_ports
  report_stage 5_2_place 10
  # buffers from placement and repair get their supply pins here
  global_connect
  save_stage 5_2_place

  # congestion estimate
  tee -file $build/reports/5_2_congestion.txt \
    [list global_route -allow_congestion -verbose \
      -congestion_report_file $build/reports/5_2_congestion.rpt]
}
