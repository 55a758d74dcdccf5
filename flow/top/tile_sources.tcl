# tile feed points
# The tile's own drop analysis is fed where the top's M7 straps cross its M6
# supply pins, so the M6 between landings is counted in the tile. The points
# are those of u_tile0 in the tile's coordinates. The column pitch is a whole
# number of strap pitches, so every tile takes the same landings, and a tile
# whose straps fall elsewhere stops the stage.
proc strap_offsets {tile net_name} {
  set tile_box [$tile getBBox]
  set offsets {}
  foreach box [strap_boxes $net_name M7] {
    if {[$box xMax] <= [$tile_box xMin] || [$box xMin] >= [$tile_box xMax]} continue
    if {[$box yMax] <= [$tile_box yMin] || [$box yMin] >= [$tile_box yMax]} continue
    lappend offsets [expr {([$box xMin] + [$box xMax]) / 2 - [$tile_box xMin]}]
  }
  return [lsort -integer -unique $offsets]
}

set tile [$block findInst u_tile0]
foreach net_name {VDD VSS} {
  set reference [strap_offsets $tile $net_name]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getName] ne "chest_tile"} continue
    set offsets [strap_offsets $other $net_name]
    if {$offsets ne $reference} {
      error "the $net_name straps cross [$other getName] at other points than u_tile0"
    }
  }
}

set sources [dict create]
foreach net_name {VDD VSS} {
  set straps [strap_offsets $tile $net_name]
  set entries {}
  foreach mterm [[$tile getMaster] getMTerms] {
    if {[$mterm getName] ne $net_name} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach x $straps {
          if {$x > [$box xMin] && $x < [$box xMax]} {
            lappend entries [format {["M6", %.3f, %.3f]} [um $x] [um $y]]
          }
        }
      }
    }
  }
  if {[llength $entries] == 0} {
    error "no M7 strap of $net_name lands on u_tile0"
  }
  dict set sources $net_name $entries
  puts "tile feed points: [llength $entries] on $net_name, [llength $straps] straps"
}
write_power_sources $build/tile_power_sources.toml [list "written by flow/top/tile_sources.tcl with the top's 3_pdn.odb" \
  "landings of the top's M7 straps on u_tile0's M6 supply pins, in the tile's coordinates"] $sources
