# the router on a saved routed database of a level
# PART=check: the router's own rule check over the whole die, with no change
#   made, written to REPORT, and the size of the check's tiles printed
# PART=incremental: a metal ECO with no edit: fillers out and a detailed route
#   on the saved wires and guides, which ends with its markers in REPORT (each
#   pass's are asked for too; in attempt b of run top_markers_a the router
#   wrote only REPORT-1.rpt, after its second pass). An ECO's incremental
#   global route changes only the guides of the nets that it edits, so with no
#   edit the saved guides stand. Where DESTROY names a marker file, the wires
#   of every net that its markers name are destroyed first and routed again in
#   their guides. The wire shapes of every signal and clock net are compared
#   before and after, and the nets that the router changed are printed.
#   KEEP_NDR=1 leaves the non-default rule on the nets whose wires are kept
#   (see below). Nothing is saved
# PART=edit: the same route after one edit. The signal net with the worst
#   slew at SS on the SPEF takes a repeater halfway between its driver and
#   its loads, legalized alone, and the two nets that meet it are routed again
#   from new guides. The edited database is saved as RESULT.odb with its
#   fillers back, and extracted to RESULT.spef for the slews after the edit
# DB names the database, LAYERS the signal layers of the level's route
source flow/platform.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set_routing_layers -signal $::env(LAYERS)

if {$::env(PART) eq "check"} {
  # the check runs in tiles of seven global-route cells, whose edges
  # scripts/route_markers.py compares with the markers
  set grid_x [[$block getGCellGrid] getGridX]
  puts [format "check tile: %.3f um" \
    [expr {7.0 * ([lindex $grid_x 1] - [lindex $grid_x 0]) / [$block getDbUnitsPerMicron]}]]
  set die [$block getDieArea]
  set start [clock seconds]
  drt::check_drc_cmd $::env(REPORT) [$die xMin] [$die yMin] [$die xMax] [$die yMax] ""
  puts "router check over the die: [expr {[clock seconds] - $start}] s"
  exit
}

# the shapes of one net's wire: each segment's layer or via's name with its
# box, sorted
proc wire_shapes {wire} {
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $itr begin $wire
  set shapes {}
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        set name [expr {$via ne "NULL" ? [$via getName] : [[$box getVia] getName]}]
      } else {
        set name [[$box getTechLayer] getName]
      }
      lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  $itr -delete
  $path -delete
  $shape -delete
  return [lsort $shapes]
}

# the wire shapes of each signal and clock net, which a new route of the net
# changes; the encoding alone (such as the rule that a path names) is not
# compared
proc net_wires {} {
  global block
  set wires [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set wires [$net getName] {}
      continue
    }
    dict set wires [$net getName] [wire_shapes $wire]
  }
  return $wires
}

# the guide boxes of each signal and clock net
proc net_guides {} {
  global block
  set guides [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set guides [$net getName] [lsort $boxes]
  }
  return $guides
}

# net of the edit
# the first pin of the slew check, which lists pins with a limit only
if {$::env(PART) eq "edit"} {
  read_kit_libs
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_kit_layers
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 1
  set report [sta::redirect_string_end]
  set worst_pin ""
  foreach line [split $report "\n"] {
    if {[regexp {\((MET|VIOLATED)\)$} $line]} {
      set worst_pin [get_pins [lindex $line 0]]
      break
    }
  }
  if {$worst_pin eq ""} {
    error "slew check lists no pin:\n$report"
  }
  set edit_net [get_full_name [get_nets -of_objects $worst_pin]]
  puts [format "edit: net %s, worst slew %.1f ps at %s" $edit_net \
    [worst_load_slew [get_nets $edit_net]] [get_full_name $worst_pin]]
}

set before [net_wires]
remove_fillers
if {[info exists ::env(DESTROY)] && $::env(DESTROY) ne ""} {
  set handle [open $::env(DESTROY)]
  set names {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set names $name 1
        }
      }
    }
  }
  close $handle
  set destroyed 0
  foreach name [dict keys $names] {
    # the report gives hierarchical names without the database's escapes
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "$::env(DESTROY) names net $name, which the database lacks"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "wires destroyed: $destroyed of the [dict size $names] nets that $::env(DESTROY) names"
}

# repeater
# every other cell stays locked through the edit, so that only the repeater
# moves and only its two nets get new guides. insert_buffer legalizes the
# new cell itself and stops on a floating-point exception unless a
# detailed_placement has run first, so a first pass that moves nothing
# sets the legalizer up
if {$::env(PART) eq "edit"} {
  set repeater_cell BUFx4f_ASAP7_75t_L
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $edit_net]
  set load_x 0
  set load_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    puts [format "edit: %s %s/%s (%s) at %.3f %.3f um" [expr {[$iterm isOutputSignal] ? "driver" : "load"}] \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName] \
      [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    if {[$iterm isOutputSignal]} {
      set driver_x $pin_x
      set driver_y $pin_y
    } else {
      set load_x [expr {$load_x + $pin_x}]
      set load_y [expr {$load_y + $pin_y}]
      incr loads
    }
  }
  set middle_x [expr {($driver_x + double($load_x) / $loads) / 2.0 / $dbu}]
  set middle_y [expr {($driver_y + double($load_y) / $loads) / 2.0 / $dbu}]

  set guides_before [net_guides]
  set statuses {}
  foreach inst [$block getInsts] {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  global_route -start_incremental
  detailed_placement
  set buffer [insert_buffer -buffer_cell $repeater_cell -net [get_nets $edit_net] \
    -buffer_name edit_repeater -net_name edit_repeater_net -location [list $middle_x $middle_y]]
  set repeater [$block findInst [get_full_name $buffer]]
  adopt_buffers
  detailed_placement
  set edited {}
  foreach iterm [$repeater getITerms] {
    set repeater_net [$iterm getNet]
    if {$repeater_net eq "NULL" || [$repeater_net getSigType] ne "SIGNAL"} continue
    lappend edited [$repeater_net getName]
    if {[$repeater_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$repeater_net getWire]
    }
  }
  global_route -end_incremental
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  check_placement -verbose

  lassign [$repeater getLocation] x y
  puts [format "edit: repeater %s (%s, %s) at %.3f %.3f um, %.1f um from the middle at %.3f %.3f um" \
    [$repeater getName] $repeater_cell [$repeater getOrient] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [expr {abs(double($x) / $dbu - $middle_x) + abs(double($y) / $dbu - $middle_y)}] \
    $middle_x $middle_y]
  puts "edit: wires destroyed on [join $edited {, }]"
  set guides_after [net_guides]
  set new_guides {}
  dict for {name boxes} $guides_after {
    if {![dict exists $guides_before $name] || [dict get $guides_before $name] ne $boxes} {
      lappend new_guides $name
    }
  }
  puts "edit: nets with new guides: [llength $new_guides] ([join $new_guides {, }])"
}

# the clock tree's non-default rule (double spacing) is taken off every net
# whose saved wires the route keeps. the router holds the saved wires of such
# a net, its shapes at the cell pins among them, to that spacing against the
# cells' rails and pins, which no route can change. in attempt b
# of run top_markers_a, 919 of the 984 markers after the second pass named
# one of the 338 nets with that rule: 719 metal spacing against a rail on M1
# or M2, 98 against an instance's own shapes, 102 against a signal net. the
# kept wires are then held to the LEF's spacing, as sign-off's routing check
# holds them, and a net whose wires were destroyed keeps its rule
set ndr_off {}
if {![info exists ::env(KEEP_NDR)] || $::env(KEEP_NDR) ne "1"} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      $net setNonDefaultRule NULL
      dict set ndr_off [$net getName] 1
    }
  }
}
puts "non-default rule taken off the kept wires of [dict size $ndr_off] nets"
set start [clock seconds]
detailed_route -output_drc $::env(REPORT) -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"
set after [net_wires]

# each changed net is printed with its count of wire shapes before and after,
# and whether its rule was taken off
set changed 0
set unrouted 0
set unrouted_before 0
set changed_off 0
dict for {name shapes} $after {
  if {$shapes eq {}} {
    incr unrouted
  }
  if {![dict exists $before $name]} {
    incr changed
    puts "changed: $name, new net, [llength $shapes] shapes"
    continue
  }
  set old [dict get $before $name]
  if {$old eq {}} {
    incr unrouted_before
  }
  if {$shapes ne $old} {
    incr changed
    set off [dict exists $ndr_off $name]
    incr changed_off $off
    puts "changed: $name, [llength $old] shapes before, [llength $shapes] after[expr {$off ? ", rule taken off" : ""}]"
  }
}
puts "signal and clock nets: [dict size $after], changed by the router: $changed\
 ($changed_off with the rule taken off), without wires: $unrouted after, $unrouted_before before"

# edited database and its slews
# extraction drops the router's patches from the database in memory, so the
# database is written first
if {$::env(PART) eq "edit"} {
  place_fillers
  write_db $::env(RESULT).odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(RESULT).spef
  read_spef $::env(RESULT).spef
  foreach name $edited {
    puts [format "edit: slew %.1f ps on %s after, extracted" [worst_load_slew [get_nets $name]] $name]
  }
  report_check_types -max_slew -max_count 3
}
