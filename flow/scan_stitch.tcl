# chains by location
# scan flops are ordered along a serpentine over bands of the core, north to
# south, and the order is cut into as many chains as there are scan_in ports
# flops whose output steers a scan enable kept their plain master in the scan
# stage, so they have no SI pin and stay out of every chain
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]
set first_stage {sync.*stage(_n)?\[0\]}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || ![regexp {^SDF} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {([[$block getCoreArea] yMax] - $y) / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key [$inst getName] $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

set scan_ins {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend scan_ins [$bterm getName]
  }
}
set scan_ins [lsort -dictionary $scan_ins]
set chains [llength $scan_ins]
set length [expr {int(ceil(double([llength $flops]) / $chains))}]

# the net that a port's pin reaches behind its port buffer, if it has one
proc inside_net {bterm} {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# the input of the port buffer in front of an output port, or the port's own
# net, is moved from its tie cell to the last flop of the chain
proc drive_output {bterm net} {
  global block
  set port_net [$bterm getNet]
  set target ""
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set target [$inst findITerm A]
    }
  }
  if {$target ne ""} {
    set old [$target getNet]
    $target disconnect
    $target connect $net
  } else {
    set old $port_net
    $bterm disconnect
    $bterm connect $net
  }
  if {$old ne "NULL"} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && ![llength [$old getBTerms]]} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^TIE} [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
}

set report [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  if {[regexp $first_stage [string map {\\ ""} [lindex $members end 2]]] && [llength $members] > 1} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  set previous [inside_net [$block findBTerm [lindex $scan_ins $chain]]]
  set wire 0
  set last_location ""
  foreach member $members {
    set inst [lindex $member 3]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    set location [$inst getLocation]
    if {$last_location ne ""} {
      set wire [expr {$wire + abs([lindex $location 0] - [lindex $last_location 0]) +
        abs([lindex $location 1] - [lindex $last_location 1])}]
    }
    set last_location $location
  }
  set scan_out [string map {scan_in scan_out} [lindex $scan_ins $chain]]
  drive_output [$block findBTerm $scan_out] $previous
  puts $report [format "chain %d: %5d flops, %s to %s, %.0f um between flops" $chain [llength $members] \
    [lindex $scan_ins $chain] $scan_out [expr {double($wire) / $dbu}]]
}
close $report
puts [exec cat $build/reports/scan_chains.txt]
