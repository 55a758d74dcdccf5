# tile feed points
# The tile's own drop analysis is fed where the top's M7 straps cross its M6
# supply pins, so the M6 between landings is counted in the tile. The points
# are those of u_tile0 in the tile's coordinates. The other columns sit at
# other offsets to the 5.4 um strap pitch, with the same number of landings.
set tile [$block findInst u_tile0]
set tile_box [$tile getBBox]
set tile_x [$tile_box xMin]
set tile_y [$tile_box yMin]
set handle [open $build/tile_power_sources.toml w]
puts $handle "# written by flow/top/tile_sources.tcl with the top's 3_pdn.odb"
puts $handle "# landings of the top's M7 straps on u_tile0's M6 supply pins, in the tile's coordinates"
puts $handle "\[power.sources\]"
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      if {[$box xMax] <= [$tile_box xMin] || [$box xMin] >= [$tile_box xMax]} continue
      if {[$box yMax] <= [$tile_box yMin] || [$box yMin] >= [$tile_box yMax]} continue
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2 - $tile_x}]
    }
  }
  set straps [lsort -integer -unique $straps]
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
  puts $handle "$net_name = \["
  puts $handle "  [join $entries ",\n  "],"
  puts $handle "\]"
  puts "tile feed points: [llength $entries] on $net_name, [llength $straps] straps"
}
close $handle
