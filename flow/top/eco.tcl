source flow/platform.tcl
source flow/top/layer_rc.tcl

# the top's last violations are repaired by threshold swaps, which keep each
# cell's outline and pins, so every wire stays as routed. a net that still
# misses the slew limit takes a repeater on sites that fillers held, and only
# its two halves are routed again: an ECO round that legalized new buffers
# among the placed cells rerouted 2,080 nets at the pace of the full detailed
# route and restarted on a pin without an access point after 70 minutes (run
# top_route_d)
set hold_target 1.0
set setup_target 1.0
set setup_keep 5.0
set hold_keep 5.0
set slvt_share_limit 0.30
set max_passes 6

# static ports and their value in the constraints' mode
set static_ports {scan_en 0 test_mode 0}

set ::clock_tree_built 1
load_stage 7_3_fill.odb
set_propagated_clock [all_clocks]

# parasitics
# each corner reads the SPEF on its own
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/7_3_fill.spef
}
hold_static_ports
report_stage 8_eco_before 5
free_static_ports

# threshold steps
# SL is the fastest and R the slowest. flops, clock gates and the clock tree
# keep their cells
proc swap_candidate {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0 || [get_property $pin direction] ne "output"} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[regexp {^(SDF|DFF|ICG)} $master] || [string match clk* [get_full_name $cell]]
      || [string match clock_* [get_full_name $cell]]} {
    return ""
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master]} {
    return ""
  }
  return $cell
}

proc vt_step {cell direction} {
  set master [get_property $cell ref_name]
  regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt
  set order {SL L R}
  set index [expr {[lsearch $order $vt] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  return $stem[lindex $order $index]
}

proc slvt_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# a swap stays only where the cell's output keeps the other check's margin
# and, for timing swaps, the kit libraries' slew limit of 320 ps
set slew_limit 320.0

proc try_swap {cell target keep_property keep {check_slew 1}} {
  set before [get_property $cell ref_name]
  replace_cell $cell $target
  set pin [get_pins -of_objects $cell -filter "direction == output"]
  set slew 0.0
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $load slew_max])}]
  }
  if {[get_property $pin $keep_property] < $keep || ($check_slew && $slew > $::slew_limit)} {
    replace_cell $cell $before
    return 0
  }
  if {[string match *_SL $target]} {
    incr ::slvt_cells
  } elseif {[string match *_SL $before]} {
    incr ::slvt_cells -1
  }
  return 1
}

# a path's endpoint and its cells that may be swapped, from the endpoint
# back. they are read at once, since a swap invalidates the path
proc path_work {paths} {
  set work {}
  foreach path $paths {
    set cells {}
    foreach point [lreverse [lrange [get_property $path points] 1 end]] {
      set cell [swap_candidate [get_property $point pin]]
      if {$cell ne ""} {
        lappend cells $cell
      }
    }
    lappend work [list [get_property $path endpoint] $cells]
  }
  return $work
}

# the SLVT share counts logic cells, not fillers, taps or macros
set cells_total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    incr cells_total
  }
}
set slvt_cells [slvt_count]
set swaps [dict create hold 0 setup 0 slew 0]

# hold
# each endpoint under the target takes slower cells along its worst path,
# from the endpoint back, while the setup margin at each cell holds
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  set work [path_work [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_target]]
  if {[llength $work] == 0} break
  set changed 0
  foreach item $work {
    lassign $item endpoint cells
    foreach cell $cells {
      if {[get_property $endpoint slack_min] >= $hold_target} break
      set target [vt_step $cell slower]
      if {$target eq ""} continue
      if {[try_swap $cell $target slack_max $setup_keep]} {
        dict incr swaps hold
        incr changed
      }
    }
  }
  puts "eco: hold pass $pass, [llength $work] endpoints under $hold_target ps, $changed cells slower"
  if {$changed == 0} break
}

# setup
# the reverse, with the hold margin kept and SLVT held under its share
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  set work [path_work [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_target]]
  if {[llength $work] == 0} break
  set changed 0
  foreach item $work {
    lassign $item endpoint cells
    foreach cell $cells {
      if {[get_property $endpoint slack_max] >= $setup_target} break
      set target [vt_step $cell faster]
      if {$target eq ""} continue
      if {[string match *_SL $target] && $slvt_cells + 1 > $slvt_share_limit * $cells_total} continue
      if {[try_swap $cell $target slack_min $hold_keep]} {
        dict incr swaps setup
        incr changed
      }
    }
  }
  puts "eco: setup pass $pass, [llength $work] endpoints under $setup_target ps, $changed cells faster"
  if {$changed == 0} break
}

# slew
# the driver of each net with a slew violation takes a faster threshold,
# which drives harder
proc slew_violating_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set nets {}
  foreach line [split $report \n] {
    if {[llength $line] >= 4 && [lindex $line end] eq "(VIOLATED)"} {
      set pins [get_pins -quiet [lindex $line 0]]
      if {[llength $pins] == 0} {
        error "eco: slew report line not read: $line"
      }
      set net [get_full_name [get_nets -of_objects $pins]]
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  return $nets
}

set drivers {}
foreach net [slew_violating_nets] {
  foreach driver [get_pins -of_objects [get_nets $net] -filter "direction == output"] {
    set cell [swap_candidate $driver]
    if {$cell ne ""} {
      lappend drivers $cell
    }
  }
}
foreach cell $drivers {
  while {[set target [vt_step $cell faster]] ne ""} {
    if {[string match *_SL $target] && $slvt_cells + 1 > $slvt_share_limit * $cells_total} break
    if {![try_swap $cell $target slack_min $hold_keep 0]} break
    dict incr swaps slew
  }
}
puts "eco: threshold swaps: [dict get $swaps hold] for hold, [dict get $swaps setup] for setup,\
  [dict get $swaps slew] for slew; SLVT $slvt_cells of $cells_total cells"

# repeaters
# a net that still misses the slew limit is a long wire loaded by its
# neighbours, not a weak driver. net5851 ran 121 um on M2 beside other M2
# wires, extracted at 35.1 fF (28.2 fF of it coupling) against the 26.0 fF of
# the global-route estimate, and took 364.8 ps at SS with its driver at SLVT
# (run top_route_e). each such net takes one repeater halfway between its
# driver and its loads' centre, on sites that fillers held
set repeater_cell BUFx4f_ASAP7_75t_L
set repeater_reach 20.0

# filler runs of each row, {x0 x1 orient} in database units
proc filler_runs {block} {
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getOrient]]
  }
  set runs [dict create]
  dict for {y fillers} $by_row {
    set list {}
    set run {}
    foreach filler [lsort -integer -index 0 $fillers] {
      lassign $filler x0 x1 orient
      if {[llength $run] && [lindex $run 1] == $x0} {
        lset run 1 $x1
      } else {
        if {[llength $run]} {
          lappend list $run
        }
        set run $filler
      }
    }
    lappend list $run
    dict set runs $y $list
  }
  return $runs
}

# the spot on the site grid nearest to x y that fits the width, or {}
proc free_spot {runs x y width site reach} {
  set best {}
  set best_distance $reach
  dict for {row_y list} $runs {
    if {abs($row_y - $y) > $best_distance} continue
    foreach run $list {
      lassign $run x0 x1 orient
      if {$x1 - $x0 < $width} continue
      set spot [expr {min(max($x, $x0), $x1 - $width)}]
      set spot [expr {$x0 + (($spot - $x0) / $site) * $site}]
      set distance [expr {abs($spot - $x) + abs($row_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $spot $row_y $orient]
      }
    }
  }
  return $best
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set width [[[ord::get_db] findMaster $repeater_cell] getWidth]
set nets [slew_violating_nets]
puts "eco: [llength $nets] nets over the slew limit after the swaps: $nets"
set repeaters 0
if {[llength $nets]} {
  global_route -start_incremental
  foreach net_name $nets {
    set net [$block findNet $net_name]
    set driver {}
    set load_x 0
    set load_y 0
    set loads 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {[$iterm isOutputSignal]} {
        set driver [list $pin_x $pin_y]
      } else {
        set load_x [expr {$load_x + $pin_x}]
        set load_y [expr {$load_y + $pin_y}]
        incr loads
      }
    }
    if {$driver eq "" || $loads == 0} {
      error "eco: net $net_name has no driver or no load among the cells"
    }
    set middle_x [expr {round(([lindex $driver 0] + $load_x / $loads) / 2.0)}]
    set middle_y [expr {round(([lindex $driver 1] + $load_y / $loads) / 2.0)}]
    set spot [free_spot [filler_runs $block] $middle_x $middle_y $width $site \
      [expr {round($repeater_reach * $dbu)}]]
    if {$spot eq ""} {
      puts "eco: no free sites within $repeater_reach um of the middle of $net_name"
      continue
    }
    lassign $spot x y orient

    foreach inst [$block getInsts] {
      if {![string match FILLER* [[$inst getMaster] getName]]} continue
      set box [$inst getBBox]
      if {[$box yMin] == $y && [$box xMax] > $x && [$box xMin] < $x + $width} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbWire_destroy [$net getWire]
    set buffer [insert_buffer -buffer_cell $repeater_cell -net [get_nets $net_name] \
      -buffer_name eco_repeater -net_name eco_repeater_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    set inst [$block findInst [get_full_name $buffer]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "eco: repeater %s on %s at %.3f %.3f um, %.1f um from the middle" [$inst getName] \
      $net_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {double(abs($x - $middle_x) + abs($y - $middle_y)) / $dbu}]]
    incr repeaters
  }
  global_route -end_incremental
}

# the repeaters' nets are routed, the other nets keep their wires, and the
# gaps beside the repeaters take the fillers that the design already uses
if {$repeaters > 0} {
  set_routing_layers -signal M2-$::env(MAX_LAYER)
  detailed_route -output_drc $build/reports/8_eco_drc.rpt -droute_end_iter 64 -verbose 1
  set fillers [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
      dict set fillers $master 1
    }
  }
  filler_placement [dict keys $fillers]
  global_connect
  check_placement -verbose
}

save_stage 8_eco
hold_static_ports
# the parasitics are the routed database's before the repeaters, so the
# repeaters' nets are timed here without their wires
report_stage 8_eco 10
