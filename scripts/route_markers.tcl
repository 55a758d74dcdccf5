# the router on a saved routed database of a level
# PART=check: the router's own rule check over the whole die, with no change
#   made, written to REPORT
# PART=incremental: a metal ECO with no edit: fillers out and a detailed route
#   on the saved wires and guides, which ends with its markers in REPORT. An
#   ECO's incremental global route changes only the guides of the nets that it
#   edits, so with no edit the saved guides stand. The wires of every signal
#   and clock net are compared before and after, and the counts of nets that
#   the router changed are printed. Nothing is saved
# DB names the database, LAYERS the signal layers of the level's route
source flow/platform.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(LAYERS)

if {$::env(PART) eq "check"} {
  set die [$block getDieArea]
  set start [clock seconds]
  drt::check_drc_cmd $::env(REPORT) [$die xMin] [$die yMin] [$die xMax] [$die yMax] ""
  puts "router check over the die: [expr {[clock seconds] - $start}] s"
  exit
}

# the wires of each signal and clock net, summed up by their entry count and length,
# which a new route of the net changes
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
set start [clock seconds]
detailed_route -output_drc $::env(REPORT) -droute_end_iter 64 -verbose 1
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
