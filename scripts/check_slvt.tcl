set level $::env(LEVEL)
if {$level ni {tile top}} {
  error "LEVEL must be tile or top, not '$level'"
}
read_db $::env(DB)
set block [ord::get_db_block]
set limit 0.35

# cells by threshold
# macros (the tiles and the SRAMs at the top) are left out. fill, decap, tap
# and endcap cells are physical only and are counted apart, so that the share
# is taken over the cells that carry logic, tie cells included
set counts [dict create L 0 R 0 SL 0]
set physical [dict create]
set macros [dict create]
set unread {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr macros $name
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    lappend unread "[$inst getName] ($name)"
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    set kind [expr {[string match DECAP* $name] ? "decap" : $type eq "CORE_SPACER" ? "fill" : "tap"}]
    dict incr physical "$kind $vt"
    continue
  }
  dict incr counts $vt
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
set slvt [dict get $counts SL]
foreach {key count} [lsort -stride 2 $macros] {
  puts [format "left out     %5d macros %s" $count $key]
}
foreach {key count} [lsort -stride 2 $physical] {
  puts [format "left out     %5d %s cells" $count $key]
}
puts [format "cells        LVT %d  RVT %d  SLVT %d, %d in all" \
  [dict get $counts L] [dict get $counts R] $slvt $cells]

set failures 0
if {[llength $unread]} {
  puts "FAIL  threshold        [llength $unread] cells of no ASAP7 threshold: [lrange $unread 0 4]"
  incr failures
}
if {$cells == 0} {
  puts "FAIL  slvt_share       the database holds no standard cell"
  incr failures
} else {
  set share [expr {double($slvt) / $cells}]
  set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s  slvt_share       %s: %.2f%% SLVT of %d cells, at most %.0f%%" \
    $verdict $level [expr {100 * $share}] $cells [expr {100 * $limit}]]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

puts "[expr {$failures ? "FAIL" : "PASS"}]: $failures checks failed"
exit [expr {$failures ? 1 : 0}]
