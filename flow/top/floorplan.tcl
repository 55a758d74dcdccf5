source flow/platform.tcl
read_kit_lefs
read_kit_libs
read_verilog $build/1_synth.v
link_design $design
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report [open $build/reports/2_floorplan.txt w]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc note {text} {
  puts $text
  puts $::report $text
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc index_of {inst pattern} {
  regexp $pattern [$inst getName] -> index
  return $index
}

proc pin_count {master pattern} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[regexp $pattern [$mterm getName]]} {
      incr count
    }
  }
  return $count
}

set tile_master [$db findMaster chest_tile]
set ram_master [$db findMaster fakeram_256x64]
set regfile_master [$db findMaster fakeregfile_128x64]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set ram_width [um [$ram_master getWidth]]
set ram_height [um [$ram_master getHeight]]
set regfile_width [um [$regfile_master getWidth]]
set regfile_height [um [$regfile_master getHeight]]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    set row_height [um [$site getHeight]]
  }
}

# horizontal nets at column 1 over the estimate SRAMs
# The samples of six tiles, one copy of the broadcast buses, the merge chain,
# the parser's writes to the centre, the FIFO heads and the resets, abort,
# credits and scan pass the west edge of column 1.
set sample_bits [pin_count $tile_master {^re_}]
set broadcast_bits [pin_count $tile_master {^(ref|ctl|coef)_}]
set merge_bits [llength [get_ports m_axis_det_*]]
set sample_nets [expr {6 * $sample_bits}]
set broadcast_nets $broadcast_bits
set merge_nets $merge_bits
set config_nets 74
set fifo_head_nets 32
set other_nets 24
set spine_nets [expr {$sample_nets + $broadcast_nets + $merge_nets + $config_nets \
  + $fifo_head_nets + $other_nets}]

# usable horizontal tracks per um of spine height
# M2 keeps six of its seven tracks a row beside the rail, and cell pins and
# local nets take three quarters of those. The global router's adjustment
# takes a quarter of M4 and M6, and the supply straps take their share of M6.
# Over the estimate SRAMs only M6 passes.
set halo 2.0
set m2_per_um [expr {(7 - 1) / $row_height}]
set m4_per_um [expr {1.0 / [um [[$tech findLayer M4] getPitch]]}]
set m6_per_um [expr {1.0 / [um [[$tech findLayer M6] getPitch]]}]
set m2_usable 0.25
set routing_adjustment 0.25
set m6_supply_share [expr {2 * (0.288 + 2 * 0.032) / 5.4}]
set sram_blocked [expr {$regfile_height + 2 * $halo}]
set fill_limit 0.70
set per_um_open [expr {$m2_per_um * $m2_usable + $m4_per_um * (1 - $routing_adjustment)}]
set per_um_over [expr {$m6_per_um * (1 - $m6_supply_share) * (1 - $routing_adjustment)}]

# smallest spine that keeps the cross-section under the fill limit
set needed_tracks [expr {$spine_nets / $fill_limit}]
set counted_height [expr {($needed_tracks + $sram_blocked * $per_um_open) / ($per_um_open + $per_um_over)}]
set minimum_height 65.0
set spine_rows [expr {int(ceil(max($counted_height, $minimum_height) / $row_height))}]
if {$spine_rows % 2} {
  incr spine_rows
}
set spine_height [expr {$spine_rows * $row_height}]
set spine_tracks [expr {round(($spine_height - $sram_blocked) * $per_um_open + $spine_height * $per_um_over)}]

note "spine nets at column 1: $spine_nets (samples $sample_nets, broadcast $broadcast_nets, merge $merge_nets,\
config $config_nets, fifo heads $fifo_head_nets, other $other_nets)"
note [format "spine tracks: M2 %.2f x %.2f, M4 %.2f x %.2f, M6 %.2f x %.2f per um, sram blocks %.2f um" \
  $m2_per_um $m2_usable $m4_per_um [expr {1 - $routing_adjustment}] \
  $m6_per_um [expr {(1 - $m6_supply_share) * (1 - $routing_adjustment)}] $sram_blocked]
note [format "spine height: %.3f um (%d rows), count asks %.2f um, floor %.1f um,\
%d usable tracks, fill %.0f%%" $spine_height $spine_rows $counted_height $minimum_height \
  $spine_tracks [expr {100.0 * $spine_nets / $spine_tracks}]]

# die
# the column pitch is a whole number of the M7 supply straps' 5.4 um pitch,
# so the straps land on every tile's M6 pins at the same points, which the
# tile's own drop analysis is fed from. at a 9.9 um channel four of the
# tiles took one landing fewer on each VSS pin than u_tile0, and the total
# drop of those tiles could not be judged from the tile's analysis.
# place_macro snaps each tile onto its own track grid, so the die is sized
# again around the tiles as placed
set strap_pitch 5.4
set channel [expr {$strap_pitch * floor(($tile_width + 10.0) / $strap_pitch) - $tile_width}]
set die_height [expr {2 * $tile_height + $spine_height}]
set spine_low $tile_height
set spine_high [expr {$tile_height + $spine_height}]
set centre_line [expr {($spine_low + $spine_high) / 2}]
set die_width [expr {4 * $tile_width + 3 * $channel + 1.0}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

foreach tile [instances_of chest_tile] {
  set index [index_of $tile {tile(\d+)}]
  set column [expr {$index % 4}]
  set x [expr {$column * ($tile_width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name [$tile getName] -location [list $x 0] -orientation R0
  } else {
    place_macro -macro_name [$tile getName] -location [list $x $spine_high] -orientation MX
  }
}

set west 1e9
set east 0
foreach tile [instances_of chest_tile] {
  set west [expr {min($west, [um [[$tile getBBox] xMin]])}]
  set east [expr {max($east, [um [[$tile getBBox] xMax]])}]
}
set die_width [expr {$east + $west}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
note [format "die: %.3f x %.3f um, tiles %.3f x %.3f um, channel %.3f um" $die_width $die_height \
  $tile_width $tile_height [expr {($east - $west - 4 * $tile_width) / 3}]]

proc absolute_pin_x {inst pattern} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[regexp $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set sum [expr {$sum + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# coefficient banks straddle the midpoint of the tiles' coefficient pins
set coef_sum 0.0
foreach tile [instances_of chest_tile] {
  set coef_sum [expr {$coef_sum + [absolute_pin_x $tile {^coef_data}]}]
}
set coef_centre [expr {$coef_sum / [llength [instances_of chest_tile]]}]
set logic_gap [expr {14.0 + 2 * $halo}]
set back_gap [expr {2 * $halo}]
set ram_y [expr {$centre_line - $ram_height / 2}]
set regfile_y [expr {$centre_line - $regfile_height / 2}]

set rams {}
foreach ram [instances_of fakeram_256x64] {
  dict set rams [regsub {\.u_macro$|/u_macro$} [$ram getName] {}] $ram
}
set coef0_x [expr {$coef_centre - $logic_gap / 2 - $ram_width}]
set coef1_x [expr {$coef_centre + $logic_gap / 2}]
set ref0_x [expr {$coef1_x + $ram_width + $back_gap}]
set ref1_x [expr {$ref0_x + $ram_width + $logic_gap}]
set centre_low $coef0_x
set centre_high [expr {$ref1_x + $ram_width}]

# fakeram pins are on its west edge, so MY turns them east
foreach {name x orientation} [list u_coef_mem0 $coef0_x MY u_coef_mem1 $coef1_x R0 \
    u_ref_mem0 $ref0_x MY u_ref_mem1 $ref1_x R0] {
  place_macro -macro_name [[dict get $rams $name] getName] -location [list $x $ram_y] \
    -orientation $orientation
}

# estimate pairs under their tiles' estimate pins, clear of the centre group and the east end
set pair_width [expr {2 * $regfile_width + $logic_gap}]
set east_limit [expr {$die_width - $logic_gap}]
set regfiles {}
foreach regfile [instances_of fakeregfile_128x64] {
  dict set regfiles [index_of $regfile {est_mem(\d+)}] $regfile
}
foreach tile [instances_of chest_tile] {
  set index [index_of $tile {tile(\d+)}]
  if {$index >= 4} {
    continue
  }
  set upper [lindex [instances_of chest_tile] [expr {$index + 4}]]
  set want [expr {([absolute_pin_x $tile {^est_}] + [absolute_pin_x $upper {^est_}]) / 2}]
  set low [expr {$want - $pair_width / 2}]
  if {$low + $pair_width > $centre_low - $back_gap && $low < $centre_high + $back_gap} {
    if {$want < $coef_centre} {
      set low [expr {$centre_low - $back_gap - $pair_width}]
    } else {
      set low [expr {$centre_high + $back_gap}]
    }
  }
  set low [expr {min($low, $east_limit - $pair_width)}]
  place_macro -macro_name [[dict get $regfiles $index] getName] -location [list $low $regfile_y] \
    -orientation MY
  place_macro -macro_name [[dict get $regfiles [expr {$index + 4}]] getName] \
    -location [list [expr {$low + $regfile_width + $logic_gap}] $regfile_y] -orientation R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    note [format "%-22s %-20s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# rows only in the spine, clear of the tiles
set row_low [dbu [expr {$spine_low + $halo}]]
set row_high [dbu [expr {$spine_high - $halo}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $row_low || [$box yMax] > $row_high} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# every row segment beside a macro must hold a tap
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [$box xMin]
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr untapped
  }
}
note "rows: [llength [$block getRows]], without a tap: $untapped"
if {$untapped > 0} {
  error "$untapped rows have no tap"
}

# pins
# Edge pins alternate between M4 and M6 on their own tracks, FFT streams 0 to
# 3 below the centre line and 4 to 7 above it, as their tiles lie.
proc place_edge_pins {names x low high} {
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set y [expr {$low + ($index + 0.5) * $step}]
    if {$index % 2} {
      set layer M6
      set pitch 0.064
      set offset 0.016
    } else {
      set layer M4
      set pitch 0.048
      set offset 0.012
    }
    set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.4 0.032} \
      -force_to_die_boundary
    incr index
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc stream_pins {stream} {
  return [concat [port_names s_axis_fft${stream}_tdata*] [port_names s_axis_fft${stream}_tvalid] \
    [port_names s_axis_fft${stream}_tuser] [port_names s_axis_fft${stream}_tlast] \
    [port_names s_axis_fft${stream}_tready]]
}

# Scan chains 0 to 7 run through the tiles of columns 0 and 1 and enter and
# leave on the west edge, chains 8 to 15 through columns 2 and 3 on the east
# edge, so that no scan port is wired across the die. The top's own chains 16
# to 21 are on the west edge with the FFT clock's.
set pin_margin 1.0
proc scan_pins {low high} {
  set names {}
  for {set chain $low} {$chain <= $high} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}
set lower_west [concat [scan_pins 0 3] [scan_pins 16 18] [port_names scan_en] \
  [stream_pins 3] [stream_pins 2] [stream_pins 1] [stream_pins 0] [port_names fft_rst_n]]
set upper_west [concat [port_names core_rst_n] [stream_pins 4] [stream_pins 5] [stream_pins 6] \
  [stream_pins 7] [port_names test_mode] [scan_pins 19 21] [scan_pins 4 7]]
place_edge_pins $lower_west 0.2 [expr {$spine_low + $pin_margin}] [expr {$centre_line - 0.6}]
place_edge_pins $upper_west 0.2 [expr {$centre_line + 0.6}] [expr {$spine_high - $pin_margin}]
set clock_y [expr {0.016 + round(($centre_line - 0.016) / 0.064) * 0.064}]
place_pin -pin_name core_clk -layer M6 -location [list 0.2 $clock_y] -pin_size {0.4 0.032} \
  -force_to_die_boundary
set clock_y [expr {0.012 + round(($centre_line - 0.3 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name fft_clk -layer M4 -location [list 0.2 $clock_y] -pin_size {0.4 0.032} \
  -force_to_die_boundary

set east [concat [scan_pins 8 11] [port_names m_axis_det_tdata*] [port_names m_axis_det_tuser*] \
  [port_names m_axis_det_tvalid] [port_names m_axis_det_tlast] [port_names m_axis_det_tready] \
  [scan_pins 12 15]]
place_edge_pins $east [expr {$die_width - 0.2}] [expr {$spine_low + $pin_margin}] [expr {$spine_high - $pin_margin}]

# one tie cell for each tied pin. synthesis gives one tie cell a constant,
# and the write masks of the eight estimate banks alone made a tie net of 513
# pins across the die (run top_route_a)
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}
# the new tie cells sit at their pins, many of them on an SRAM's edge where no
# row lies, so they are left to global placement like every other cell
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

close $report
save_stage 2_floorplan
