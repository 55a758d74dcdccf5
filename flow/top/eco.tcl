source flow/platform.tcl
source flow/top/layer_rc.tcl

# the top's last violations are repaired by threshold swaps alone. the other
# thresholds of a cell have its outline and pins, so every wire stays as
# routed and nothing is routed again. ECO rounds with new buffers and an
# incremental route did not converge: 2,080 rerouted nets restarted on a pin
# without an access point after 70 minutes (run top_route_d), and a single
# repeater left 928 spacing markers after two passes (run top_eco_b)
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
# each corner reads the SPEF on its own. the constraints are read again on the
# extracted tree, since their port budgets count from the mean clock arrival
# taken when they are read
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/7_3_fill.spef
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
hold_static_ports
report_stage 8_eco_before 5
free_static_ports

# threshold steps
# SL is the fastest and R the slowest. clock gates and the clock tree keep
# their cells. flops take a slower threshold for hold and a faster one only as
# drivers of a slew violation, since a faster flop takes hold from its scan
# hop, which can join two flops far apart. a hop with no cell between its
# flops has only its launching flop to slow: u_sched.sample_pass[0] to
# u_ref_seq.zc_write/SI, from a column 1 leaf to one of column 2 59 ps later,
# routed to -2.7 ps of hold at FF (run top_route_i)
proc swap_candidate {pin {flops 0}} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0 || [get_property $pin direction] ne "output"} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {(!$flops && [regexp {^(SDF|DFF)} $master]) || [regexp {^ICG} $master] || [string match clk* [get_full_name $cell]]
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

# a flop's own setup and hold times change with its threshold, so its data
# inputs may fall below neither their slack before the swap nor the targets
proc data_inputs {cell} {
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
    return {}
  }
  return [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
}

proc try_swap {cell target keep_property keep {check_slew 1}} {
  set before [get_property $cell ref_name]
  set inputs [data_inputs $cell]
  set floors {}
  foreach input $inputs {
    lappend floors [expr {min([get_property $input slack_max], $::setup_target)}] \
      [expr {min([get_property $input slack_min], $::hold_target)}]
  }
  replace_cell $cell $target
  set pin [get_pins -of_objects $cell -filter "direction == output"]
  set inputs_kept 1
  foreach input $inputs {setup_floor hold_floor} $floors {
    if {[get_property $input slack_max] < $setup_floor || [get_property $input slack_min] < $hold_floor} {
      set inputs_kept 0
    }
  }
  if {!$inputs_kept || [get_property $pin $keep_property] < $keep
      || ($check_slew && [worst_load_slew [get_nets -of_objects $pin]] > $::slew_limit)} {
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
# back. they are read at once, since a swap invalidates the path. a
# launching flop's output is the path's first point
proc path_work {paths {flops 0}} {
  set work {}
  foreach path $paths {
    set cells {}
    foreach point [lreverse [get_property $path points]] {
      set cell [swap_candidate [get_property $point pin] $flops]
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
    -slack_max $hold_target] 1]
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
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set drivers {}
foreach line [split $report \n] {
  if {[llength $line] >= 4 && [lindex $line end] eq "(VIOLATED)"} {
    set pins [get_pins -quiet [lindex $line 0]]
    if {[llength $pins] == 0} {
      error "eco: slew report line not read: $line"
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pins] -filter "direction == output"] {
      set cell [swap_candidate $driver 1]
      if {$cell ne "" && [lsearch -exact $drivers $cell] < 0} {
        lappend drivers $cell
      }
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

save_stage 8_eco
hold_static_ports
report_stage 8_eco 10
