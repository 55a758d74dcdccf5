source flow/platform.tcl
load_stage $::env(SCAN_INPUT)
set block [ord::get_db_block]

# scan enable
set scan_enable [[$block findBTerm scan_en] getNet]

# flops that steer scan
# a flop whose output reaches a scan enable, through buffers and inverters
# only, would cut the chain behind it while shifting, so it keeps its plain
# master and stays out of the chains
proc source_flops {net seen} {
  upvar $seen visited
  set found {}
  if {[info exists visited([$net getName])]} {
    return $found
  }
  set visited([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      lappend found [$inst getName]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[source_flops [$input getNet] visited]
        }
      }
    }
  }
  return $found
}

set steering {}
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if {$se eq "NULL" || [$se getNet] eq "NULL"} continue
  array unset visited
  lappend steering {*}[source_flops [$se getNet] visited]
}
set steering [lsort -unique $steering]

# swap
# scan_replace fails on this kit, so each DFFHQN is replaced by the SDFH of
# the same drive and threshold under the same name. SI takes the flop's own D
# until the chains are stitched after placement, so the flop behaves the same
# whatever SE is
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
  set name [$inst getName]
  if {$name in $steering} continue
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SI] connect [dict get $nets D]
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  dict incr swapped "$master -> [$scan_master getName]"
}
global_connect

set report [open $build/reports/4_scan.txt w]
dict for {change count} $swapped {
  puts $report [format "%-44s %6d" $change $count]
}
set plain 0
set synchronizers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} {
    incr plain
  }
  if {[regexp {^SDF} $master] && [regexp {sync} [$inst getName]]} {
    lappend synchronizers [$inst getName]
  }
}
puts $report "flops that steer scan enable: [llength $steering] [join $steering { }]"
puts $report "plain flops left: $plain"
puts $report "synchronizer flops: [llength $synchronizers]"
foreach name $synchronizers {
  puts $report "  $name"
}
close $report
puts [exec cat $build/reports/4_scan.txt]

save_stage 4_scan
