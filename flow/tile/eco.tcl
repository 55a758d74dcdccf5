# a repair round runs below these extracted slacks. an incremental round,
# which reroutes only the changed cells' nets and their neighbours', stopped
# with DRT-1231 (a pin with no access point) on scan pins of cells that it had
# not moved, among routed wires (runs tile_eco_a and tile_eco_b). the round
# therefore reroutes every signal net after its repair, as the detailed route
# stage does on an empty block
set repair_round 1
set reroute_all 1
set setup_target 0
set hold_target 0

# repair
# hold inside the tile reads a few ps worse in flat timing across the
# hierarchy than in the tile alone, so hold keeps a larger margin
set slew_margin 10
set cap_margin 10
set setup_margin 5
set hold_margin 8
set repair_timing_args {-max_utilization 80}
# nets of cells within this many um of a changed cell are rerouted too
set neighbour_reach 1.0

# static ports and their value in the constraints' mode
set static_ports {scan_en 0}
