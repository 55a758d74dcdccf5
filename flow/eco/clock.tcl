source flow/platform.tcl
read_db $build/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# new flops
# each joins the leaf that placement chose for it
set joined [dict create]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] ne "NULL"} continue
  set property [odb::dbStringProperty_find $inst eco_leaf]
  if {$property eq "NULL"} {
    error "clock: [$inst getName] has no clock and no leaf"
  }
  set net [$block findNet [$property getValue]]
  $clock connect $net
  dict lappend joined [$net getName] [$inst getName]
}

set report [open $build/reports/clock.txt w]
dict for {name flops} $joined {
  set net [$block findNet $name]
  set sinks 0
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr sinks
    lassign [[$iterm getInst] getLocation] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  puts $report [format "%-36s %3d sinks, %2d of them new, span %.1f x %.1f um" $name $sinks [llength $flops] \
    [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
  foreach flop $flops {
    puts $report "  $flop"
  }
}
close $report
puts "clock: [dict size $joined] leaves take [llength [concat {*}[dict values $joined]]] new flops"
save_stage 4_clock
