set level $::env(LEVEL)
set placement $::env(PLACEMENT)
if {$placement ni {none global legal}} {
  error "PLACEMENT must be none, global or legal, not '$placement'"
}
if {$placement eq "none" && $level ne "top"} {
  error "only the top is checked before placement"
}
set placed [expr {$placement ne "none"}]
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-26s %s" $name $detail]
  } else {
    puts [format "FAIL  %-26s %s" $name $detail]
    incr failures
  }
}

proc skipped {name reason} {
  puts [format "SKIP  %-26s %s" $name $reason]
}

proc setting {file pattern} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line $pattern $text -> value]} {
    error "no setting matching '$pattern' in $file"
  }
  return $value
}

proc layer_number {name} {
  global block
  return [[[$block getTech] findLayer $name] getRoutingLevel]
}

proc signal_bterms {} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend found $bterm
    }
  }
  return $found
}

proc cell_area {} {
  global block
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# settings of the level
if {$level eq "tile"} {
  set start_utilization [setting flow/tile/floorplan.tcl {^set utilization ([0-9.]+)}]
  set aspect [setting flow/tile/floorplan.tcl {^set aspect ([0-9.]+)}]
  set placed_limit 0.70
}
set top_layer $::env(MAX_LAYER)

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# outline and utilization
if {$level eq "tile"} {
  set ratio [expr {double([$core dx]) / [$core dy]}]
  verdict outline [expr {abs($ratio - $aspect) < 0.02}] \
    [format "core %.3f x %.3f um, %.3f:1 against %.2f:1, long side north" \
      [microns [$core dx]] [microns [$core dy]] $ratio $aspect]

  set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
  if {$property eq "NULL"} {
    verdict start_utilization 0 "the database holds no synthesized cell area"
  } else {
    set start [expr {[$property getValue] / $core_area}]
    verdict start_utilization [expr {abs($start - $start_utilization) < 0.01}] \
      [format "%.3f of the core at the floorplan, target %.2f" $start $start_utilization]
  }
  set placed [expr {[cell_area] / $core_area}]
  verdict placed_utilization [expr {$placed <= $placed_limit}] \
    [format "%.3f of the core, at most %.2f" $placed $placed_limit]
}

# placement
# before placement only the macros and taps are placed, and the standard cells
# wait for global placement
set unplaced 0
set waiting 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} continue
  set master [$inst getMaster]
  if {!$placed && ![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
    incr waiting
  } else {
    incr unplaced
  }
}
if {$placed} {
  verdict placed [expr {$unplaced == 0}] "$unplaced instances not placed"
} else {
  verdict placed [expr {$unplaced == 0}] "$unplaced macros or taps not placed"
  skipped cells_placed "$waiting standard cells are not placed before global placement"
}

# pins
if {$level eq "tile"} {
  set order {{^re_} {^ref_} {^ctl_} {^coef_} {^core_(clk|rst_n)$} {^est_} {^scan_}}
  set off_edge {}
  set wrong_layer {}
  set group_x {}
  foreach bterm [signal_bterms] {
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend off_edge [$bterm getName]
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[$box yMax] != [$die yMax]} {
          lappend off_edge [$bterm getName]
        }
        if {[[$box getTechLayer] getName] ne "M5"} {
          lappend wrong_layer [$bterm getName]
        }
      }
      set x [[$pin getBBox] xCenter]
    }
    set index 0
    foreach pattern $order {
      if {[regexp $pattern [$bterm getName]]} break
      incr index
    }
    dict lappend group_x $index $x
  }
  verdict pin_side [expr {![llength $off_edge]}] \
    "[llength [signal_bterms]] signal pins, [llength [lsort -unique $off_edge]] off the north edge [lrange [lsort -unique $off_edge] 0 4]"
  verdict pin_layer [expr {![llength $wrong_layer]}] \
    "[llength [lsort -unique $wrong_layer]] signal pins off M5 [lrange [lsort -unique $wrong_layer] 0 4]"

  set in_order 1
  set previous -1
  foreach index [lsort -integer [dict keys $group_x]] {
    set xs [dict get $group_x $index]
    if {$index == [llength $order]} {
      set in_order 0
      continue
    }
    if {[tcl::mathfunc::min {*}$xs] <= $previous} {
      set in_order 0
    }
    set previous [tcl::mathfunc::max {*}$xs]
  }
  verdict pin_order $in_order "groups west to east: re, ref, ctl, coef, clock and reset, est, scan"

  set clock [lindex [[$block findBTerm core_clk] getBPins] 0]
  set offset [microns [expr {[[$clock getBBox] xCenter] - [$die xCenter]}]]
  verdict clock_pin [expr {abs($offset) < 1.0}] [format "core_clk %.3f um from the edge's centre" $offset]
}

# routing layers
# signal pins and wires, and the supply grid, stay at or below the level's top
# layer
set limit [layer_number $top_layer]
set supply_limit $limit
if {$level eq "top"} {
  set supply_limit [layer_number M9]
}
set high {}
foreach bterm [$block getBTerms] {
  set pin_limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_limit : $limit}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $pin_limit} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  set net_limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_limit : $limit}]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > $net_limit} {
        lappend high [$net getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $net_limit} {
        lappend high [$net getName]
      }
    }
  }
}
set supply_note [expr {$level eq "top" ? ", supply up to M9" : ""}]
verdict routing_layers [expr {![llength $high]}] \
  "signals up to $top_layer$supply_note: [llength [lsort -unique $high]] pins or nets beyond: [lrange [lsort -unique $high] 0 4]"

if {$level eq "tile"} {
  set supply_pins 0
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        incr supply_pins
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  verdict supply_pins [expr {$supply_pins > 0 && $supply_layers eq $top_layer}] \
    "$supply_pins supply pin shapes on [join $supply_layers ,]"
}

# fences
# every member of a region lies inside it, and nothing else lies inside an
# exclusive one
set regions [$block getRegions]
if {$level eq "tile"} {
  set lanes 0
  foreach region $regions {
    if {[string match lane* [$region getName]] && [$region getRegionType] eq "EXCLUSIVE"} {
      incr lanes
    }
  }
  verdict lane_fences [expr {$lanes > 0}] "$lanes exclusive lane fences"
}
# a global placement is not yet legalized, so its cells may overhang a fence
# by up to 2 um, the most that the tile's detailed placement moves a cell
set margin [expr {$placement eq "global" ? round(2.0 * $dbu) : 0}]
set outside 0
set intruders 0
foreach region $regions {
  set boxes [$region getBoundaries]
  array unset members
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set members([$inst getName]) 1
      if {![$inst isPlaced]} continue
      set box [$inst getBBox]
      set inside 0
      foreach boundary $boxes {
        if {[$box xMin] >= [$boundary xMin] - $margin && [$box xMax] <= [$boundary xMax] + $margin &&
            [$box yMin] >= [$boundary yMin] - $margin && [$box yMax] <= [$boundary yMax] + $margin} {
          set inside 1
        }
      }
      if {!$inside} {
        incr outside
      }
    }
  }
  if {[$region getRegionType] ne "EXCLUSIVE"} continue
  foreach inst [$block getInsts] {
    if {[info exists members([$inst getName])] || ![$inst isPlaced]} continue
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} continue
    set box [$inst getBBox]
    foreach boundary $boxes {
      if {[$box xMin] < [$boundary xMax] - $margin && [$box xMax] > [$boundary xMin] + $margin &&
          [$box yMin] < [$boundary yMax] - $margin && [$box yMax] > [$boundary yMin] + $margin} {
        incr intruders
      }
    }
  }
}
set fence_note [expr {$margin ? [format ", %.1f um allowed before legalization" [microns $margin]] : ""}]
verdict fences [expr {$outside == 0 && $intruders == 0}] \
  "[llength $regions] regions, $outside members outside, $intruders other cells inside exclusive ones$fence_note"
if {!$placed} {
  skipped fence_members "members of a region are placed in it by global placement"
}

# scan flops
set plain {}
set scan 0
set unconnected 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} {
    lappend plain [$inst getName]
  } elseif {[regexp {^SDF} $master]} {
    incr scan
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
}
verdict scan_flops [expr {![llength $plain] && $scan > 0 && $unconnected == 0}] \
  "$scan scan flops, [llength $plain] plain flops, $unconnected open SE or SI pins"
if {!$placed} {
  skipped scan_chains "the top's own chains are stitched in global placement, so each SI is still its flop's D"
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {$level eq "tile"} {
  verdict no_macros [expr {![llength $macros]}] "[llength $macros] macros, the tile is logic only"
} else {
  set wrong {}
  foreach inst $macros {
    set orient [$inst getOrient]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend wrong "[$inst getName] not fixed"
    }
    if {[[$inst getMaster] getName] eq "chest_tile"} {
      set box [$inst getBBox]
      set upper [expr {[$box yMin] + [$box yMax] > [$die yMin] + [$die yMax]}]
      if {$orient ne [expr {$upper ? "MX" : "R0"}]} {
        lappend wrong "[$inst getName] $orient"
      }
    }
  }
  verdict macro_orientation [expr {[llength $macros] > 0 && ![llength $wrong]}] \
    "[llength $macros] macros, lower tiles R0 and upper tiles MX: [lrange $wrong 0 4]"
}

# macros inside the core and apart
set clashes {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend clashes "[$inst getName] outside the die"
  }
  foreach other $macros {
    if {[$other getName] <= [$inst getName]} continue
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box xMax] > [$box2 xMin] && [$box yMin] < [$box2 yMax] && [$box yMax] > [$box2 yMin]} {
      lappend clashes "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {$level eq "top"} {
  verdict macros_legal [expr {![llength $clashes]}] "[llength $clashes] macros outside the die or overlapping: [lrange $clashes 0 3]"
}

# supply connections
# every supply pin of a cell or macro is on VDD or VSS
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_connected [expr {![llength $open_supply]}] \
  "[llength $open_supply] supply pins open or on the wrong net: [lrange $open_supply 0 3]"

# the top's rows, spine, channels and pins
if {$level eq "top"} {
  set tiles {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "chest_tile"} {
      lappend tiles $inst
    }
  }
  set lower {}
  set upper {}
  foreach inst $tiles {
    set box [$inst getBBox]
    if {[$box yMin] + [$box yMax] > [$die yMin] + [$die yMax]} {
      lappend upper [list [$box xMin] $box]
    } else {
      lappend lower [list [$box xMin] $box]
    }
  }
  verdict tile_rows [expr {[llength $lower] == 4 && [llength $upper] == 4}] \
    "[llength $lower] tiles in the lower row and [llength $upper] in the upper"

  # channels between the columns of each row
  set widest 0.0
  set channel_cells 0
  foreach row [list [lsort -real -index 0 $lower] [lsort -real -index 0 $upper]] {
    for {set index 1} {$index < [llength $row]} {incr index} {
      set west [lindex $row [expr {$index - 1}] 1]
      set east [lindex $row $index 1]
      set gap [microns [expr {[$east xMin] - [$west xMax]}]]
      set widest [expr {max($widest, $gap)}]
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box xMax] > [$west xMax] && [$box xMin] < [$east xMin] &&
            [$box yMax] > [$west yMin] && [$box yMin] < [$west yMax]} {
          incr channel_cells
        }
      }
    }
  }
  verdict channels [expr {$widest <= 10.0 && $channel_cells == 0}] \
    [format "widest channel %.3f um of at most 10, %d cells in channels" $widest $channel_cells]
  if {!$placed} {
    skipped channel_cells "only the taps are placed, so the standard cells are not counted in the channels"
  }

  # spine between the rows
  set spine_low 0
  set spine_high [$die yMax]
  foreach entry $lower {
    set spine_low [expr {max($spine_low, [[lindex $entry 1] yMax])}]
  }
  foreach entry $upper {
    set spine_high [expr {min($spine_high, [[lindex $entry 1] yMin])}]
  }
  set spine [microns [expr {$spine_high - $spine_low}]]
  verdict spine_height [expr {$spine >= 65.0}] [format "spine %.3f um, at least 65" $spine]

  # pins: streams and clocks west, detector east, all within the spine
  set misplaced {}
  set clock_offset 1e9
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    set side ""
    if {[regexp {^(s_axis_fft|core_clk|fft_clk|core_rst_n|fft_rst_n)} $name]} {
      set side west
    } elseif {[regexp {^m_axis_det} $name]} {
      set side east
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y < $spine_low || $y > $spine_high} {
          lappend misplaced "$name outside the spine"
        }
        if {$side eq "west" && [$box xMin] > [$die xMin]} {
          lappend misplaced "$name not on the west edge"
        }
        if {$side eq "east" && [$box xMax] < [$die xMax]} {
          lappend misplaced "$name not on the east edge"
        }
        if {$name eq "core_clk"} {
          set clock_offset [microns [expr {abs(2 * $y - $spine_low - $spine_high) / 2}]]
        }
      }
    }
  }
  verdict pin_sides [expr {![llength $misplaced]}] \
    "[llength $misplaced] pins off their side or outside the spine: [lrange $misplaced 0 3]"
  verdict clock_pin [expr {$clock_offset < 2.0}] [format "core_clk %.3f um from the spine's centre line" $clock_offset]
}

puts "[expr {$failures ? "FAIL" : "PASS"}]: $failures checks failed"
exit [expr {$failures ? 1 : 0}]
