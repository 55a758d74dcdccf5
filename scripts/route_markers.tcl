# the router on a saved routed database of a level
# PART=check: the router's own rule check over the whole die, with no change
#   made, written to REPORT
# PART=incremental: a metal ECO with no edit: fillers out and a detailed route
#   on the saved wires and guides, which ends with its markers in REPORT (each
#   pass's are asked for too, but this router wrote none). An ECO's incremental
#   global route changes only the guides of the nets that it edits, so with no
#   edit the saved guides stand. Where DESTROY names a marker file, the wires
#   of every net that its markers name are destroyed first and routed again in
#   their guides. The wires of every signal and clock net are compared before
#   and after, and the counts of nets that the router changed are printed.
#   Nothing is saved
# DB names the database, LAYERS the signal layers of the level's route
source flow/platform.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set_routing_layers -signal $::env(LAYERS)

if {$::env(PART) eq "check"} {
  set die [$block getDieArea]
  set start [clock seconds]
  drt::check_drc_cmd $::env(REPORT) [$die xMin] [$die yMin] [$die xMax] [$die yMax] ""
  puts "router check over the die: [expr {[clock seconds] - $start}] s"
  exit
}

# the wires of each signal and clock net, summed up by their entry count and
# length, which a new route of the net changes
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
    dict set wires [$net getName] [list [$wire count] [$wire length]]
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
set start [clock seconds]
detailed_route -output_drc $::env(REPORT) -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"
set after [net_wires]

set changed 0
set unrouted 0
dict for {name shapes} $after {
  if {$shapes eq {}} {
    incr unrouted
  }
  if {$shapes ne [dict get $before $name]} {
    incr changed
  }
}
puts "signal and clock nets: [dict size $after], changed by the router: $changed, without wires: $unrouted"
