Tile ECO round, run a (failed)
==============================

The ECO stage's repair round on the routed and extracted tile (the database and SPEF
of run tile_route_a), with the repair on and the router's DRT-1231 caught and retried
(a first form of the retry that looked for the pin in the error's text), 8 threads, margins of 5 ps
for setup and 8 ps for hold (hold inside the tile reads worse in flat timing than in
the tile alone), neighbours within 1 um rerouted.

The first try stopped in detailed placement: three new hold buffers inside a region
found no legal site outside it (DPL-0036). New cells now join their region's group
before legalization, as in the other stages.

The second try:

::

   extracted worst slack: setup -15.6 ps, hold -2.8 ps
   [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
   [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 285 hold buffers.
   adopted 266 cells into the groups of their regions
   eco: 9338 nets rerouted
   [INFO DRT-0199]   Number of violations = 11380.
   [INFO DRT-0199]   Number of violations = 1060.
   [ERROR DRT-1231] Pin u_est_pack/queue_slot\[34\]$_DFFE_PP_/SI does not have access point
   Error: eco.tcl, 124 eco: detailed route failed: DRT-1231

Diagnosis: the hold margin of 8 ps gave 285 hold buffers, mostly on scan inputs of the
window's taps, and with their neighbours' nets that made 9,338 nets without wires,
about a fifth of the tile. The router then behaved as on a fresh route (11,380 markers
after its first pass, against 13,524 for the tile's full route) and stopped 43 minutes
in, in its third pass, on a pin of a net that the round had not touched. The retry did
not run: the Tcl error carries only the message's number, not the pin. flow/eco.tcl now
reads the router's output back (utl::teeStringBegin) to find the pin.

The round stays off on the tile, whose database is therefore the routed one of run
tile_route_a. A trial with only the changed cells' nets rerouted (neighbour_reach 0) is
run tile_eco_b.
