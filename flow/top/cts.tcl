source flow/platform.tcl
source flow/top/layer_rc.tcl
source flow/top/clock_rc.tcl
set static_ports {scan_en 0 test_mode 0}
load_stage 5_2_place.odb
free_static_ports
# clock wires take the fitted values of flow/top/clock_rc.tcl
set_wire_rc -clock {*}$top_clock_wire_rc
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# a placed buffer at (x, y) um, from input_net to a new net named after it.
# the net takes a suffix, since the SPEF reader takes a net that bears a
# cell's name for the cell and drops its parasitics (STA-1652)
proc clock_buffer {name master x y input_net} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc centre_of {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# clock buffers and the supply
# rails run only in the rows, and the rows feed them from M5 straps that lie
# 5.4 um apart, VDD and VSS by turns, and stop at each SRAM's halo. a clock
# buffer legalized at a row's end beside an SRAM stood up to 10 um from its
# nearest VDD strap, and the worst static drops of the top under the virus
# were such buffers: 20.0 mV at clock_sram12 and 13 (327.7, 139.05), 19.4 and
# 18.9 mV at two other SRAM buffer pairs, 16 to 17 mV at a column's stacked
# roots and at tree buffers beside an SRAM, where the spine's median drop
# was 2.9 mV (run top_route_b). every clock buffer and clock gate is
# therefore moved along its row to the nearest site whose centre lies within
# supply_reach um of both nets' straps that cross the rows
set supply_reach 3.2

proc row_boxes {} {
  global block
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  return $rows
}

proc row_straps {net_name rows} {
  global block
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] <= [$box getDX]} continue
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y0 [um [$box yMin]]
      set y1 [um [$box yMax]]
      # a strap over an SRAM or its halo crosses no row and feeds no rail
      foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1
        if {$x > $rx0 + 0.2 && $x < $rx1 - 0.2 && $y0 < $ry1 && $y1 > $ry0} {
          lappend straps [list $x $y0 $y1]
          break
        }
      }
    }
  }
  return $straps
}

proc fed_x {x y width} {
  global row_list supply_straps supply_reach
  set rows {}
  foreach row $row_list {
    lassign $row rx0 ry0 rx1 ry1
    if {$y >= $ry0 && $y <= $ry1} {
      lappend rows [list $rx0 $rx1]
    }
  }
  set near {}
  foreach net {VDD VSS} {
    set xs {}
    foreach strap [dict get $supply_straps $net] {
      lassign $strap sx y0 y1
      if {$y >= $y0 && $y <= $y1} {
        lappend xs $sx
      }
    }
    lappend near $xs
  }
  for {set step 0} {$step <= 600} {incr step} {
    foreach sign {1 -1} {
      set candidate [expr {$x + $sign * $step * 0.054}]
      set centre [expr {$candidate + $width / 2}]
      set fed 1
      foreach xs $near {
        set distance 1e9
        foreach sx $xs {
          set distance [expr {min($distance, abs($centre - $sx))}]
        }
        if {$distance > $supply_reach} {
          set fed 0
        }
      }
      if {!$fed} continue
      foreach row $rows {
        lassign $row rx0 rx1
        if {$candidate >= $rx0 && $candidate + $width <= $rx1} {
          return $candidate
        }
      }
    }
  }
  return $x
}

proc feed_clock_buffers {} {
  global block
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(BUF|ICG)} [$master getName]]} continue
    set output [$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set box [$inst getBBox]
    set x [um [$box xMin]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set new_x [fed_x $x $y [um [$master getWidth]]]
    if {abs($new_x - $x) > 0.001} {
      $inst setLocation [dbu $new_x] [$box yMin]
      incr moved
    }
  }
  puts "clock buffers moved beside both supplies' straps: $moved"
}

# clock gates take the tree's threshold and drive before it is built
# their output nets are renamed, since the tree builder does not find names
# with escaped brackets (CTS-0056)
set gate_master [$db findMaster ICGx3_ASAP7_75t_L]
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    set net [[$inst findITerm GCLK] getNet]
    $net rename clock_gated[llength $gated_nets]
    lappend gated_nets $net
  }
}

# free sites
# a buffer asked for over an SRAM or its halo goes to the nearest point
# beside it on the same line. left to legalization, column 2's tap went 48 um
# from its tiles' clock pins and their pins took 88 ps of slew (run top_route_c)
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[string match fake* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [expr {[um [$box xMin]] - 2.2}] [expr {[um [$box yMin]] - 2.2}] \
      [expr {[um [$box xMax]] + 2.2}] [expr {[um [$box yMax]] + 2.2}]]
  }
}

proc blocked {x y width height} {
  global sram_boxes
  foreach box $sram_boxes {
    lassign $box x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

proc free_site {x y width height} {
  set box [blocked $x $y $width $height]
  if {$box eq ""} {
    return [list $x $y]
  }
  # the four sides of the blocking SRAM, nearest first, skipping any that
  # falls on another SRAM
  lassign $box x0 y0 x1 y1
  set candidates {}
  foreach {cx cy} [list [expr {$x0 - $width}] $y $x1 $y $x [expr {$y0 - $height}] $x $y1] {
    lappend candidates [list [expr {abs($cx - $x) + abs($cy - $y)}] $cx $cy]
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate -> cx cy
    if {[blocked $cx $cy $width $height] eq ""} {
      return [list $cx $cy]
    }
  }
  return [list $x $y]
}

proc free_buffer {name master x y input_net} {
  global db
  set cell [$db findMaster $master]
  lassign [free_site [expr {$x - [um [$cell getWidth]] / 2}] $y [um [$cell getWidth]] [um [$cell getHeight]]] x y
  return [clock_buffer $name $master $x $y $input_net]
}

# trunk geometry
# the column taps lie on the spine's centre line between the clock pins of
# each column's two tiles
set core_net [$block findNet core_clk]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "chest_tile"} {
    regexp {tile(\d+)} [$inst getName] -> index
    dict set tiles $index $inst
  }
}
set columns {}
for {set column 0} {$column < 4} {incr column} {
  lassign [centre_of [[dict get $tiles $column] findITerm core_clk]] x_low y_low
  lassign [centre_of [[dict get $tiles [expr {$column + 4}]] findITerm core_clk]] x_high y_high
  lappend columns [expr {($x_low + $x_high) / 2}]
  set centre_y [expr {($y_low + $y_high) / 2}]
}

# sinks of each clock before the tree
# tile pins go to the column taps, and the top's flops and clock gates to the
# nearest column. SRAM clock pins are held apart and hang on the register
# tree after it is built, since the tree builder would give macros a tree of
# their own clocked well ahead of the flops
set column_sinks [dict create 0 {} 1 {} 2 {} 3 {}]
set gate_sinks [dict create 0 {} 1 {} 2 {} 3 {}]
set sram_pins {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "chest_tile"} continue
  if {[string match fake* [$master getName]]} {
    lappend sram_pins $iterm
    continue
  }
  lassign [centre_of $iterm] x y
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $columns $column]) < abs($x - [lindex $columns $nearest])} {
      set nearest $column
    }
  }
  if {[string match ICG* [$master getName]]} {
    dict lappend gate_sinks $nearest $iterm
  } else {
    dict lappend column_sinks $nearest $iterm
  }
}

# fft_clk sinks, all at the west end
set fft_net [$block findNet fft_clk]
set fft_sinks {}
foreach iterm [$fft_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend fft_sinks $iterm
  }
}

# trunk
# a root buffer at the port, repeaters along the centre line to the middle
# of the die, then two equal branches to the middles of columns 0-1 and 2-3
# and two equal ones from each to its column taps, so every tap sits behind
# the same number of stages and length of wire. repeaters stand up to 125 um
# apart, because at 60 um the buffers' own delay made the trunk 420 ps long
set trunk_master BUFx12_ASAP7_75t_L
set repeater_span 125.0
# the branch points lie halfway between the taps where they can stand: a tap
# over an SRAM moves beside it, and a branch laid out on the columns alone
# left column 2's tiles 31 ps after column 0's
set trunk_cell [$db findMaster $trunk_master]
set tap_xs {}
foreach x $columns {
  set free [free_site [expr {$x - [um [$trunk_cell getWidth]] / 2}] $centre_y [um [$trunk_cell getWidth]] \
    [um [$trunk_cell getHeight]]]
  lappend tap_xs [expr {[lindex $free 0] + [um [$trunk_cell getWidth]] / 2}]
}
set left [expr {([lindex $tap_xs 0] + [lindex $tap_xs 1]) / 2}]
set right [expr {([lindex $tap_xs 2] + [lindex $tap_xs 3]) / 2}]
set middle [expr {($left + $right) / 2}]

proc run_to {prefix from_x to_x net} {
  global trunk_master repeater_span centre_y
  set stages [expr {max(1, int(ceil(abs($to_x - $from_x) / $repeater_span)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$from_x + ($to_x - $from_x) * $stage / $stages}]
    set net [free_buffer ${prefix}_$stage $trunk_master $x $centre_y $net]
  }
  return $net
}

set port_net $core_net
foreach iterm [$core_net getITerms] {
  $iterm disconnect
}
set root [clock_buffer clock_trunk_root $trunk_master 1.0 $centre_y $port_net]
set middle_net [run_to clock_trunk_west 1.0 $middle $root]
set left_net [run_to clock_trunk_left $middle $left $middle_net]
set right_net [run_to clock_trunk_right $middle $right $middle_net]
set tap_nets {}
set branch_nets {}
foreach column {0 1 2 3} from [list $left $left $right $right] net [list $left_net $left_net $right_net $right_net] {
  set tap [run_to clock_tap$column $from [lindex $tap_xs $column] $net]
  lappend tap_nets $tap
  lappend branch_nets $net
}

# column branches
# each tap drives three root buffers: one beside each of its two tiles' clock
# pins, in the spine's first or last row, and one for the tree of the top's
# ungated flops nearest to it. the root of its clock gates' tree hangs one
# stage earlier, on the tap's input, because behind the tap the gated flops
# came out 15 ps after the tiles' mean on average and 56 ps at the latest, and
# the tiles were delayed to them (trial of this stage on run top_route_c's
# placement). delay stages are added later ahead of the early branches
set rows_y {}
foreach row [$block getRows] {
  lappend rows_y [um [[$row getBBox] yMin]]
}
set first_row_y [tcl::mathfunc::min {*}$rows_y]
set last_row_y [tcl::mathfunc::max {*}$rows_y]
set register_roots {}
foreach column {0 1 2 3} {
  set x [lindex $columns $column]
  foreach index [list $column [expr {$column + 4}]] row_y [list $first_row_y $last_row_y] {
    set pin [[dict get $tiles $index] findITerm core_clk]
    set tile_net [free_buffer clock_tiles$index BUFx12_ASAP7_75t_L [lindex [centre_of $pin] 0] $row_y \
      [lindex $tap_nets $column]]
    $pin connect $tile_net
  }
  # the register roots sit beside the tap, which may have left the centre
  # line's column position for a free site
  set tap_inst [[[lindex $tap_nets $column] getFirstOutput] getInst]
  lassign [$tap_inst getLocation] tap_x tap_y
  foreach {name sinks input} [list column $column_sinks [lindex $tap_nets $column] \
      gates $gate_sinks [lindex $branch_nets $column]] {
    # a column without clock gates gets no root for them. one left with no
    # load stood on column 0's branch in release 1.0 (clock_gates0)
    if {![llength [dict get $sinks $column]]} continue
    set root_net [free_buffer clock_$name$column BUFx12_ASAP7_75t_L [um $tap_x] [um $tap_y] $input]
    foreach iterm [dict get $sinks $column] {
      $iterm connect $root_net
    }
    lappend register_roots $root_net
  }
}

# fft_clk
# a tap at the port drives the roots of the ungated flops and of the clock
# gates, and the whole tree is later delayed to the core_clk registers
foreach iterm $fft_sinks {
  $iterm disconnect
}
set fft_tap [clock_buffer clock_fft_tap BUFx12_ASAP7_75t_L 1.0 $centre_y $fft_net]
set fft_root [clock_buffer clock_fft_root BUFx12_ASAP7_75t_L 1.0 $centre_y $fft_tap]
set fft_gates [clock_buffer clock_fft_gates BUFx12_ASAP7_75t_L 1.0 $centre_y $fft_tap]
foreach iterm $fft_sinks {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect $fft_gates
  } else {
    $iterm connect $fft_root
  }
}

detailed_placement
estimate_parasitics -placement

# register trees
set clock_nets {}
foreach net [concat $register_roots [list $fft_root $fft_gates] $gated_nets] {
  lappend clock_nets [$net getName]
}
clock_tree_synthesis -clk_nets $clock_nets -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -dont_use_dummy_load -repair_clock_nets

# a leaf whose loads span more than 40 um (width and height) is cut in two at
# the widest gap between them along its longer side, and the far part takes
# a buffer of its own on the leaf's input net. the builder's leaves reach
# 71 um whatever its cluster diameter, and one leaf of the sequencer's gated
# tree drove two groups of flops 50 um apart, whose clock pins took 61.7 ps of
# slew at TT against 60 (run top_route_d)
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set loads {}
  set leaf 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
      break
    }
    lappend loads [list {*}[centre_of $iterm] $iterm]
  }
  if {!$leaf || [llength $loads] < 4} continue
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= 40.0} continue
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $loads]
  set count [llength $sorted]
  set cut 0
  set widest -1.0
  for {set index [expr {$count / 4}]} {$index < $count - $count / 4} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set far [lrange $sorted $cut end]
  lassign [lindex $far 0] x y
  set output [clock_buffer clkbuf_split_$split [[$inst getMaster] getName] $x $y [[$inst findITerm A] getNet]]
  foreach load $far {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $output
  }
  puts [format "%s split: %d of %d loads to clkbuf_split_%d, %.1f um wide, gap %.1f um" \
    [$inst getName] [llength $far] $count $split [expr {$width + $height}] $widest]
  incr split
}

# a tree buffer that drives only registers, gates or macros goes to the
# centre of its loads. the builder puts it at its branch point, and where that
# falls on an SRAM legalization takes it to the row's end: clkbuf_4_2__f of
# column 2 stood beside an SRAM 36 to 44 um from its 16 registers, and their
# clock pins took 74.9 ps of slew at TT against 60 (run top_route_b)
set centred 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} continue
  set leaf 1
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
    lassign [centre_of $iterm] load_x load_y
    set sum_x [expr {$sum_x + $load_x}]
    set sum_y [expr {$sum_y + $load_y}]
  }
  if {!$leaf} continue
  set master [$inst getMaster]
  set x [expr {$sum_x / [llength $loads] - [um [$master getWidth]] / 2}]
  set y [expr {$sum_y / [llength $loads] - [um [$master getHeight]] / 2}]
  $inst setLocation [dbu $x] [dbu $y]
  incr centred
}
puts "tree buffers moved to the centre of their loads: $centred"
set row_list [row_boxes]
set supply_straps [dict create VDD [row_straps VDD $row_list] VSS [row_straps VSS $row_list]]
detailed_placement
feed_clock_buffers
detailed_placement

# SRAM clock pins hang beside the nearest leaf of the core_clk register tree.
# a clock pin of 25 fF on the leaf itself slowed its buffer and put the pin
# 80 ps after the mean of the registers (run top_cts_a), so each pin takes a
# buffer of its own, a sibling of the leaf buffer on the same input net,
# placed just outside the macro's edge nearest to the pin
set fft_loads [dict create]
foreach iterm $fft_sinks {
  dict set fft_loads [[$iterm getInst] getName] 1
}
proc ungated_column {inst} {
  for {set step 0} {$step < 40} {incr step} {
    if {[regexp {^clock_column\d$} [$inst getName]]} {
      return 1
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst $driver
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0 && [ungated_column $inst]} {
    lappend leaves [list [centre_of [$inst findITerm Y]] $net]
  }
}
set sram_buffers 0
foreach iterm $sram_pins {
  lassign [centre_of $iterm] x y
  set best ""
  set best_distance 1e9
  foreach leaf $leaves {
    lassign $leaf location net
    set distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer ""
  foreach candidate [$best getITerms] {
    if {[$candidate isOutputSignal]} {
      set leaf_buffer [$candidate getInst]
    }
  }
  set input_net [[$leaf_buffer findITerm A] getNet]
  set macro [[$iterm getInst] getBBox]
  set edges [list \
    [list [expr {$x - [um [$macro xMin]]}] [expr {[um [$macro xMin]] - 3.0}] $y] \
    [list [expr {[um [$macro xMax]] - $x}] [expr {[um [$macro xMax]] + 1.0}] $y] \
    [list [expr {$y - [um [$macro yMin]]}] $x [expr {[um [$macro yMin]] - 2.0}]] \
    [list [expr {[um [$macro yMax]] - $y}] $x [expr {[um [$macro yMax]] + 1.0}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] -> buffer_x buffer_y
  set output [clock_buffer clock_sram$sram_buffers [[$leaf_buffer getMaster] getName] $buffer_x $buffer_y $input_net]
  incr sram_buffers
  $iterm disconnect
  $iterm connect $output
  puts [format "%s/%s clock from a buffer beside %s, %.1f um from the leaf" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$leaf_buffer getName] $best_distance]
}

detailed_placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
free_static_ports
estimate_parasitics -placement

# balance
# the top's registers of each column are delayed to the tiles' own mean
# insertion behind the same tap, read from the tile's clock tree report, and
# the fft_clk registers to the core_clk registers' mean
proc tile_report {file {kind late}} {
  set prefix [expr {$kind eq "early" ? "early insertion" : "insertion"}]
  set handle [open $file]
  set found {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp "^$prefix +(\[0-9\]+) flops .* mean (\[0-9.\]+) .* max (\[0-9.\]+) ps" $line -> count mean max]} {
      set found [list $count $mean $max]
    }
  }
  close $handle
  if {$found eq ""} {
    error "no $prefix line with a register count, a mean and a max in $file"
  }
  return $found
}
lassign [tile_report $::env(TILE_REPORT)] tile_registers tile_insertion tile_latest
# with both corners loaded the late arrivals are SS's and the early ones FF's,
# so the tile's FF figure is its early insertion
set tile_insertion_ff [lindex [tile_report $::env(TILE_REPORT_FF) early] 1]

proc root_of {iterm} {
  for {set step 0} {$step < 40} {incr step} {
    set net [$iterm getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal] || [$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^clock_(column\d|gates\d|fft_root|fft_gates)$} [$driver getName] -> name]} {
      return $name
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
  }
  return ""
}

# late arrivals are SS's and early ones FF's, since both corners are loaded
proc register_arrivals {{property arrival_max_rise}} {
  set arrivals [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
    set root [root_of $iterm]
    if {$root ne ""} {
      dict lappend arrivals $root [get_property $pin $property]
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# delay stages go in front of a root buffer, beside it
proc add_stages {root count} {
  global block
  set inst [$block findInst clock_$root]
  add_stages_at $inst [$inst findITerm A] clock_$root $count
}

proc add_stages_at {inst input prefix count} {
  global block db
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [$input getNet]
    set index 0
    while {[$block findInst ${prefix}_delay$index] ne "NULL"} {
      incr index
    }
    lassign [$inst getLocation] x y
    set delay [odb::dbInst_create $block [$db findMaster $::delay_master] ${prefix}_delay$index]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    $input disconnect
    [$delay findITerm A] connect $net
    set output [odb::dbNet_create $block ${prefix}_delay${index}_net]
    $output setSigType CLOCK
    [$delay findITerm Y] connect $output
    $input connect $output
  }
}

set delay_master BUFx4_ASAP7_75t_L
set report [open $build/reports/6_cts_balance.txt w]
puts $report [format "tile insertion (mean, from its report) %.1f ps" $tile_insertion]

# each column's three branches meet the latest of them. a branch within half
# a stage (13 ps) of it gets no stage
proc branch_arrivals {column} {
  global tile_insertion
  set arrivals [register_arrivals]
  set pins [list [get_pins u_tile$column/core_clk] [get_pins u_tile[expr {$column + 4}]/core_clk]]
  set tiles [expr {[mean [lmap pin $pins {get_property $pin arrival_max_rise}]] + $tile_insertion}]
  set result [dict create tiles $tiles]
  foreach branch {column gates} {
    if {[dict exists $arrivals $branch$column]} {
      dict set result $branch [mean [dict get $arrivals $branch$column]]
    }
  }
  return $result
}

# a delay stage comes out off from the first one's step, since each drives
# the next one's pin and a longer wire: the fft_clk tree's 12 stages, counted
# from the first, left it 14.9 ps after its target (run top_route_h). once
# the counted stages are in, each delayed branch more than half its step
# from its target loses or gains a stage, for up to three rounds
proc balance {report branches_of targets_of} {
  # every key's arrivals are read before any stage goes in, since a stage
  # on a net that two columns share changes the other column's arrivals
  set arrivals_before [dict create]
  foreach key [dict keys $targets_of] {
    dict set arrivals_before $key [{*}$branches_of $key]
  }
  set first [dict create]
  set latest [dict create]
  foreach key [dict keys $targets_of] {
    set branches [dict get $arrivals_before $key]
    set target [tcl::mathfunc::max {*}[dict values $branches]]
    dict for {branch now} $branches {
      if {$now == $target} {
        dict set latest $key $branch
      }
      if {$target - $now >= 13.0} {
        if {[dict get $targets_of $key $branch] eq "none"} {
          puts $report [format "%s %s: %.1f ps early, with no branch to delay" $key $branch [expr {$target - $now}]]
          continue
        }
        foreach root [dict get $targets_of $key $branch] {
          add_stages $root 1
        }
        dict set first $key $branch $now
      }
    }
  }
  estimate_parasitics -placement
  set steps [dict create]
  dict for {key entries} $first {
    set branches [{*}$branches_of $key]
    set target [dict get $branches [dict get $latest $key]]
    dict for {branch before} $entries {
      set step [expr {[dict get $branches $branch] - $before}]
      dict set steps $key $branch $step
      set count [expr {max(0, round(($target - $before) / $step) - 1)}]
      foreach root [dict get $targets_of $key $branch] {
        add_stages $root $count
      }
      puts $report [format "%s %s: %d stages of %.1f ps toward %.1f ps" $key $branch [expr {$count + 1}] $step $target]
    }
  }
  estimate_parasitics -placement
  for {set round 1} {$round <= 3} {incr round} {
    set changed 0
    dict for {key entries} $steps {
      set branches [{*}$branches_of $key]
      set target [dict get $branches [dict get $latest $key]]
      dict for {branch step} $entries {
        set off [expr {[dict get $branches $branch] - $target}]
        if {abs($off) <= $step / 2} continue
        foreach root [dict get $targets_of $key $branch] {
          if {$off > 0} {
            remove_stage $root
          } else {
            add_stages $root 1
          }
        }
        set changed 1
        puts $report [format "%s %s: %.1f ps off %.1f ps, one stage %s (round %d)" $key $branch $off $target \
          [expr {$off > 0 ? "out" : "in"}] $round]
      }
    }
    if {!$changed} break
    estimate_parasitics -placement
  }
}

# the last delay stage in front of a root buffer is taken out
proc remove_stage {root} {
  global block
  set input [[$block findInst clock_$root] findITerm A]
  set middle [$input getNet]
  set delay [net_driver $middle]
  if {$delay eq "" || ![string match clock_${root}_delay* [$delay getName]]} {
    error "no delay stage in front of clock_$root"
  }
  set upstream [[$delay findITerm A] getNet]
  set middle_name [$middle getName]
  $input disconnect
  delete_instance [get_cells [$delay getName]]
  delete_net [get_nets $middle_name]
  $input connect $upstream
}

# gated branches later than their root
# the builder meets each gate's clock pin at the same time, so a gate with a
# deep tree of its own clocks its flops late: the reference generator's gate
# drives 423 flops through three levels below it. they were the latest
# core_clk registers of the die, 617.7 ps at SS against the limit of 595 ps
# (run make_signoff_d), and on that run's placement they lay 95.5 ps after
# the other flops of their root in this stage.
# before the branches are balanced, each gate of a core_clk gates root whose
# flops' mean lies half a stage (13 ps) or more after the mean of the root's
# other flops moves its clock pin up the builder's tree, toward the root, to
# the net where that difference comes nearest to zero. the gate stays where
# it stands
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc gate_of {iterm} {
  for {set step 0} {$step < 40} {incr step} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc gate_arrivals {} {
  set arrivals [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
    set gate [gate_of $iterm]
    if {$gate ne ""} {
      dict lappend arrivals [$gate getName] [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

# flop clock pins by their root and by their gate
proc grouped_clock_pins {} {
  set by_root [dict create]
  set by_gate [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
    set root [root_of $iterm]
    if {$root eq ""} continue
    dict lappend by_root $root $pin
    set gate [gate_of $iterm]
    if {$gate ne ""} {
      dict lappend by_gate [$gate getName] $pin
    }
  }
  return [list $by_root $by_gate]
}

proc mean_arrival {pins} {
  return [mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
}

# each candidate net is tried in turn and timed again, since the wire to it
# and the gate's load on it change both groups' arrivals
lassign [grouped_clock_pins] root_pins gate_pins
set climbs 0
dict for {name pins} $gate_pins {
  set gate [$block findInst $name]
  set clock_pin [$gate findITerm CLK]
  set root [root_of $clock_pin]
  if {![regexp {^gates\d$} $root]} continue
  set own [dict create]
  foreach pin $pins {
    dict set own $pin 1
  }
  set others {}
  foreach pin [dict get $root_pins $root] {
    if {![dict exists $own $pin]} {
      lappend others $pin
    }
  }
  if {![llength $others]} continue
  set late [expr {[mean_arrival $pins] - [mean_arrival $others]}]
  if {$late < 13.0} continue
  set start [$clock_pin getNet]
  set best_net $start
  set best_late $late
  set best_levels 0
  set net $start
  set levels 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} break
    set net [[$driver findITerm A] getNet]
    if {[net_driver $net] eq ""} break
    incr levels
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set now [expr {[mean_arrival $pins] - [mean_arrival $others]}]
    if {abs($now) < abs($best_late)} {
      set best_net $net
      set best_late $now
      set best_levels $levels
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best_net
  estimate_parasitics -placement
  puts $report [format "gate %s (%s, %d flops): %.1f ps after the root's other flops, %d levels up, then %+.1f ps" \
    $name $root [llength $pins] $late $best_levels $best_late]
  if {$best_levels > 0} {
    incr climbs
  }
}
puts $report "clock gates moved up their tree: $climbs"
estimate_parasitics -placement
set targets [dict create]
foreach column {0 1 2 3} {
  dict set targets $column [dict create tiles [list tiles$column tiles[expr {$column + 4}]] column column$column \
    gates gates$column]
  puts $report "column $column before: [branch_arrivals $column]"
}
balance $report branch_arrivals $targets
foreach column {0 1 2 3} {
  puts $report "column $column after: [branch_arrivals $column]"
}

# clock gates
# the builder meets each gate's clock pin at the same time, so a gate with a
# small tree below it clocks its flops early: the earliest flops of the top
# were a column's gated read slots, 59 ps before the tiles' mean (run
# top_route_b). each gate whose flops' mean lies a stage or more ahead of
# its column's tiles gets delay stages in front of its clock pin
set column_targets [dict create]
foreach column {0 1 2 3} {
  dict set column_targets gates$column [dict get [branch_arrivals $column] tiles]
}
set gate_stages 0
dict for {name values} [gate_arrivals] {
  set gate [$block findInst $name]
  set root [root_of [$gate findITerm CLK]]
  if {![dict exists $column_targets $root]} continue
  set early [expr {[dict get $column_targets $root] - [mean $values]}]
  set count [expr {int(round($early / 25.0))}]
  if {$count > 0} {
    add_stages_at $gate [$gate findITerm CLK] clock_gate_[string map {. _ \[ _ \] _ \\ {}} $name] $count
    incr gate_stages $count
    puts $report [format "gate %s (%s, %d flops): %.1f ps early, %d stages" $name $root [llength $values] $early $count]
  }
}
puts $report "delay stages in front of clock gates: $gate_stages"
estimate_parasitics -placement

# spread of the top's core_clk flops, by root
set all_values {}
dict for {root values} [register_arrivals] {
  if {[string match fft* $root]} continue
  lappend all_values {*}$values
  puts $report [format "%-8s %5d flops  min %6.1f  mean %6.1f  max %6.1f ps" $root [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}
puts $report [format "top core_clk flops: min %.1f  max %.1f ps" [tcl::mathfunc::min {*}$all_values] \
  [tcl::mathfunc::max {*}$all_values]]

# fft_clk: its ungated flops to its gated ones, then the whole tree to the
# mean of every core_clk register, the tiles' included, each tile's at its
# clock pin plus the tile's mean insertion. the top's core_clk registers
# alone came out 8.9 ps after that mean (run make_signoff_d). the delay
# stages are cells and much of the core_clk trunk is wire, so the offset of the
# two means moves between the corners: +45.2 ps at SS and +4.5 ps at FF in
# run make_signoff_d, against a limit of 30 ps at each. the tree is
# therefore delayed until the sum of the SS offset of the late arrivals and
# the FF offset of the early ones comes nearest to zero, where the worse of
# the two is near its smallest
proc fft_arrivals {key} {
  set arrivals [register_arrivals]
  return [dict create root [mean [dict get $arrivals fft_root]] gates [mean [dict get $arrivals fft_gates]]]
}
balance $report fft_arrivals [dict create fft [dict create root fft_root gates fft_gates]]

proc core_and_fft_at {property insertion} {
  global tiles tile_registers
  set arrivals [register_arrivals $property]
  set core_values {}
  foreach column {0 1 2 3} {
    foreach branch {column gates} {
      if {[dict exists $arrivals $branch$column]} {
        lappend core_values {*}[dict get $arrivals $branch$column]
      }
    }
  }
  set sum [tcl::mathop::+ {*}$core_values]
  set count [llength $core_values]
  foreach tile [dict values $tiles] {
    set pin [get_pins [$tile getName]/core_clk]
    set sum [expr {$sum + $tile_registers * ([get_property $pin $property] + $insertion)}]
    incr count $tile_registers
  }
  set fft_values [concat [dict get $arrivals fft_root] [dict get $arrivals fft_gates]]
  return [list [expr {$sum / $count}] [mean $fft_values]]
}

proc core_and_fft {key} {
  global tile_insertion tile_insertion_ff
  lassign [core_and_fft_at arrival_max_rise $tile_insertion] core_ss fft_ss
  lassign [core_and_fft_at arrival_min_rise $tile_insertion_ff] core_ff fft_ff
  return [dict create core [expr {$core_ss + $core_ff}] fft [expr {$fft_ss + $fft_ff}]]
}

proc fft_offsets {} {
  global tile_insertion tile_insertion_ff
  lassign [core_and_fft_at arrival_max_rise $tile_insertion] core_ss fft_ss
  lassign [core_and_fft_at arrival_min_rise $tile_insertion_ff] core_ff fft_ff
  return [format "SS core %.1f fft %.1f (%+.1f), FF core %.1f fft %.1f (%+.1f) ps" $core_ss $fft_ss \
    [expr {$fft_ss - $core_ss}] $core_ff $fft_ff [expr {$fft_ff - $core_ff}]]
}
puts $report "fft_clk before: [fft_offsets]"
balance $report core_and_fft [dict create all [dict create core none fft fft_tap]]
puts $report "fft_clk after: [fft_offsets]"
close $report
puts [exec cat $build/reports/6_cts_balance.txt]

# the SRAM clock buffers and the delay stages are placed beside the supplies
# as well
detailed_placement
feed_clock_buffers
detailed_placement
estimate_parasitics -placement

# SRAM clock taps
# an SRAM's clock buffer on its leaf's input net clocks the SRAM with the
# flops of that leaf, later than the registers that launch into it, and each
# input has a 50 ps hold check, so in release 1.0 hold repair put about 1,440
# cells on them. the buffer's input moves up its branch toward the column
# tap, a stage at a time, until the clock's lead gained there, read from the
# early arrivals, brings the worst hold of the pins that the clock pin checks
# to sram_hold_target ps, or until the late arrivals say that their setup
# would fall under sram_setup_target ps, or that the SRAM clock pin would
# arrive more than skew_floor ps before the latest core_clk register, tiles'
# registers included, since the skew limit of 100 ps counts the SRAM clock
# pins too. a write clock checks the write pins and a read clock the read
# pins. the target is what global route's repair asks of an SRAM input above
# the 8 ps of uncertainty (its 25 ps of SRAM uncertainty and 15 ps of margin)
# and 5 ps for the estimate's change between the stages. the climb stays on
# the tree builder's nets and the column roots', off the delay stages and the
# tap, whose loads would move the balanced branches
set sram_hold_target 45.0
set sram_setup_target 40.0
set skew_floor 85.0

# the SRAM clock pin that a clock buffer drives
proc sram_clock_pin {buffer} {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# worst hold and setup of the input pins that an SRAM clock pin checks
proc checked_slacks {clock_pin} {
  set clock [[$clock_pin getMTerm] getName]
  set hold 1e9
  set setup 1e9
  foreach pin [get_pins -of_objects [get_cells [[$clock_pin getInst] getName]] -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    set name [get_property $pin lib_pin_name]
    if {$clock eq "clk" || [string index $name 0] eq [string index $clock 0]} {
      set hold [expr {min($hold, [get_property $pin slack_min])}]
      set setup [expr {min($setup, [get_property $pin slack_max])}]
    }
  }
  return [list $hold $setup]
}

set latest 0.0
dict for {root values} [register_arrivals] {
  if {![string match fft* $root]} {
    set latest [expr {max($latest, [tcl::mathfunc::max {*}$values])}]
  }
}
foreach tile [dict values $tiles] {
  set latest [expr {max($latest, [get_property [get_pins [$tile getName]/core_clk] arrival_max_rise] + $tile_latest)}]
}
set earliest [expr {$latest - $skew_floor}]
set sram_report [open $build/reports/6_cts_sram_taps.txt w]
puts $sram_report [format "latest core_clk register %.1f ps at SS, SRAM clock pins from %.1f ps" $latest $earliest]
set moves {}
foreach buffer [$block getInsts] {
  if {![regexp {^clock_sram\d+$} [$buffer getName]]} continue
  set pin [sram_clock_pin $buffer]
  set macro [$pin getInst]
  lassign [checked_slacks $pin] hold setup
  set input [$buffer findITerm A]
  set here [get_pins [$buffer getName]/A]
  set arrival [get_property [get_pins [$macro getName]/[[$pin getMTerm] getName]] arrival_max_rise]
  set net [$input getNet]
  set target $net
  set early 0.0
  set late 0.0
  set stages 0
  while {$hold + $early < $sram_hold_target} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set upper_net [[$driver findITerm A] getNet]
    set upper_driver [net_driver $upper_net]
    if {$upper_driver eq "" || ![regexp {^(clkbuf_|clock_(column|gates)\d+$)} [$upper_driver getName]]} break
    set upper [get_pins [$driver getName]/A]
    set gain_early [expr {[get_property $here arrival_min_rise] - [get_property $upper arrival_min_rise]}]
    set gain_late [expr {[get_property $here arrival_max_rise] - [get_property $upper arrival_max_rise]}]
    if {$setup - $gain_late < $sram_setup_target || $arrival - $gain_late < $earliest} break
    set net $upper_net
    set target $net
    set early $gain_early
    set late $gain_late
    incr stages
  }
  if {$target ne [$input getNet]} {
    lappend moves $input $target
  }
  puts $sram_report [format "%-28s %-14s %d stages up, %5.1f ps earlier at FF, %5.1f at SS: hold %6.1f, setup %6.1f, clock %6.1f ps before" \
    [$macro getName]/[[$pin getMTerm] getName] [$buffer getName] $stages $early $late $hold $setup $arrival]
}
foreach {input net} $moves {
  $input disconnect
  $input connect $net
}
estimate_parasitics -placement
foreach buffer [$block getInsts] {
  if {![regexp {^clock_sram\d+$} [$buffer getName]]} continue
  set pin [sram_clock_pin $buffer]
  lassign [checked_slacks $pin] hold setup
  set clock_pin [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  puts $sram_report [format "%-28s after: hold %6.1f, setup %6.1f, clock %6.1f ps" \
    [[$pin getInst] getName]/[[$pin getMTerm] getName] $hold $setup [get_property $clock_pin arrival_max_rise]]
}
foreach column {0 1 2 3} {
  puts $sram_report "column $column after the taps: [branch_arrivals $column]"
}
close $sram_report
puts [exec cat $build/reports/6_cts_sram_taps.txt]

# scan chains along the tree
# the placement stage stitched the chains on a serpentine before the tree was
# built, so a hop could join flops of two gated subtrees, 50 ps apart at FF
# (u_merge.lane_zero_delay[43]/SI, run top_route_d), and hold repair padded
# 4,889 such SI pins in release 1.0. each chain now takes the flops of one
# leaf in a row. a clock's leaves are cut by their centres into as many bands,
# north to south, as it has chains, and each band is walked east along its
# northern leaves and back west along the others, so that every chain starts
# and ends at its ports on the west edge
proc leaf_order {insts} {
  set clock_of [dict create]
  set chains_of [dict create]
  foreach group $::env(SCAN_CHAINS) {
    regexp {^([^:]+):([0-9]+)-([0-9]+)$} $group -> clock first last
    dict set chains_of $clock [expr {$last - $first + 1}]
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
  }

  # leaves of each clock, by the net on their flops' clock pins
  set leaves [dict create]
  foreach inst $insts {
    set name [$inst getName]
    set clock [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : ""}]
    dict update leaves $clock by_net {
      dict lappend by_net [[[$inst findITerm CLK] getNet] getName] $inst
    }
  }

  set flops {}
  dict for {clock by_net} $leaves {
    set placed {}
    set total 0
    dict for {net members} $by_net {
      set sum_x 0.0
      set sum_y 0.0
      foreach inst $members {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      lappend placed [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $members]
      incr total [llength $members]
    }
    set placed [lsort -real -decreasing -index 1 $placed]
    set bands [expr {[dict exists $chains_of $clock] ? [dict get $chains_of $clock] : 1}]
    set band {}
    set count 0
    set done 0
    for {set index 0} {$index < [llength $placed]} {incr index} {
      lappend band [lindex $placed $index]
      incr count [llength [lindex $placed $index 2]]
      if {$count < ($done + 1) * double($total) / $bands && $index < [llength $placed] - 1} continue
      set ys [lsort -real [lmap leaf $band {lindex $leaf 1}]]
      set middle [lindex $ys [expr {[llength $ys] / 2}]]
      set out {}
      set back {}
      foreach leaf $band {
        if {[lindex $leaf 1] >= $middle} {
          lappend out $leaf
        } else {
          lappend back $leaf
        }
      }
      foreach leaf [concat [lsort -real -index 0 $out] [lsort -real -decreasing -index 0 $back]] {
        lappend flops {*}[serpentine [lindex $leaf 2]]
      }
      set band {}
      incr done
    }
  }
  return $flops
}
set scan_order leaf_order
source flow/scan_stitch.tcl

# buffers that fed the old chains' SI pins are left with no load
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL"} {
      if {[llength [$net getBTerms]]} continue
      set loaded 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set loaded 1
        }
      }
      if {$loaded} continue
    }
    # through the timing network, so that it forgets the pins
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    delete_instance [get_cells [$inst getName]]
    if {$net_name ne ""} {
      delete_net [get_nets $net_name]
    }
    incr removed
    set found 1
  }
}
puts "buffers without a load removed: $removed"
estimate_parasitics -placement

# hold before repair, by endpoint kind
set hold_file [open $build/reports/6_cts_hold_before.txt w]
set kinds [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [get_property $path endpoint]]
  regsub {\[\d+\]} $pin {[*]} kind
  regsub {^u_tile\d} $kind {u_tile*} kind
  regsub {\[\d+\]} $kind {[*]} kind
  dict incr kinds [lindex [split $kind /] 0]/[lindex [split $kind /] end]
}
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  puts $hold_file [format "%6d %s" $count $kind]
}
close $hold_file
save_stage 6_cts_tree
