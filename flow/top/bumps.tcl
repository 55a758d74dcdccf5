set pad_offsets {-6.0 0.0 6.0}
set sources [dict create VDD {} VSS {}]
set points [dict create VDD {} VSS {}]

# feed points
# Each bump feeds its own net's M9 straps under its pad, at three points
# along each strap across the pad.
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set y_dbu [dbu $y]
    foreach box [strap_boxes $net_name M9] {
      set left [um [$box xMin]]
      set right [um [$box xMax]]
      if {$left >= $x - $pad_size / 2 && $right <= $x + $pad_size / 2 \
          && [$box yMin] <= $y_dbu && [$box yMax] >= $y_dbu} {
        foreach offset $pad_offsets {
          set point_y [expr {$y + $offset}]
          dict lappend sources $net_name [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2}] $point_y]
          dict lappend points $net_name [list [expr {($left + $right) / 2}] $point_y [expr {$right - $left}]]
        }
      }
    }
  }
}

foreach net_name {VDD VSS} {
  set count [llength [dict get $sources $net_name]]
  if {$count == 0} {
    error "no M9 strap of $net_name under its bumps"
  }
  puts "bumps: $count feed points on $net_name"
}
write_power_sources $build/power_sources.toml [list "written by flow/top/bumps.tcl with 3_pdn.odb" \
  "$bump_columns x $bump_rows bumps at $bump_pitch um, $pad_size um pads, VDD and VSS in a checkerboard"] $sources

# the same points for the flow's own grid analysis, at the slow corner's supply
foreach {net_name volts} {VDD 0.63 VSS 0.0} {
  set handle [open $build/bumps_$net_name.vsrc w]
  foreach point [dict get $points $net_name] {
    lassign $point x y size
    puts $handle [format "%.3f,%.3f,%.3f,%.2f" $x $y $size $volts]
  }
  close $handle
}
