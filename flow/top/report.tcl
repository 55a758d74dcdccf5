source flow/platform.tcl
load_stage 5_2_place.odb
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines {}

proc line {text} {
  puts $text
  lappend ::lines $text
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# cells and the spine
set cells 0
set taps 0
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
line [format "top cells: %d placed, %.1f um2, and %d taps" $cells $cell_area $taps]
line [format "spine rows: %.1f um2, utilisation %.1f%%" $row_area \
  [expr {100 * ($cell_area + $tap_area) / $row_area}]]

# timing at SS
set overall_worst 1e9
set overall_total 0.0
foreach clock {core_clk fft_clk} {
  set worst 1e9
  set total 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -sort_by_slack] {
    if {[get_name [get_property $path endpoint_clock]] ne $clock} {
      continue
    }
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  line [format "%s setup: worst %.1f ps, total negative %.1f ps" $clock $worst $total]
  set overall_worst [expr {min($overall_worst, $worst)}]
  set overall_total [expr {$overall_total + $total}]
}
line [format "setup at SS: WNS %.1f ps, TNS %.1f ps" $overall_worst $overall_total]
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/5_3_endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $build/reports/5_3_paths.txt
line [exec head -n 20 $build/reports/5_3_endpoints.txt]

# cross-section at column 1 over the estimate SRAMs
set spine_low 1e12
set spine_high 0
foreach row [$block getRows] {
  set spine_low [expr {min($spine_low, [[$row getBBox] yMin])}]
  set spine_high [expr {max($spine_high, [[$row getBBox] yMax])}]
}
foreach inst [$block getInsts] {
  if {[regexp {est_mem1\W} [$inst getName]]} {
    set cut [$inst getBBox]
  }
}
set cut_x [expr {([$cut xMin] + [$cut xMax]) / 2}]
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set left 1e12
  set right -1
  set low 1e12
  set high -1
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
  }
  if {$left < $cut_x && $right > $cut_x && $high >= $spine_low && $low <= $spine_high} {
    incr crossing
  }
}
line [format "nets across the spine at x = %.1f um (u_est_mem1): %d" [um $cut_x] $crossing]

# coefficient reach
set coef_x 0.0
set coef_count 0
foreach inst [$block getInsts] {
  if {[regexp {coef_mem\d} [$inst getName]]} {
    set box [$inst getBBox]
    set coef_x [expr {$coef_x + ([$box xMin] + [$box xMax]) / 2.0}]
    incr coef_count
  }
}
set coef_x [expr {$coef_x / $coef_count}]
set coef_y [expr {($spine_low + $spine_high) / 2.0}]
set farthest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "chest_tile"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[regexp {^coef_data} [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr pins
    }
  }
  set reach [um [expr {abs($sum_x / $pins - $coef_x) + abs($sum_y / $pins - $coef_y)}]]
  set farthest [expr {max($farthest, $reach)}]
}
line [format "coefficient banks to the farthest tile's coefficient pins: %.1f um (Manhattan)" $farthest]

# congestion estimate from the placement step's global route
set handle [open $build/reports/5_2_congestion.txt]
set congestion [read $handle]
close $handle
foreach text [split $congestion "\n"] {
  if {[regexp {^(M\d|Total)\s.*/} $text]} {
    line "global route $text"
  }
}

# grid estimate
# The top's cells count at the default activity, the SRAMs at the
# specification's estimates and each tile at an estimated 15 mW, all at 1.25
# times, fed only at the bump points. The platform leaves M8 and M9 without
# resistance, which stops the analysis, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
set macro_power {chest_tile 0.015 fakeram_256x64 0.003 fakeregfile_128x64 0.002}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {1.25 * [dict get $macro_power $master]}]
  }
}
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  tee -variable grid_text -quiet [list analyze_power_grid -net $net -vsrc $build/bumps_$net.vsrc]
  regexp {Worstcase IR drop: (\S+) V} $grid_text -> drop
  regexp {Total power\s*: (\S+) W} $grid_text -> power
  line [format "grid estimate %s: %.1f mV worst drop (%.2f%% of 0.63 V) at %.1f mW" $net \
    [expr {1000 * $drop}] [expr {100 * $drop / 0.63}] [expr {1000 * $power}]]
}

# layout picture
# The detailed view draws the cells, which are smaller than a pixel here.
set die [$block getDieArea]
set resolution [expr {[um [$die dx]] / 1000.0}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Misc/Detailed view} true} $build/chest_top_place.png

set handle [open $build/reports/5_3_report.txt w]
puts $handle [join $lines "\n"]
close $handle
