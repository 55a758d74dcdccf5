read_db $::env(DB)
set block [ord::get_db_block]

# tile clock pins
# each tile's clock pin gets a buffer of its own in the simulated netlist, so
# that the testbench can hold one tile's clock low. Icarus merges the nets on
# both sides of a port, so holding the pin itself would stop the top's clock
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "chest_tile"} continue
  set pin [$inst findITerm core_clk]
  set clock [$pin getNet]
  set net [odb::dbNet_create $block "shift_clock_[$inst getName]"]
  set gate [odb::dbInst_create $block $buffer "shift_clock_buffer_[$inst getName]"]
  $pin disconnect
  $pin connect $net
  [$gate findITerm A] connect $clock
  [$gate findITerm Y] connect $net
}

# netlist
# tap, filler and decap cells have no function and are left out
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)

# chains traced back from each scan_out
# the walk passes buffers and inverters and counts the inversions on the way,
# every SDFH among them, since its QN drives the next SI. a tile's chain is
# taken from the tile's own trace
set tile_chains [dict create]
if {[info exists ::env(TILE_TRACE)]} {
  set handle [open $::env(TILE_TRACE)]
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain ([0-9]+) flops ([0-9]+) inversions ([0-9]+)} $line -> chain flops inversions]} {
      dict set tile_chains $chain [list $flops $inversions]
    }
  }
  close $handle
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc trace {bterm} {
  global tile_chains
  set net [$bterm getNet]
  set flops 0
  set inversions 0
  set path ""
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list [$port getName] $flops $inversions $path]
      }
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      return [list "" $flops $inversions "[$net getName] has no driver"]
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master getName] eq "chest_tile" && [regexp {^scan_out\[([0-9]+)\]$} $pin -> chain]} {
      if {![dict exists $tile_chains $chain]} {
        return [list "" $flops $inversions "no trace of tile chain $chain"]
      }
      lassign [dict get $tile_chains $chain] tile_flops tile_inversions
      incr flops $tile_flops
      incr inversions $tile_inversions
      append path " [$inst getName]"
      set next [$inst findITerm "scan_in\[$chain\]"]
    } elseif {[regexp {^SDF} [$master getName]] && $pin eq "QN"} {
      incr flops
      incr inversions
      set next [$inst findITerm SI]
    } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
      set next [$inst findITerm A]
    } elseif {[regexp {^INV} [$master getName]]} {
      incr inversions
      set next [$inst findITerm A]
    } else {
      return [list "" $flops $inversions "[$inst getName] ([$master getName]) drives [$net getName]"]
    }
    if {$flops > 100000} {
      return [list "" $flops $inversions "no end after 100000 flops"]
    }
    set net [$next getNet]
  }
  return [list "" $flops $inversions "open input on the path"]
}

set handle [open $::env(TRACE) w]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
  lassign [trace $bterm] start flops inversions path
  if {$start eq "scan_in\[$chain\]"} {
    puts $handle "chain $chain flops $flops inversions $inversions$path"
  } elseif {$start ne ""} {
    puts $handle "chain $chain starts at $start"
  } else {
    puts $handle "chain $chain open: $path"
  }
}
close $handle
