# a repair round runs below these extracted slacks. it is off on the tile:
# with 290 new or resized cells, 9,338 nets lost their wires, and the round's
# detailed route stopped 43 minutes in, in its third pass, with DRT-1231 on
# u_est_pack/queue_slot[34]/SI, a pin of a net it had not touched (run
# tile_eco_a). flow/eco.tcl now reroutes such a net and tries again
set repair_round 0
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
