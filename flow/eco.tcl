source flow/platform.tcl
set static_ports {}
source $::env(ECO_SETTINGS)

set ::clock_tree_built 1
load_stage 7_3_fill.odb
set_propagated_clock [all_clocks]

# parasitics
# the routed wires' SPEF comes from the extraction stage, since extraction in
# this session would drop the router's patches from the saved database
read_spef $build/7_3_fill.spef
hold_static_ports
report_stage 8_eco_before 5

# repair round
# a round runs only where the extracted slack misses the margins: fillers
# come out, the repaired nets lose their wires and are routed again, and the
# fillers go back
free_static_ports
set setup_worst [sta::worst_slack -max]
set hold_worst [sta::worst_slack -min]
set slew_misses [sta::max_slew_violation_count]
puts [format "extracted worst slack: setup %.1f ps, hold %.1f ps" $setup_worst $hold_worst]
set repaired [expr {$repair_round && ($setup_worst < $setup_target || $hold_worst < $hold_target || $slew_misses > 0)}]
if {$repaired} {
  remove_fillers
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin {*}$repair_timing_args
  repair_timing -hold -hold_margin $hold_margin {*}$repair_timing_args

  # only new and resized cells are legalized: every other placed cell is
  # locked, so the nets that lose their wires are few
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  adopt_buffers
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # the nets of new, resized and moved cells lose their wires, and so do those
  # of their neighbours within neighbour_reach um (none at 0): a new cell
  # beside an untouched pin can leave that pin without an access point for
  # the router (DRT-1231)
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed $inst
    }
  }
  set near_cells $changed
  if {$reroute_all} {
    # every placed cell's nets lose their wires: the router then finds every
    # pin's access point on an empty block, as in the detailed route stage
    set near_cells [$block getInsts]
  } elseif {$neighbour_reach > 0} {
    set reach [expr {round($neighbour_reach * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst $changed {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set near_cells {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          lappend near_cells $inst
          break
        }
      }
    }
  }
  set touched {}
  foreach inst $near_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets rerouted"
  flush stdout
  global_route -end_incremental
  # the router can still find an untouched pin without an access point
  # (DRT-1231). that pin's net loses its wires too and the route runs again
  # the error's own text names only the message, so the log is read back
  set attempts 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/reports/8_eco_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    incr attempts
    if {$attempts > 5 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
      error "eco: detailed route failed: $message"
    }
    # the router prints the instance's name as the database holds it, with
    # its brackets escaped
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $pin_name: $message"
    }
    # the pin's own net first; if the same pin stops the route again, the
    # nets of every cell within 2 um of it as well
    set nets [list [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]]
    if {[info exists failed_pins($pin_name)]} {
      set box [$inst getBBox]
      set reach [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= [$box xMin] - $reach && [$other_box xMin] <= [$box xMax] + $reach
            && [$other_box yMax] >= [$box yMin] - $reach && [$other_box yMin] <= [$box yMax] + $reach} {
          foreach iterm [$other getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
              lappend nets [$iterm getNet]
            }
          }
        }
      }
    }
    set failed_pins($pin_name) 1
    puts "eco: $pin_name has no access point, [llength [lsort -unique $nets]] nets lose their wires, attempt [expr {$attempts + 1}]"
    flush stdout
    foreach net [lsort -unique $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  place_fillers
}
save_stage 8_eco

# the repaired database is extracted for its report only after it is saved
if {$repaired} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
hold_static_ports
report_stage 8_eco 10
