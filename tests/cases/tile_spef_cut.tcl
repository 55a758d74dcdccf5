# deliberate test fault: the tile's SPEF cut after its first net, in a copy of the tile's sign-off output
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "build/signoff/chest_tile"}]
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : "build/faults/tile_spef_cut"}]
file mkdir $fault/layout $fault/parasitics
file copy -force $source/layout/final.v $fault/layout/final.v
foreach corner {SS FF} {
  set in [open $source/parasitics/$corner.spef]
  set out [open $fault/parasitics/$corner.spef w]
  while {[gets $in line] >= 0} {
    puts $out $line
    if {$line eq "*END"} break
  }
  close $in
  close $out
}
