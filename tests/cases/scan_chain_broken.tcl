# deliberate test fault: in a copy of the tile's placement, chain 1 skips its tenth flop, which is looped onto itself, and chains 2 and 3 end on each other's scan_out
# usage: DB=build/chest_tile/5_1_gpl.odb FAULT_DB=build/faults/scan_chain_broken.odb openroad -exit tests/cases/scan_chain_broken.tcl,
# then scripts/check_floorplan.tcl with LEVEL=tile PLACEMENT=global DB=build/faults/scan_chain_broken.odb MAX_LAYER=M6
read_db $::env(DB)
set block [ord::get_db_block]

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  error "no SI pin on [$net getName]"
}

proc driver_input {port} {
  global block
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  error "no buffer drives $port"
}

# chain 1 skips a flop
set buffer [[lindex [[[$block findBTerm {scan_in[1]}] getNet] getITerms] 0] getInst]
set si [scan_load [[$buffer findITerm Y] getNet]]
for {set index 1} {$index < 9} {incr index} {
  set si [scan_load [[[$si getInst] findITerm QN] getNet]]
}
set before [[[$si getInst] findITerm QN] getNet]
set skipped [scan_load $before]
set after [scan_load [[[$skipped getInst] findITerm QN] getNet]]
$skipped disconnect
$skipped connect [[[$skipped getInst] findITerm QN] getNet]
$after disconnect
$after connect $before
puts "chain 1 skips [[$skipped getInst] getName]"

# chains 2 and 3 crossed at their ends
set second [driver_input {scan_out[2]}]
set third [driver_input {scan_out[3]}]
set second_net [$second getNet]
set third_net [$third getNet]
$second disconnect
$second connect $third_net
$third disconnect
$third connect $second_net
puts "scan_out\[2\] and scan_out\[3\] crossed"

file mkdir [file dirname $::env(FAULT_DB)]
write_db $::env(FAULT_DB)
