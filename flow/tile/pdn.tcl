source flow/platform.tcl
load_stage 2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# tile grid
# M1 and M2 rails under every row, M5 and M6 straps in VDD and VSS pairs every
# 5.4 um. the M6 straps are the block's supply pins: the top's M7 straps cross
# them and land at most 10.8 um apart for each net
define_pdn_grid -name tile -voltage_domains Core -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

set block [ord::get_db_block]
set report [open $build/reports/3_pdn.txt w]
foreach net {VDD VSS} {
  set wires 0
  set pins 0
  foreach swire [[$block findNet $net] getSWires] {
    incr wires [llength [$swire getWires]]
  }
  foreach bterm [[$block findNet $net] getBTerms] {
    incr pins [llength [$bterm getBPins]]
  }
  puts $report "$net: $wires shapes, $pins pins"
}
close $report

save_stage 3_pdn
