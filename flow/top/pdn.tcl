source flow/platform.tcl
load_stage 2_floorplan.odb

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump array
# Bumps sit at a 48 um pitch centred on the outline, as many as fit with
# their pads inside it. The M8 and M9 straps of
# both nets repeat every 8 um, so every 16 um pad covers two straps of each
# net. M9 is thin, so its straps are as wide as the 1 um spacing allows, and
# M8 as wide as its 2 um limit.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set bump_pitch 48.0
set pad_size 16.0
set bump_columns [expr {int(($die_width - $pad_size) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - $pad_size) / $bump_pitch) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
set upper_pitch 8.0
set m8_width 2.0
set m9_width 3.0
set vertical_offset [expr {fmod($bump_x0 - $upper_pitch / 4, $upper_pitch)}]
set horizontal_offset [expr {fmod($bump_y0 - $upper_pitch / 4, $upper_pitch)}]

# core grid
# Rails exist only in the spine, where the rows are. M5 straps lie 10.8 um
# apart per net to leave the tiles' M5 pins their tracks. M7 straps lie 5.4 um
# apart per net, twice as dense as the tiles' landing rule asks, because the
# drop from the bumps to the tiles' pins is mostly in M7 to M9.
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$upper_pitch / 2 - $m8_width}] \
  -pitch $upper_pitch -offset $horizontal_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$upper_pitch / 2 - $m9_width}] \
  -pitch $upper_pitch -offset $vertical_offset -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: M7 straps land on their M6 supply pins
define_pdn_grid -name tile -voltage_domains CORE -macro -cells chest_tile -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# their M4 rails need M5 straps of both nets over every macro. rows end at
# the 2 um halo of an SRAM's west and east sides, where the core grid's M5
# straps stop, and a cell at such a row end drew its current up to 10 um
# along a rail: the top's worst static drops were there, 20.0 mV against a
# median of 2.9 mV in the spine (run top_route_b). a ring of both nets around
# each SRAM puts an M5 pair over the first 0.8 um of every row that ends
# beside it, joined to the rails. the ring's M4 sides stay inside the halo,
# since over the rows they took the via stacks of the other net's straps and
# doubled the drop there, and so does a side that faces another SRAM across
# the two halos alone
set sram_cells {fakeram_256x64 fakeregfile_128x64}
set srams {}
foreach inst [$block getInsts] {
  if {[lsearch $sram_cells [[$inst getMaster] getName]] >= 0} {
    lappend srams $inst
  }
}
set groups [dict create]
foreach inst $srams {
  set box [$inst getBBox]
  set left 2.3
  set right 2.3
  foreach other $srams {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    set gap [um [expr {[$box xMin] - [$other_box xMax]}]]
    if {$gap >= 0 && $gap < 8.0} {
      set left 0.2
    }
    set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
    if {$gap >= 0 && $gap < 8.0} {
      set right 0.2
    }
  }
  dict lappend groups [list $left 1.4 $right 1.4] [$inst getName]
}
set index 0
dict for {offsets names} $groups {
  define_pdn_grid -name sram$index -voltage_domains CORE -macro -instances $names -halo {2 2 2 2} \
    -grid_over_boundary
  add_pdn_stripe -grid sram$index -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
  add_pdn_ring -grid sram$index -layers {M4 M5} -widths {0.12 0.12} -spacings {0.24 0.24} \
    -core_offsets $offsets
  add_pdn_connect -grid sram$index -layers {M2 M5}
  add_pdn_connect -grid sram$index -layers {M4 M5}
  add_pdn_connect -grid sram$index -layers {M5 M6}
  puts "sram grid $index: ring offsets $offsets (left bottom right top), [llength $names] macros"
  incr index
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# feed points for the drop analyses
# a net's grid wires on one layer, without its vias
proc strap_boxes {net_name layer} {
  global block
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# a [power.sources] table of the sign-off command's configuration, from a
# dict of each net's point entries, under the given comment lines
proc write_power_sources {path comments sources} {
  set handle [open $path w]
  foreach line $comments {
    puts $handle "# $line"
  }
  puts $handle "\[power.sources\]"
  foreach net_name {VDD VSS} {
    set entries [dict get $sources $net_name]
    puts $handle "$net_name = \["
    puts $handle "  [join $entries ",\n  "],"
    puts $handle "\]"
  }
  close $handle
}

source flow/top/bumps.tcl
source flow/top/tile_sources.tcl
save_stage 3_pdn
