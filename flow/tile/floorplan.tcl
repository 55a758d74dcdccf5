source flow/platform.tcl
read_kit_lefs
read_kit_libs
read_verilog $build/1_synth.v
link_design $design
read_sdc $::env(SDC)
set_kit_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# outline
# the core holds the synthesized cells at the starting utilization, in a
# 1.25:1 rectangle whose long side is the north (spine) edge. its width is a
# multiple of 0.432 um (8 sites and 9 M5 tracks) and its height a multiple of
# two rows, so the top can place mirrored copies on the same tracks
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization 0.54
set aspect 1.25
set core_area [expr {$cell_area / $utilization}]
set core_height [snap [expr {sqrt($core_area / $aspect)}] 0.54]
set core_width [snap [expr {$aspect * $core_height}] 0.432]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

set outline [open $build/reports/2_outline.txt w]
puts $outline [format "cell area      %10.1f um2" $cell_area]
puts $outline [format "utilization    %10.2f" $utilization]
puts $outline [format "core           %10.3f x %.3f um" $core_width $core_height]
puts $outline [format "die            %10.3f x %.3f um" $die_width $die_height]
puts $outline [format "aspect         %10.3f" [expr {$core_width / $core_height}]]
puts $outline [format "start density  %10.3f" [expr {$cell_area / ($core_width * $core_height)}]]
close $outline
puts [exec cat $build/reports/2_outline.txt]

# tap cells
# a tap every 50 um along a row, staggered by 25 um between rows, and one at
# each row end keeps every site within 25 um of a tap in its own row
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# one tie cell for each tied pin
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

source flow/tile/pins.tcl
source flow/tile/regions.tcl

save_stage 2_floorplan
