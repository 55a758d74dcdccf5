# chains by location
# scan flops are ordered along a serpentine over bands of the core, north to
# south, and each group's share of the order is cut into as many chains as the
# group has scan_in ports
# flops whose output steers a scan enable kept their plain master in the scan
# stage, so they have no SI pin and stay out of every chain
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]
set first_stage {sync.*stage(_n)?\[0\]}

proc serpentine {insts} {
  global block band
  set flops {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {([[$block getCoreArea] yMax] - $y) / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key [$inst getName] $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  return [lsort -integer -index 0 $flops]
}

set scan_insts {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || ![regexp {^SDF} [[$inst getMaster] getName]]} continue
  lappend scan_insts $inst
}

# a stage that stitches the chains again names its own order in scan_order,
# a proc that takes the scan flops and returns them as the serpentine does
if {![info exists scan_order]} {
  set scan_order serpentine
}
set flops [$scan_order $scan_insts]

# chain groups
# SCAN_CHAINS lists groups as CLOCK:FIRST-LAST, and each group takes the flops
# of that clock onto scan_in[FIRST] to scan_in[LAST], so no chain mixes clocks.
# without it every flop is spread over every scan_in port
set groups {}
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} {
  foreach group $::env(SCAN_CHAINS) {
    if {![regexp {^([^:]+):([0-9]+)-([0-9]+)$} $group -> clock first last]} {
      error "SCAN_CHAINS entry $group is not CLOCK:FIRST-LAST"
    }
    set ports {}
    for {set index $first} {$index <= $last} {incr index} {
      if {[$block findBTerm "scan_in\[$index\]"] eq "NULL"} {
        error "SCAN_CHAINS entry $group names scan_in\[$index\], which the design lacks"
      }
      lappend ports "scan_in\[$index\]"
    }
    set clocked [dict create]
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      dict set clocked [[sta::sta_to_db_inst $cell] getName] 1
    }
    lappend groups [list $clock $ports $clocked]
  }
} else {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
      lappend ports [$bterm getName]
    }
  }
  lappend groups [list "" [lsort -dictionary $ports] {}]
}

# each flop goes to the group of its clock, and a flop that two groups claim
# stops the stitch, because its chain would mix clocks
set claimed [dict create]
foreach group $groups {
  lassign $group clock ports clocked
  foreach name [dict keys $clocked] {
    if {[dict exists $claimed $name]} {
      error "flop $name is clocked by both [dict get $claimed $name] and $clock"
    }
    dict set claimed $name $clock
  }
}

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
# net, is moved from its tie cell to the last flop of the chain. a tie net
# that keeps other loads is renamed when it carries the port's name, because
# the written netlist would otherwise tie the port as well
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
    } elseif {[$old getName] eq [$bterm getName]} {
      $old rename "[$bterm getName]_tie"
    }
  }
}

# synchronizer first stages
# the names of the synchronizer wrappers mark them. with clock groups a flop
# also counts as one when its D comes through buffers only from a port or from
# a flop of another clock and its output goes only to one other flop, because
# synthesis names the reset synchronizers' flops after their nets and a wide
# synchronizer has a first stage for every bit
proc is_first_stage {inst} {
  global first_stage claimed
  if {[regexp $first_stage [string map {\\ ""} [$inst getName]]]} {
    return 1
  }
  if {![dict exists $claimed [$inst getName]]} {
    return 0
  }
  lassign [through_buffers [[$inst findITerm D] getNet]] kind name
  if {$kind eq ""} {
    return 0
  }
  if {$kind eq "flop" && [dict exists $claimed $name] &&
      [dict get $claimed $name] eq [dict get $claimed [$inst getName]]} {
    return 0
  }
  set loads [output_loads [[$inst findITerm QN] getNet]]
  if {[llength $loads] != 1 || [lindex $loads 0] eq [$inst getName]} {
    return 0
  }
  set load [[ord::get_db_block] findInst [lindex $loads 0]]
  return [expr {$load ne "NULL" && [regexp {^(SDF|DFF)} [[$load getMaster] getName]]}]
}

# the input port or the flop that drives a net through buffers and inverters
# only, as its kind and name, or nothing when logic or a macro drives it
proc through_buffers {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} {
      return ""
    }
    set master [[$source getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return [list flop [$source getName]]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return ""
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# the instances that a net reaches through buffers and inverters, with a
# port counted as a load of its own
proc output_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    lappend loads [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
      lappend loads {*}[output_loads [[$load findITerm Y] getNet]]
    } else {
      lappend loads [$load getName]
    }
  }
  return [lsort -unique $loads]
}

# one group's flops are cut into chains of equal length, one for each of its
# scan_in ports. a chain that would end on a synchronizer's first stage ends
# on the nearest flop before it that is none
proc stitch_group {flops scan_ins report} {
  global block dbu
  set chains [llength $scan_ins]
  if {[llength $flops] < $chains} {
    error "[llength $flops] flops for the $chains chains from [lindex $scan_ins 0]"
  }
  set length [expr {int(ceil(double([llength $flops]) / $chains))}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [is_first_stage [lindex $members $last 3]]} {
      incr last -1
    }
    if {$last < [llength $members] - 1} {
      set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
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
    regexp {\[([0-9]+)\]} $scan_out -> index
    puts $report [format "chain %d: %5d flops, %s to %s, %.0f um between flops" $index [llength $members] \
      [lindex $scan_ins $chain] $scan_out [expr {double($wire) / $dbu}]]
  }
}

set report [open $build/reports/scan_chains.txt w]
foreach group $groups {
  lassign $group clock scan_ins clocked
  set members {}
  foreach flop $flops {
    if {$clock eq "" || [dict exists $clocked [lindex $flop 2]]} {
      lappend members $flop
    }
  }
  stitch_group $members $scan_ins $report
}

# flops of no listed clock keep SI on their own D and are only counted
if {[llength $groups] > 0 && [lindex $groups 0 0] ne ""} {
  set unchained 0
  foreach flop $flops {
    if {![dict exists $claimed [lindex $flop 2]]} {
      incr unchained
    }
  }
  if {$unchained > 0} {
    puts $report "flops on no chain: $unchained"
  }
}
close $report
puts [exec cat $build/reports/scan_chains.txt]
