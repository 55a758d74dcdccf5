source flow/platform.tcl
read_db $build/2_patch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers

# new cells are the unplaced ones
set new {}
set base {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend new $inst
  } else {
    lappend base $inst
  }
}
puts "place: [llength $new] new cells"

# start places
# each new cell goes to the mean place of the cells and ports that it shares
# nets with, the base's held still, repeated until the new cells settle.
# nets of more than 24 pins (resets, enables) would pull every cell to the
# middle, so they are left out
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set fanout_limit 24
set neighbours [dict create]
set anchors [dict create]
foreach inst $new {
  set name [$inst getName]
  dict set neighbours $name {}
  dict set anchors $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set terms [$net getITerms]
    if {[llength $terms] + [llength [$net getBTerms]] > $fanout_limit} continue
    foreach other $terms {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[$other_inst getPlacementStatus] in {NONE UNPLACED}} {
        dict lappend neighbours $name [$other_inst getName]
      } else {
        dict lappend anchors $name [inst_center $other_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      dict lappend anchors $name [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
}

proc settle {movable} {
  global anchors neighbours places
  for {set round 0} {$round < 200} {incr round} {
    set moved 0.0
    foreach name $movable {
      set points [dict get $anchors $name]
      foreach other [dict get $neighbours $name] {
        lappend points [dict get $places $other]
      }
      if {[llength $points] == 0} continue
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      set x [expr {$x / [llength $points]}]
      set y [expr {$y / [llength $points]}]
      lassign [dict get $places $name] old_x old_y
      set moved [expr {max($moved, abs($x - $old_x) + abs($y - $old_y))}]
      dict set places $name [list $x $y]
    }
    if {$moved < 100} break
  }
  return [expr {$round + 1}]
}

set core [$block getCoreArea]
set places [dict create]
set names {}
foreach inst $new {
  lappend names [$inst getName]
  dict set places [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
}
puts "place: start places settled after [settle $names] rounds"

# the driver of a net, an instance or a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the clock port that a tree net comes from, or "gated" where a clock gate
# stands between them
proc clock_source {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [net_driver $net]
    if {$inst eq ""} {
      return "undriven"
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      return "gated"
    }
    if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
      return "other"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# leaves of the ungated core_clk tree
# a leaf is a tree buffer's net whose loads are flop clock pins. its span is
# the box of those pins
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  set sinks {}
  set leaf 1
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
        && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [$iterm getInst]
    } else {
      set leaf 0
    }
  }
  if {!$leaf || [llength $sinks] == 0} continue
  if {[clock_source [[$inst findITerm A] getNet]] ne "core_clk"} continue
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  lappend leaves [list $inst $output [llength $sinks] $x0 $y0 $x1 $y1]
}
puts "place: [llength $leaves] leaves of the ungated core_clk tree"

# new flops on the leaves
# each new flop takes the leaf whose span lies nearest its start place and
# still has room, and moves into that span. a leaf takes no more sinks than
# the tree builder gave its fullest leaf, so that no leaf buffer drives more
# than the tree was balanced for
set leaf_limit 0
foreach leaf $leaves {
  set leaf_limit [expr {max($leaf_limit, [lindex $leaf 2])}]
}
set room [dict create]
foreach leaf $leaves {
  dict set room [[lindex $leaf 1] getName] [expr {$leaf_limit - [lindex $leaf 2]}]
}
set margin [expr {$dbu / 2}]
set flops {}
foreach inst $new {
  if {[$inst findITerm CLK] ne "NULL"} {
    lappend flops $inst
  }
}
foreach inst $flops {
  lassign [dict get $places [$inst getName]] x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf buffer net count x0 y0 x1 y1
    if {[dict get $room [$net getName]] <= 0} continue
    set distance [expr {max(0, max($x0 - $x, $x - $x1)) + max(0, max($y0 - $y, $y - $y1))}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  if {$best eq ""} {
    error "place: no leaf of the ungated core_clk tree has room for [$inst getName]"
  }
  lassign $best buffer net count x0 y0 x1 y1
  dict incr room [$net getName] -1
  set x [expr {min(max($x, $x0 + $margin), max($x0 + $margin, $x1 - $margin))}]
  set y [expr {min(max($y, $y0 + $margin), max($y0 + $margin, $y1 - $margin))}]
  dict set places [$inst getName] [list $x $y]
  odb::dbStringProperty_create $inst eco_leaf [$net getName]
}

# the new logic settles again around the flops' places
set logic {}
foreach inst $new {
  if {[$inst findITerm CLK] eq "NULL"} {
    lappend logic [$inst getName]
  }
}
puts "place: logic settled again after [settle $logic] rounds"

foreach inst $new {
  lassign [dict get $places [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# legalization
# the base's cells are locked, so only the new cells move, into the free
# sites of the spine's rows beside their start places
set statuses [dict create]
foreach inst $base {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
set starts [dict create]
foreach inst $new {
  dict set starts [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $base {
  $inst setPlacementStatus [dict get $statuses [$inst getName]]
}

set worst 0.0
set total 0.0
foreach inst $new {
  lassign [dict get $starts [$inst getName]] x0 y0
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
  set total [expr {$total + $distance}]
  set worst [expr {max($worst, $distance)}]
}
puts [format "place: legalization moved the new cells %.2f um on average, %.2f um at most" \
  [expr {$total / max(1, [llength $new])}] $worst]

# flops that legalization took out of their leaf's span
set spans [dict create]
foreach leaf $leaves {
  lassign $leaf buffer net count x0 y0 x1 y1
  dict set spans [$net getName] [list $x0 $y0 $x1 $y1]
}
foreach inst $flops {
  lassign [dict get $spans [[odb::dbStringProperty_find $inst eco_leaf] getValue]] x0 y0 x1 y1
  lassign [$inst getLocation] x y
  set distance [expr {max(0, max($x0 - $x, $x - $x1)) + max(0, max($y0 - $y, $y - $y1))}]
  if {$distance > 0} {
    puts [format "place: %s lies %.2f um outside its leaf's span" [$inst getName] [expr {double($distance) / $dbu}]]
  }
}

place_fillers
save_stage 3_place
