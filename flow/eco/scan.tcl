source flow/platform.tcl
read_db $build/4_clock.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chains 16 to 19
# the top's own core_clk chains, traced from scan_in through any buffers to
# each flop's SI. a link is the load on a flop's QN net that starts the way
# to the next SI, with the buffers on that way
proc chain_step {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list $bterm $bterm {} port]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm $iterm {} flop]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set found [chain_step $output]
    if {$found ne ""} {
      lassign $found first sink buffers kind
      return [list $iterm $sink [linsert $buffers 0 $inst] $kind]
    }
  }
  return ""
}

set chain_of [dict create]
set chains [dict create]
for {set chain 16} {$chain <= 19} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set step [chain_step $net]
    if {$step eq ""} {
      error "scan: chain $chain breaks after [llength $flops] flops"
    }
    lassign $step first sink buffers kind
    if {$kind eq "port"} break
    set flop [$sink getInst]
    lappend flops $flop
    dict set chain_of [$flop getName] $chain
    if {[$flop findITerm QN] eq "NULL"} {
      error "scan: chain $chain reaches [$flop getName], a [[$flop getMaster] getName] without QN"
    }
    set net [[$flop findITerm QN] getNet]
  }
  dict set chains $chain $flops
}

# new flops
# each goes into the chain beside the nearest chain flop of its own leaf, so
# that shift paths join flops of one clock leaf and need no hold repair
set inserted [dict create]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] ne "NULL"} continue
  set leaf [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    if {![dict exists $chain_of [$other getName]]} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $other
    }
  }
  if {$best eq ""} {
    error "scan: the leaf [$leaf getName] of [$inst getName] has no flop of chains 16 to 19"
  }
  dict lappend inserted [$best getName] [list $best_distance $inst]
}

# insertion
# the new flop takes the link's first load on its own QN net and reads the
# previous flop's QN net on SI. where a buffer of the link also drives other
# loads, the next SI alone moves
set added 0
dict for {name entries} $inserted {
  set previous [$block findInst $name]
  foreach entry [lsort -real -index 0 $entries] {
    set inst [lindex $entry 1]
    set previous_net [[$previous findITerm QN] getNet]
    lassign [chain_step $previous_net] first sink buffers kind
    foreach buffer $buffers {
      set loads [llength [[[$buffer findITerm Y] getNet] getBTerms]]
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 1} {
        set first $sink
      }
    }
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block eco_scan_[incr added]]
      [$inst findITerm QN] connect $output
    }
    $first disconnect
    $first connect $output
    [$inst findITerm SI] connect $previous_net
    [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
    set chain [dict get $chain_of $name]
    set flops [dict get $chains $chain]
    set index [lsearch -exact $flops $previous]
    dict set chains $chain [linsert $flops [expr {$index + 1}] $inst]
    dict set chain_of [$inst getName] $chain
    set previous $inst
  }
}

# chain report
# lengths and spacing of every chain, in the form that the scan shift test
# reads. the tile-pair and fft_clk chains are copied from the base's report
set report [open $build/reports/scan_chains.txt w]
set handle [open $::env(BASE_CHAINS)]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^chain (\d+):} $line -> chain]} continue
  if {$chain < 16 || $chain > 19} {
    puts $report $line
    continue
  }
  set flops [dict get $chains $chain]
  set length 0.0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    lassign [[lindex $flops [expr {$index - 1}]] getLocation] x0 y0
    lassign [[lindex $flops $index] getLocation] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  puts $report [format "chain %d: %5d flops, scan_in\[%d\] to scan_out\[%d\], %.0f um between flops" $chain \
    [llength $flops] $chain $chain [expr {$length / $dbu}]]
}
close $handle
close $report
puts [exec cat $build/reports/scan_chains.txt]
save_stage 5_scan
