set level $::env(LEVEL)
if {$level ni {tile top}} {
  error "LEVEL must be tile or top, not '$level'"
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

# routed or not
set signal_nets 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts [format "database     %s, %d of %d signal nets routed" [file tail $::env(DB)] $routed $signal_nets]

# standard cells
# taps count with the cells. fill and decap cells only take up what is left
# over, so they are left out and shown apart
set cell_area 0.0
set tap_area 0.0
set spare_area [dict create fill 0.0 decap 0.0]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "CORE_SPACER"} {
    set kind [expr {[string match DECAP* [$master getName]] ? "decap" : "fill"}]
    dict set spare_area $kind [expr {[dict get $spare_area $kind] + $size}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $size}]
  }
  set cell_area [expr {$cell_area + $size}]
}
puts [format "cells        %.1f um2 with %.1f um2 of taps, fill %.1f um2 and decap %.1f um2 left out" \
  $cell_area $tap_area [dict get $spare_area fill] [dict get $spare_area decap]]

set failures 0
proc verdict {name passed detail} {
  global failures
  puts [format "%s  %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

# tile core
# the routed tile keeps the placed tile's bar of 0.70, since routing and its
# repair add buffers but no logic
if {$level eq "tile"} {
  set limit 0.70
  set core_area [area [$block getCoreArea]]
  if {[llength $macros]} {
    verdict tile_macros 0 "[llength $macros] macros, the tile is logic only"
  }
  if {$cell_area <= 0} {
    verdict tile_utilization 0 "the database holds no standard cell"
  } else {
    set share [expr {$cell_area / $core_area}]
    verdict tile_utilization [expr {$share <= $limit}] \
      [format "%.3f of the %.1f um2 core, at most %.2f" $share $core_area $limit]
  }
}

# spine rows
# rows exist only in the spine. the free row area is what the macros and hard
# placement blockages leave of them, counted once where they overlap. the
# spine's height is set by its wires, and its cells fill about a fifth of the
# free rows when placed, so half leaves room for the tree and the hold buffers
# at the SRAM pins and still catches runaway repair
if {$level eq "top"} {
  set limit 0.50
  set keepouts {}
  foreach inst $macros {
    lappend keepouts [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend keepouts [$blockage getBBox]
    }
  }
  set row_area 0.0
  set blocked_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [area $box]}]
    set spans {}
    foreach keepout $keepouts {
      if {[$keepout yMin] >= [$box yMax] || [$keepout yMax] <= [$box yMin]} continue
      set low [expr {max([$keepout xMin], [$box xMin])}]
      set high [expr {min([$keepout xMax], [$box xMax])}]
      if {$high > $low} {
        lappend spans [list $low $high]
      }
    }
    set covered 0
    set reach [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      set low [expr {max($low, $reach)}]
      if {$high > $low} {
        incr covered [expr {$high - $low}]
        set reach $high
      }
    }
    set blocked_area [expr {$blocked_area + [microns $covered] * [microns [$box dy]]}]
  }
  set free_area [expr {$row_area - $blocked_area}]
  set tiles 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "chest_tile"} {
      incr tiles
    }
  }
  if {$tiles != 8} {
    verdict top_tiles 0 "$tiles tiles, the top holds 8"
  }
  if {$free_area <= 0 || $cell_area <= 0} {
    verdict spine_utilization 0 [format "no free row area (%.1f um2) or no standard cell (%.1f um2)" \
      $free_area $cell_area]
  } else {
    set share [expr {$cell_area / $free_area}]
    verdict spine_utilization [expr {$share <= $limit}] \
      [format "%.3f of the spine's %.1f um2 of free rows (%.1f um2 of rows, %.1f um2 under macros), at most %.2f" \
        $share $free_area $row_area $blocked_area $limit]
  }
}

puts "[expr {$failures ? "FAIL" : "PASS"}]: $failures checks failed"
exit [expr {$failures ? 1 : 0}]
