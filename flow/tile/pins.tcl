# pin groups, west to east
# every signal pin is on the north edge in data-flow order, with the clock and
# reset at the centre. groups are found by port name, and a port that fits no
# group stops the flow
set west_groups {{^re_} {^ref_} {^ctl_} {^coef_}}
set centre_groups {{^core_clk$} {^core_rst_n$}}
set east_groups {{^est_} {^scan_}}

proc ports_of {groups} {
  global block
  set found {}
  foreach pattern $groups {
    set names {}
    foreach bterm [$block getBTerms] {
      if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
      if {[regexp $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

set west [ports_of $west_groups]
set centre [ports_of $centre_groups]
set east [ports_of $east_groups]
set placed [concat $west $centre $east]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "port [$bterm getName] belongs to no pin group"
  }
}

# pin positions
# pins sit on M5 tracks. each side spreads its pins evenly between a corner
# keep-out and the centre pins, so the west inputs and the east outputs each
# fill half of the edge
set track 0.048
set track_offset 0.012
set corner_keepout 2.0
set pin_size {0.024 0.3}
set top [microns [[$block getDieArea] yMax]]
set centre_x [expr {$die_width / 2}]

proc on_track {x} {
  global track track_offset
  return [expr {$track_offset + round(($x - $track_offset) / $track) * $track}]
}

proc place_side {names from to} {
  global top pin_size
  set count [llength $names]
  set pitch [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set x [on_track [expr {$from + ($index + 0.5) * $pitch}]]
    place_pin -pin_name $name -layer M5 -location [list $x $top] -pin_size $pin_size -force_to_die_boundary
    incr index
  }
}

set centre_span [expr {[llength $centre] * 4 * $track}]
place_side $west $corner_keepout [expr {$centre_x - $centre_span / 2}]
place_side $centre [expr {$centre_x - $centre_span / 2}] [expr {$centre_x + $centre_span / 2}]
place_side $east [expr {$centre_x + $centre_span / 2}] [expr {$die_width - $corner_keepout}]

set pins_report [open $build/reports/2_pins.txt w]
puts $pins_report "pins west [llength $west], centre [llength $centre], east [llength $east]"
foreach group [concat $west_groups $centre_groups $east_groups] {
  set xs {}
  foreach name [ports_of [list $group]] {
    set bpin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [$bpin getBBox]
    lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  puts $pins_report [format "%-16s %4d pins  x %7.3f to %7.3f" $group [llength $xs] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
close $pins_report
