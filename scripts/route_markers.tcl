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
  set old [dict get $before $name]
  if {$shapes eq {}} {
    incr unrouted
  }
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
