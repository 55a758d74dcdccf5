set level $::env(LEVEL)
set placement $::env(PLACEMENT)
if {$placement ni {none global legal}} {
  error "PLACEMENT must be none, global or legal, not '$placement'"
}
if {$placement eq "none" && $level ne "top"} {
  error "only the top is checked before placement"
}
set placed [expr {$placement ne "none"}]
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-26s %s" $name $detail]
  } else {
    puts [format "FAIL  %-26s %s" $name $detail]
    incr failures
  }
}

proc skipped {name reason} {
  puts [format "SKIP  %-26s %s" $name $reason]
}

proc setting {file pattern} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line $pattern $text -> value]} {
    error "no setting matching '$pattern' in $file"
  }
  return $value
}

proc layer_number {name} {
  global block
  return [[[$block getTech] findLayer $name] getRoutingLevel]
}

proc signal_bterms {} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend found $bterm
    }
  }
  return $found
}

proc cell_area {} {
  global block
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# settings of the level
if {$level eq "tile"} {
  set start_utilization [setting flow/tile/floorplan.tcl {^set utilization ([0-9.]+)}]
  set aspect [setting flow/tile/floorplan.tcl {^set aspect ([0-9.]+)}]
  set placed_limit 0.70
}
set top_layer $::env(MAX_LAYER)

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# outline and utilization
if {$level eq "tile"} {
  set ratio [expr {double([$core dx]) / [$core dy]}]
  verdict outline [expr {abs($ratio - $aspect) < 0.02}] \
    [format "core %.3f x %.3f um, %.3f:1 against %.2f:1, long side north" \
      [microns [$core dx]] [microns [$core dy]] $ratio $aspect]

  set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
  if {$property eq "NULL"} {
    verdict start_utilization 0 "the database holds no synthesized cell area"
  } else {
    set start [expr {[$property getValue] / $core_area}]
    verdict start_utilization [expr {abs($start - $start_utilization) < 0.01}] \
      [format "%.3f of the core at the floorplan, target %.2f" $start $start_utilization]
  }
  set utilization [expr {[cell_area] / $core_area}]
  verdict placed_utilization [expr {$utilization <= $placed_limit}] \
    [format "%.3f of the core, at most %.2f" $utilization $placed_limit]
}

# placement
# before placement only the macros and taps are placed, and the standard cells
# wait for global placement
set unplaced 0
set waiting 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} continue
  set master [$inst getMaster]
  if {!$placed && ![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
    incr waiting
  } else {
    incr unplaced
  }
}
if {$placed} {
  verdict placed [expr {$unplaced == 0}] "$unplaced instances not placed"
} else {
  verdict placed [expr {$unplaced == 0}] "$unplaced macros or taps not placed"
  skipped cells_placed "$waiting standard cells are not placed before global placement"
}

# pins
if {$level eq "tile"} {
  set order {{^re_} {^ref_} {^ctl_} {^coef_} {^core_(clk|rst_n)$} {^est_} {^scan_}}
  set off_edge {}
  set wrong_layer {}
  set group_x {}
  foreach bterm [signal_bterms] {
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend off_edge [$bterm getName]
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[$box yMax] != [$die yMax]} {
          lappend off_edge [$bterm getName]
        }
        if {[[$box getTechLayer] getName] ne "M5"} {
          lappend wrong_layer [$bterm getName]
        }
      }
      set x [[$pin getBBox] xCenter]
    }
    set index 0
    foreach pattern $order {
      if {[regexp $pattern [$bterm getName]]} break
      incr index
    }
    dict lappend group_x $index $x
  }
  verdict pin_side [expr {![llength $off_edge]}] \
    "[llength [signal_bterms]] signal pins, [llength [lsort -unique $off_edge]] off the north edge [lrange [lsort -unique $off_edge] 0 4]"
  verdict pin_layer [expr {![llength $wrong_layer]}] \
    "[llength [lsort -unique $wrong_layer]] signal pins off M5 [lrange [lsort -unique $wrong_layer] 0 4]"

  set in_order 1
  set previous -1
  foreach index [lsort -integer [dict keys $group_x]] {
    set xs [dict get $group_x $index]
    if {$index == [llength $order]} {
      set in_order 0
      continue
    }
    if {[tcl::mathfunc::min {*}$xs] <= $previous} {
      set in_order 0
    }
    set previous [tcl::mathfunc::max {*}$xs]
  }
  verdict pin_order $in_order "groups west to east: re, ref, ctl, coef, clock and reset, est, scan"

  set clock [lindex [[$block findBTerm core_clk] getBPins] 0]
  set offset [microns [expr {[[$clock getBBox] xCenter] - [$die xCenter]}]]
  verdict clock_pin [expr {abs($offset) < 1.0}] [format "core_clk %.3f um from the edge's centre" $offset]
}

# routing layers
# signal pins and wires, and the supply grid, stay at or below the level's top
# layer
set limit [layer_number $top_layer]
set supply_limit $limit
if {$level eq "top"} {
  set supply_limit [layer_number M9]
}
set high {}
foreach bterm [$block getBTerms] {
  set pin_limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_limit : $limit}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $pin_limit} {
        lappend high [$bterm getName]
      }
    }
  }
}
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set net_limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_limit : $limit}]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire_paths begin $wire
    while {[$wire_paths getNextPath $wire_path]} {
      set levels [list [[$wire_path cget -layer] getRoutingLevel]]
      while {[$wire_paths getNextShape $wire_shape]} {
        lappend levels [[$wire_shape cget -layer] getRoutingLevel]
      }
      if {[tcl::mathfunc::max {*}$levels] > $net_limit} {
        lappend high [$net getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $net_limit} {
        lappend high [$net getName]
      }
    }
  }
}
set supply_note [expr {$level eq "top" ? ", supply up to M9" : ""}]
verdict routing_layers [expr {![llength $high]}] \
  "signals up to $top_layer$supply_note: [llength [lsort -unique $high]] pins or nets beyond: [lrange [lsort -unique $high] 0 4]"

if {$level eq "tile"} {
  set supply_pins 0
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        incr supply_pins
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  verdict supply_pins [expr {$supply_pins > 0 && $supply_layers eq $top_layer}] \
    "$supply_pins supply pin shapes on [join $supply_layers ,]"
}

# fences
# every member of a region lies inside it, and nothing else lies inside an
# exclusive one
set regions [$block getRegions]
if {$level eq "tile"} {
  set lanes 0
  foreach region $regions {
    if {[string match lane* [$region getName]] && [$region getRegionType] eq "EXCLUSIVE"} {
      incr lanes
    }
  }
  verdict lane_fences [expr {$lanes > 0}] "$lanes exclusive lane fences"
}
# a global placement is not yet legalized, so its cells may overhang a fence
# by up to 2 um, the most that the tile's detailed placement moves a cell
set margin [expr {$placement eq "global" ? round(2.0 * $dbu) : 0}]
set outside 0
set intruders 0
foreach region $regions {
  set boxes [$region getBoundaries]
  array unset members
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set members([$inst getName]) 1
      if {![$inst isPlaced]} continue
      set box [$inst getBBox]
      set inside 0
      foreach boundary $boxes {
        if {[$box xMin] >= [$boundary xMin] - $margin && [$box xMax] <= [$boundary xMax] + $margin &&
            [$box yMin] >= [$boundary yMin] - $margin && [$box yMax] <= [$boundary yMax] + $margin} {
          set inside 1
        }
      }
      if {!$inside} {
        incr outside
      }
    }
  }
  if {[$region getRegionType] ne "EXCLUSIVE"} continue
  foreach inst [$block getInsts] {
    if {[info exists members([$inst getName])] || ![$inst isPlaced]} continue
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} continue
    set box [$inst getBBox]
    foreach boundary $boxes {
      if {[$box xMin] < [$boundary xMax] - $margin && [$box xMax] > [$boundary xMin] + $margin &&
          [$box yMin] < [$boundary yMax] - $margin && [$box yMax] > [$boundary yMin] + $margin} {
        incr intruders
      }
    }
  }
}
set fence_note [expr {$margin ? [format ", %.1f um allowed before legalization" [microns $margin]] : ""}]
verdict fences [expr {$outside == 0 && $intruders == 0}] \
  "[llength $regions] regions, $outside members outside, $intruders other cells inside exclusive ones$fence_note"
if {!$placed} {
  skipped fence_members "members of a region are placed in it by global placement"
}

# scan flops
set plain {}
set scan 0
set unconnected 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} {
    lappend plain [$inst getName]
  } elseif {[regexp {^SDF} $master]} {
    incr scan
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
}
verdict scan_flops [expr {![llength $plain] && $scan > 0 && $unconnected == 0}] \
  "$scan scan flops, [llength $plain] plain flops, $unconnected open SE or SI pins"

# chain table
# the lengths and inversions are read from the chain table of the integration
# notes (Scan), so the check and the document cannot drift apart. a row or
# sentence that does not parse fails the check
proc scan_section {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set start [lsearch -exact $lines Scan]
  if {$start < 0 || ![regexp {^-+$} [lindex $lines [expr {$start + 1}]]]} {
    error "no section Scan in $file"
  }
  set section {}
  for {set index [expr {$start + 2}]} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    set next [lindex $lines [expr {$index + 1}]]
    if {$line ne "" && [regexp {^[-=~^]+$} $next]} break
    lappend section $line
  }
  return $section
}

proc number {text} {
  if {![regexp {^[0-9]{1,3}(,[0-9]{3})*$} $text]} {
    error "'$text' is not a count"
  }
  return [string map {, ""} $text]
}

proc table_rows {section} {
  set rows {}
  set header 0
  set inside 0
  foreach line $section {
    if {[regexp {^\.\. list-table::} $line]} {
      set inside 1
    } elseif {!$inside || $line eq ""} {
      continue
    } elseif {[regexp {^\s+:header-rows:\s+([0-9]+)$} $line -> header]} {
      continue
    } elseif {[regexp {^\s+\* - (.*)$} $line -> text]} {
      lappend rows [list $text]
    } elseif {[regexp {^\s+- (.*)$} $line -> text] && [llength $rows]} {
      set row [lindex $rows end]
      lappend row $text
      lset rows end $row
    } elseif {[regexp {^\s+(\S.*)$} $line -> text] && [llength $rows]} {
      set row [lindex $rows end]
      lset row end "[lindex $row end] $text"
      lset rows end $row
    } elseif {[regexp {^\S} $line]} {
      break
    }
  }
  if {![llength $rows]} {
    error "no chain table in the section Scan"
  }
  return [lrange $rows $header end]
}

# the tile's chains, from the sentence under the table
proc tile_table {section} {
  set text [regsub -all {\s+} [join $section " "] " "]
  if {![regexp {In the tile alone ([^.]*)\.} $text -> clauses]} {
    error "no sentence on the tile's chains in the section Scan"
  }
  set table [dict create]
  foreach clause [split [string map {" and " \n} $clauses] \n] {
    if {![regexp {^chains? ([0-9]+)(?: to ([0-9]+))? holds? ([0-9,]+)(?: flops)?(, inverted)?$} $clause \
        -> first last flops inverted]} {
      error "unread clause '$clause' on the tile's chains"
    }
    if {$last eq ""} {
      set last $first
    }
    for {set chain $first} {$chain <= $last} {incr chain} {
      dict set table $chain [list "" [number $flops] [expr {$inverted ne ""}] {}]
    }
  }
  return $table
}

# the top's chains, each as its clock, flops, inversion and the tile chains
# that it passes, in order
proc top_table {rows} {
  set table [dict create]
  foreach row $rows {
    set row [string map {`` ""} $row]
    if {[llength $row] != 5} {
      error "chain table row '[join $row { | }]' has [llength $row] cells, not 5"
    }
    lassign $row chains clock path flops inverted
    if {[regexp {^([0-9]+)$} $chains -> first]} {
      set members [list [list $first "" ""]]
    } elseif {[regexp {^([0-9]+) to ([0-9]+)$} $chains -> first last]} {
      set members {}
      for {set chain $first} {$chain <= $last} {incr chain} {
        lappend members [list $chain "" ""]
      }
    } elseif {[regexp {^([0-9]+)t \+ c, t and c = ([0-9]+) to ([0-9]+)$} $chains -> step first last]} {
      set members {}
      for {set t $first} {$t <= $last} {incr t} {
        for {set c $first} {$c <= $last} {incr c} {
          lappend members [list [expr {$step * $t + $c}] $t $c]
        }
      }
    } else {
      error "unread chains '$chains' in the chain table"
    }
    if {![regexp {^([0-9,]+)(?: \(([0-9,]+) for c = ([0-9]+)\))?$} $flops -> count other other_c]} {
      error "unread flops '$flops' in the chain table"
    }
    if {$inverted ni {yes no}} {
      error "unread inversion '$inverted' in the chain table"
    }
    set parts {}
    if {$path ne "the top's own flops"} {
      foreach part [split [string map {", then " \n} $path] \n] {
        if {![regexp {^chain c of ([A-Za-z_]+)<t(?:\+([0-9]+))?>$} $part -> prefix offset]} {
          error "unread path '$path' in the chain table"
        }
        lappend parts [list $prefix [expr {$offset eq "" ? 0 : $offset}]]
      }
    }
    foreach member $members {
      lassign $member chain t c
      if {[llength $parts] && $t eq ""} {
        error "chains '$chains' pass tiles but name no t and c"
      }
      set segments {}
      foreach part $parts {
        lassign $part prefix offset
        lappend segments [list $prefix[expr {$t + $offset}] $c]
      }
      set length [expr {$other ne "" && $c eq $other_c ? [number $other] : [number $count]}]
      dict set table $chain [list $clock $length [expr {$inverted eq "yes"}] $segments]
    }
  }
  return $table
}

set notes doc/integration.rst
set table_problem ""
if {[catch {
  set section [scan_section $notes]
  set tile_chains [tile_table $section]
  if {$level eq "tile"} {
    set chain_table $tile_chains
  } else {
    set chain_table [top_table [table_rows $section]]
  }
} message]} {
  set table_problem $message
}

# scan chains
# each scan_in is walked through buffers, inverters and lockup latches to an
# SI pin and on from that flop's Q or QN. a tile at the top is passed from its
# scan_in to its scan_out pin as the tile's own chain of the same index
proc chain_sinks {net inverted} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend sinks [list port $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set output ""
    set flip 0
    if {[[$inst getMaster] isBlock]} {
      if {[regexp {^scan_in\[[0-9]+\]$} $pin]} {
        lappend sinks [list tile $iterm $inverted]
      }
    } elseif {[regexp {^SDF} $master]} {
      if {$pin eq "SI"} {
        lappend sinks [list flop $iterm $inverted]
      }
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set output Y
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set output Y
      set flip 1
    } elseif {[regexp {^(DHL|DLL)} $master] && $pin eq "D"} {
      set output Q
    }
    if {$output ne "" && [$inst findITerm $output] ne "NULL" && [[$inst findITerm $output] getNet] ne "NULL"} {
      lappend sinks {*}[chain_sinks [[$inst findITerm $output] getNet] [expr {$inverted ^ $flip}]]
    }
  }
  return $sinks
}

# the clock port behind a flop's clock pin, through the clock tree's buffers,
# inverters and gates
set clock_ports [dict create]
proc clock_port {net} {
  global clock_ports
  set start [$net getName]
  if {[dict exists $clock_ports $start]} {
    return [dict get $clock_ports $start]
  }
  set port ""
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] && [[lindex $bterms 0] getIoType] eq "INPUT"} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set next [[$inst findITerm A] getNet]
      } elseif {[regexp {^ICG} $master]} {
        set next [[$inst findITerm CLK] getNet]
      }
    }
    set net $next
  }
  dict set clock_ports $start $port
  return $port
}

set flop_chain [dict create]
set tile_chain [dict create]
proc walk_chain {chain} {
  global block flop_chain tile_chain tile_chains
  set flops 0
  set inverted 0
  set segments {}
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    return [list "" 0 0 {} {} "scan_in\[$chain\] has no net"]
  }
  set outputs [list [list $net 0]]
  while {1} {
    set sinks {}
    foreach output $outputs {
      lassign $output net inversion
      lappend sinks {*}[chain_sinks $net $inversion]
    }
    set where "after $flops flops at [[lindex $outputs 0 0] getName]"
    if {![llength $sinks]} {
      return [list "" $flops $inverted $segments $members "breaks $where"]
    }
    if {[llength $sinks] > 1} {
      set names {}
      foreach sink $sinks {
        lassign $sink kind object
        lappend names [expr {$kind eq "port" ? [$object getName] : "[[$object getInst] getName]/[[$object getMTerm] getName]"}]
      }
      return [list "" $flops $inverted $segments $members "forks $where into [join [lrange $names 0 2] {, }]"]
    }
    lassign [lindex $sinks 0] kind object inversion
    set inverted [expr {$inverted ^ $inversion}]
    if {$kind eq "port"} {
      return [list [$object getName] $flops $inverted $segments $members ""]
    }
    set inst [$object getInst]
    set name [$inst getName]
    if {$kind eq "tile"} {
      regexp {\[([0-9]+)\]} [[$object getMTerm] getName] -> index
      set key "$name $index"
      if {[dict exists $tile_chain $key]} {
        return [list "" $flops $inverted $segments $members \
          "reaches chain $index of $name again $where, which chain [dict get $tile_chain $key] passed"]
      }
      dict set tile_chain $key $chain
      if {![dict exists $tile_chains $index]} {
        return [list "" $flops $inverted $segments $members "enters chain $index of $name, which the tile's table lacks"]
      }
      lassign [dict get $tile_chains $index] clock length tile_inverted
      incr flops $length
      set inverted [expr {$inverted ^ $tile_inverted}]
      lappend segments [list $name $index]
      set outputs [list [list [[$inst findITerm "scan_out\[$index\]"] getNet] 0]]
      if {[lindex $outputs 0 0] eq "NULL"} {
        return [list "" $flops $inverted $segments $members "ends at $name scan_out\[$index\], which has no net"]
      }
      continue
    }
    if {[dict exists $flop_chain $name]} {
      set other [dict get $flop_chain $name]
      set what [expr {$other == $chain ? "loops back to" : "joins chain $other at"}]
      return [list "" $flops $inverted $segments $members "$what $name $where"]
    }
    dict set flop_chain $name $chain
    incr flops
    lappend members $inst
    set outputs {}
    foreach {pin flip} {Q 0 QN 1} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend outputs [list [$iterm getNet] $flip]
      }
    }
    if {![llength $outputs]} {
      return [list "" $flops $inverted $segments $members "breaks at $name, whose outputs have no net"]
    }
  }
}

proc inversion {value} {
  return [expr {$value ? "inverted" : "not inverted"}]
}

proc segment_names {segments} {
  set names {}
  foreach segment $segments {
    lassign $segment inst index
    lappend names "chain $index of $inst"
  }
  return [expr {[llength $names] ? "through [join $names {, }]" : "through no tile"}]
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend ports $index
  }
}
set ports [lsort -integer $ports]

if {$table_problem ne ""} {
  verdict chain_table 0 $table_problem
} else {
  set table_chains [lsort -integer [dict keys $chain_table]]
  set unlisted {}
  foreach chain $ports {
    if {$chain ni $table_chains} {
      lappend unlisted "scan_in\[$chain\]"
    }
  }
  set absent {}
  foreach chain $table_chains {
    if {$chain ni $ports} {
      lappend absent "scan_in\[$chain\]"
    }
  }
  set detail "[llength $ports] scan_in ports, [llength $table_chains] chains in the table"
  if {[llength $unlisted]} {
    append detail ", not in the table: [join $unlisted { }]"
  }
  if {[llength $absent]} {
    append detail ", no port: [join $absent { }]"
  }
  verdict chain_table [expr {![llength $unlisted] && ![llength $absent]}] $detail

  # before placement the top's own flops still take their own D at SI, so only
  # the chains through the tiles are walked
  set waiting {}
  foreach chain $table_chains {
    if {$chain ni $ports} continue
    lassign [dict get $chain_table $chain] clock length inverted segments
    set own $length
    foreach segment $segments {
      incr own -[lindex [dict get $tile_chains [lindex $segment 1]] 1]
    }
    if {!$placed && $own != 0} {
      lappend waiting $chain
      continue
    }
    lassign [walk_chain $chain] end flops walked_inverted walked_segments chain_flops problem
    set faults {}
    if {$problem ne ""} {
      lappend faults $problem
    } elseif {$end ne "scan_out\[$chain\]"} {
      lappend faults "ends at $end after $flops flops"
    }
    if {$flops != $length} {
      lappend faults "$flops flops of $length"
    }
    if {$problem eq "" && $walked_inverted != $inverted} {
      lappend faults "[inversion $walked_inverted], the table says [inversion $inverted]"
    }
    if {$walked_segments ne $segments} {
      lappend faults "runs [segment_names $walked_segments], the table says [segment_names $segments]"
    }
    if {$clock ne ""} {
      set other_clocks {}
      foreach inst $chain_flops {
        set port [clock_port [[$inst findITerm CLK] getNet]]
        if {$port ne $clock} {
          lappend other_clocks "[$inst getName] on [expr {$port eq "" ? "no clock port" : $port}]"
        }
      }
      if {[llength $other_clocks]} {
        lappend faults "[llength $other_clocks] flops off $clock: [join [lrange $other_clocks 0 1] {, }]"
      }
    }
    set summary "$flops flops, [inversion $walked_inverted], scan_in\[$chain\] to $end"
    if {[llength $walked_segments]} {
      append summary " [segment_names $walked_segments]"
    }
    verdict "scan_chain\[$chain\]" [expr {![llength $faults]}] \
      [expr {[llength $faults] ? [join $faults "; "] : $summary}]
  }

  # every scan flop and every tile chain is on exactly one chain
  set tile_total 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[regexp {^scan_in\[[0-9]+\]$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        incr tile_total
      }
    }
  }
  set tiles_on [dict size $tile_chain]
  if {[llength $waiting]} {
    verdict scan_chain_cover [expr {$tiles_on == $tile_total}] "$tiles_on of $tile_total tile chains on the top's chains"
    skipped scan_chains "the top's own chains [join $waiting ,] are stitched in global placement, so each SI is still its flop's D"
  } else {
    set flops_on [dict size $flop_chain]
    set off {}
    foreach inst [$block getInsts] {
      if {[regexp {^SDF} [[$inst getMaster] getName]] && ![dict exists $flop_chain [$inst getName]]} {
        lappend off [$inst getName]
      }
    }
    set cover "$flops_on of $scan scan flops"
    if {$tile_total} {
      append cover " and $tiles_on of $tile_total tile chains"
    }
    append cover " on the chains"
    if {[llength $off]} {
      append cover ", off them: [join [lrange $off 0 1] {, }]"
    }
    verdict scan_chain_cover [expr {$flops_on == $scan && $tiles_on == $tile_total}] $cover
  }
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {$level eq "tile"} {
  verdict no_macros [expr {![llength $macros]}] "[llength $macros] macros, the tile is logic only"
} else {
  set wrong {}
  foreach inst $macros {
    set orient [$inst getOrient]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend wrong "[$inst getName] not fixed"
    }
    if {[[$inst getMaster] getName] eq "chest_tile"} {
      set box [$inst getBBox]
      set upper [expr {[$box yMin] + [$box yMax] > [$die yMin] + [$die yMax]}]
      if {$orient ne [expr {$upper ? "MX" : "R0"}]} {
        lappend wrong "[$inst getName] $orient"
      }
    }
  }
  verdict macro_orientation [expr {[llength $macros] > 0 && ![llength $wrong]}] \
    "[llength $macros] macros, lower tiles R0 and upper tiles MX: [lrange $wrong 0 4]"
}

# macros inside the core and apart
set clashes {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend clashes "[$inst getName] outside the die"
  }
  foreach other $macros {
    if {[$other getName] <= [$inst getName]} continue
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box xMax] > [$box2 xMin] && [$box yMin] < [$box2 yMax] && [$box yMax] > [$box2 yMin]} {
      lappend clashes "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {$level eq "top"} {
  verdict macros_legal [expr {![llength $clashes]}] "[llength $clashes] macros outside the die or overlapping: [lrange $clashes 0 3]"
}

# supply connections
# every supply pin of a cell or macro is on VDD or VSS
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_connected [expr {![llength $open_supply]}] \
  "[llength $open_supply] supply pins open or on the wrong net: [lrange $open_supply 0 3]"

# the top's rows, spine, channels and pins
if {$level eq "top"} {
  set tiles {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "chest_tile"} {
      lappend tiles $inst
    }
  }
  set lower {}
  set upper {}
  foreach inst $tiles {
    set box [$inst getBBox]
    if {[$box yMin] + [$box yMax] > [$die yMin] + [$die yMax]} {
      lappend upper [list [$box xMin] $box]
    } else {
      lappend lower [list [$box xMin] $box]
    }
  }
  verdict tile_rows [expr {[llength $lower] == 4 && [llength $upper] == 4}] \
    "[llength $lower] tiles in the lower row and [llength $upper] in the upper"

  # channels between the columns of each row
  set widest 0.0
  set channel_cells 0
  foreach row [list [lsort -real -index 0 $lower] [lsort -real -index 0 $upper]] {
    for {set index 1} {$index < [llength $row]} {incr index} {
      set west [lindex $row [expr {$index - 1}] 1]
      set east [lindex $row $index 1]
      set gap [microns [expr {[$east xMin] - [$west xMax]}]]
      set widest [expr {max($widest, $gap)}]
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box xMax] > [$west xMax] && [$box xMin] < [$east xMin] &&
            [$box yMax] > [$west yMin] && [$box yMin] < [$west yMax]} {
          incr channel_cells
        }
      }
    }
  }
  verdict channels [expr {$widest <= 10.0 && $channel_cells == 0}] \
    [format "widest channel %.3f um of at most 10, %d cells in channels" $widest $channel_cells]
  if {!$placed} {
    skipped channel_cells "only the taps are placed, so the standard cells are not counted in the channels"
  }

  # spine between the rows
  set spine_low 0
  set spine_high [$die yMax]
  foreach entry $lower {
    set spine_low [expr {max($spine_low, [[lindex $entry 1] yMax])}]
  }
  foreach entry $upper {
    set spine_high [expr {min($spine_high, [[lindex $entry 1] yMin])}]
  }
  set spine [microns [expr {$spine_high - $spine_low}]]
  verdict spine_height [expr {$spine >= 65.0}] [format "spine %.3f um, at least 65" $spine]

  # pins: streams and clocks west, detector east, all within the spine
  set misplaced {}
  set clock_offset 1e9
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    set side ""
    if {[regexp {^(s_axis_fft|core_clk|fft_clk|core_rst_n|fft_rst_n)} $name]} {
      set side west
    } elseif {[regexp {^m_axis_det} $name]} {
      set side east
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y < $spine_low || $y > $spine_high} {
          lappend misplaced "$name outside the spine"
        }
        if {$side eq "west" && [$box xMin] > [$die xMin]} {
          lappend misplaced "$name not on the west edge"
        }
        if {$side eq "east" && [$box xMax] < [$die xMax]} {
          lappend misplaced "$name not on the east edge"
        }
        if {$name eq "core_clk"} {
          set clock_offset [microns [expr {abs(2 * $y - $spine_low - $spine_high) / 2}]]
        }
      }
    }
  }
  verdict pin_sides [expr {![llength $misplaced]}] \
    "[llength $misplaced] pins off their side or outside the spine: [lrange $misplaced 0 3]"
  verdict clock_pin [expr {$clock_offset < 2.0}] [format "core_clk %.3f um from the spine's centre line" $clock_offset]
}

puts "[expr {$failures ? "FAIL" : "PASS"}]: $failures checks failed"
exit [expr {$failures ? 1 : 0}]
