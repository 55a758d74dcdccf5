# deliberate test fault: the clock pin of the tile's first scan flop left open, in a copy of the tile's sign-off output
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "build/signoff/chest_tile"}]
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : "build/faults/tile_clock_cut"}]
file mkdir $fault/layout $fault/parasitics
set in [open $source/layout/final.v]
set netlist [read $in]
close $in
if {![regsub {(\n SDFH\S+ \S+\s+\(\.CLK\()[^)]*\)} $netlist {\1)} netlist]} {
  error "no scan flop in $source/layout/final.v"
}
set out [open $fault/layout/final.v w]
puts -nonewline $out $netlist
close $out
foreach corner {SS FF} {
  file copy -force $source/parasitics/$corner.spef $fault/parasitics/$corner.spef
}
