read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# boxes of the cells in the area, in um, marked by kind: the patch's flops and
# other cells, the base's macros and cells. fillers and taps are left out
lassign $::env(AREA) x0 y0 x1 y1
set handle [open $::env(BOXES) w]
puts $handle "area $x0 $y0 $x1 $y1"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} continue
  set box [$inst getBBox]
  set bx0 [expr {double([$box xMin]) / $dbu}]
  set by0 [expr {double([$box yMin]) / $dbu}]
  set bx1 [expr {double([$box xMax]) / $dbu}]
  set by1 [expr {double([$box yMax]) / $dbu}]
  if {$bx1 < $x0 || $bx0 > $x1 || $by1 < $y0 || $by0 > $y1} continue
  if {[odb::dbStringProperty_find $inst eco_stage] ne "NULL"} {
    set kind [expr {[regexp {^SDF} [$master getName]] ? "new_flop" : "new_cell"}]
  } elseif {[$master isBlock]} {
    set kind macro
  } else {
    set kind cell
  }
  puts $handle "$kind $bx0 $by0 $bx1 $by1"
}
close $handle
