Runs
====

One row per run that decided something. Slack figures are at SS in func mode with 5%
OCV and the specification's uncertainties; before the clock tree they use ideal
clocks. Overflow is the global-route estimate after placement.

.. list-table::
   :header-rows: 1
   :widths: 14 9 9 12 8 8 8 9 7 16

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - :doc:`tile_place_a`
     - 2011857
     - tile
     - detailed placement
     - -66
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
   * - :doc:`tile_place_b`
     - bd9c60f
     - tile
     - detailed placement
     - +0.5
     - 0
     - +12.1
     - 95
     - not run
     - 5,772 um2 cells, core 9,931 um2
   * - :doc:`top_place_a`
     - e38aa04
     - top
     - detailed placement
     - +72.6
     - 0
     - +28.4
     - 0
     - not run
     - 4,841 um2 own cells, die 120,010 um2
   * - :doc:`tile_cts_a`
     - 8791f62
     - tile
     - clock tree
     - +4.5
     - 0
     - +15.0 (SS), +0.5 (FF)
     - not run
     - not run
     - 5,887 um2 cells
   * - :doc:`top_place_b`
     - 8791f62
     - top
     - detailed placement
     - +72.6
     - 0
     - +28.3 (SS), -12.9 (FF)
     - 0
     - not run
     - 4,841 um2 own cells
   * - :doc:`tile_place_c`
     - 8791f62 with changed regions
     - tile
     - detailed placement; clock tree failed
     - -40.7
     - -154.4
     - +10.9
     - 0
     - not run
     - utilization 58.5%
   * - :doc:`floorplan_check_a`
     - 10bc476
     - both
     - floorplan check on placed databases
     -
     -
     -
     -
     - not run
     -
   * - :doc:`tile_place_d`
     - db3f03a
     - tile
     - clock tree
     - +5.9
     - 0
     - +4.0 (SS and FF loaded)
     - 0
     - not run
     - utilization 59.1%
   * - :doc:`tile_route_a`
     - a578b75
     - tile
     - routed, final files and GDS; ECO round failed
     - -15.6
     - -18.4
     - +0.6 (SS), -3.5 (FF)
     - 0
     - 0 (router)
     - 5,876.6 um2 cells before fill
   * - :doc:`top_cts_a`
     - 6cea15e
     - top
     - clock tree
     - -75.4
     - -85.7
     - -2.0 (FF)
     - not run
     - not run
     - 5,514.1 um2 own cells with 6,884 hold buffers
   * - :doc:`tile_signoff_a`
     - 34d4c23
     - tile
     - full sign-off run: FAIL on slack, electrical, record
     - -15.6
     - -18.4
     - -2.4 (FF)
     - 0
     - 0 (sign-off drc and routing pass)
     - 5,838 um2 cells, 191,494 um of wire
   * - :doc:`top_route_a`
     - 6cea15e
     - top
     - global route; detailed route not finished
     - -44.0
     - -53.7
     - -7.6 (SS and FF loaded)
     - 0
     - 1,472 router markers after pass 2
     - 8,076 hold buffers in all
   * - :doc:`top_cts_b`
     - 143a564
     - top
     - clock tree (trial on run top_cts_a's placement)
     - -23.7
     - -41.1
     - +10.5 (SS), +2.9 (FF)
     - not run
     - not run
     - 2,223 hold buffers
   * - :doc:`tile_eco_a`
     - a578b75 routed database, ECO stage of this commit's parent
     - tile
     - ECO round: failed in its detailed route (DRT-1231)
     - -15.6 (before)
     - -18.4 (before)
     - -2.8 (FF, before)
     - 0
     - 1,060 router markers after pass 2
     - 4 + 285 buffers, 3 resized
   * - :doc:`tile_signoff_b`
     - e6d2f8e
     - tile
     - full sign-off run with --record: FAIL on record only (row removed), OPEN on slack, electrical
     - -15.6
     - -18.4
     - -2.4 (FF)
     - 0
     - 0 (sign-off drc and routing pass)
     - 5,838 um2 cells, 191,494 um of wire
   * - :doc:`tile_eco_b`
     - 544fc88, on run tile_route_a's database
     - tile
     - ECO round trial: DRT-1231 twice, stopped in the third attempt
     - -15.6 (before)
     - -18.4 (before)
     - -2.8 (FF, before)
     - 0
     - 312 router markers in the second attempt's pass 2
     - 4 + 285 buffers, 3 resized
   * - :doc:`top_route_b`
     - 544fc88
     - top
     - routed, final files, GDS, full sign-off run: FAIL on crossings (since listed), ir, slack, clocks, electrical, levels, record
     - +13.4 (sign-off)
     - 0
     - -6.7 (FF)
     - 0
     - 0 (router); sign-off drc passes
     - 5,290.8 um2 own cells, 431,289 um of wire, 873 hold buffers
   * - :doc:`make_signoff_a`
     - 544fc88 (flow), ecc9b84 (sign-off configuration)
     - both
     - make signoff as one command: tile OPEN, top FAIL on its stale record row only, own checks 8 of 12 pass
     - -15.6 (tile), +13.4 (top)
     - -18.4 (tile)
     - -2.4 (tile, FF), -6.7 (top, FF)
     - 0
     - 0 (router); sign-off drc passes on both
     - unchanged from runs tile_signoff_b, top_route_b
   * - :doc:`tile_eco_c`
     - 6a53a07
     - tile
     - ECO round with every net rerouted, final files, views, two full sign-off runs: SIGNOFF PASS
     - +3.5
     - 0
     - +6.2 (FF)
     - 0
     - 0 (router); sign-off drc passes
     - 5,860.1 um2, 191,630 um of wire, 285 hold and 4 slew buffers
   * - :doc:`top_route_c`
     - 6a53a07
     - top
     - detailed route, stopped in its third pass
     - +6.5 (global route)
     - 0
     - +3.7 (global route, short of the 15 ps margin)
     - 0
     - 1,439 router markers after pass 2
     - 1,347 + 7 hold buffers, 87 slew buffers
   * - :doc:`top_eco_a`
     - ee895dd
     - top
     - ECO round trial, incremental, stopped at 30% of the first detailed route pass
     - +9.4 (extracted, before repair)
     - not recorded
     - -3.7 (extracted, before repair)
     - not recorded
     - 1,810 router markers at 30% of pass 1
     - 37 resized, 8 slew and 71 hold buffers
   * - :doc:`top_route_d`
     - bd83e46
     - top
     - GDS and sign-off; ECO round stopped in its detailed route and turned off
     - +8.8 (extracted)
     - 0
     - -16.6 at FF (extracted)
     - 0
     - 0 router markers
     - 5,718 um2 of cells at global route, 583 repeaters, 2,168 + 4,005 hold buffers
   * - :doc:`tile_signoff_c`
     - bd83e46
     - tile
     - sign-off, SIGNOFF PASS
     - +3.5
     - 0
     - +6.2 at FF
     - not run
     - pass
     - 5,860 um2 of cells
   * - :doc:`top_route_e`
     - e1e3f9c
     - top
     - GDS and sign-off, SIGNOFF FAIL on one net's slew (OPEN with the FF rows listed)
     - +2.8 (extracted)
     - 0
     - +0.8 at FF (extracted)
     - 0
     - 0 router markers, DRC pass
     - 5,709 um2 of cells, 583 repeaters, 2,076 + 5,358 hold buffers
   * - :doc:`top_eco_b`
     - 986720a
     - top
     - ECO stage with one repeater and an incremental route, stopped by the router on DRT-1231
     - +2.8 (extracted, before the repeater)
     - 0
     - +0.8 at FF (extracted, before the repeater)
     - not run
     - 928 router markers after pass 2
     - 1 repeater, not kept
   * - :doc:`top_route_f`
     - a6c0b04
     - top
     - GDS and sign-off, SIGNOFF PASS
     - +16.0 (extracted)
     - 0
     - +0.4 at FF (extracted)
     - 0
     - 0 router markers, DRC pass
     - 5,712 um2 of cells, 27 repeaters on long M2 runs before the detailed route
   * - :doc:`release_check_f`
     - 4718ef4
     - both
     - ``signoff run --release`` on the databases of runs tile_eco_c and top_route_f: SIGNOFF PASS on both
     - +3.5 (tile), +16.0 (top)
     - 0
     - +6.2 (tile), +0.4 (top, FF)
     - 0
     - DRC pass on both
     - unchanged from runs tile_eco_c, top_route_f
   * - :doc:`make_signoff_b`
     - 4718ef4
     - both
     - make signoff from a clean checkout to its end: SIGNOFF PASS on both levels, project checks 13 passed, 0 failed; ``signoff run --release`` SIGNOFF PASS on both (release 1.0)
     - +3.5 (tile), +16.0 (top)
     - 0
     - +6.2 (tile), +0.4 (top, FF)
     - 0
     - DRC pass on both
     - both levels equal to runs tile_eco_c and top_route_f byte for byte, but for the SPEF date
   * - :doc:`ci_a`
     - 572cb72, bd77b9c, 4718ef4, badaac9, 9786094, 9a18da3, 259081a, fd00321, ae9b159
     - both
     - ``make ci``: tile through global placement, top through its scan flops; 11 passed, 0 failed on each commit
     -
     -
     -
     -
     - not run
     -
   * - :doc:`top_hold_a`
     - 872b486, f50c404
     - top
     - global route on the tile's clock tree views: release 1.0's flow against three versions of the top's new clock tree stage, hold cells 7,865 and 1,882
     - +2.0 (+14.8 on release 1.0's flow)
     - 0
     - +3.9 (+7.0)
     - 0
     - not run
     - 5,353.8 um2 of cells (5,842.4)
   * - :doc:`top_hold_b`
     - 88d4d65 (tile), b8d03b5 (top, release 1.0's flow)
     - top
     - release 1.0's top rebuilt to global route on the tile's final views: 481,438 um of wire as in release 1.0, 7,711 hold cells of 34,933 (5,108 on SI pins, 1,622 on SRAM inputs, 500 FIFO entries, 481 other)
     - +18.9
     - 0
     - -3.7 (estimate, before the later stages)
     - 0
     - not run
     - 5,835.3 um2 of cells
   * - :doc:`top_route_g`
     - 4d57471
     - top
     - final database with the new clock tree stage on the tile's final views: 2,261 hold cells at global route (7,711 in release 1.0), hold estimate against extraction by class; no sign-off
     - +1.6 (flow, extracted; -23.8 at global route)
     - 0
     - +7.4 at FF (flow, extracted)
     - 0
     - 0 router markers
     - 5,432.2 um2 of cells at global route
   * - :doc:`top_signoff_g`
     - 625ff10
     - top
     - the sign-off command on the final top of run ``top_route_g``: every check passed except the record check (cell area against release 1.0's); every project check passed
     - +1.6
     - 0
     - +7.4 at FF
     - 0
     - pass (240 of 1,200 windows)
     - 5,308.9 um2 of cells
   * - :doc:`top_markers_a`
     - 625ff10
     - top
     - the router's own check on the saved routed top: 419 markers on the route's and the final database alike, all in the spine, none shown by the DRC deck where it ran; incremental routes on the unchanged database stalled at 922 markers (no edit) or had not converged when stopped (marked nets routed again)
     -
     -
     -
     -
     - see the run
     -
   * - :doc:`make_signoff_c`
     - 625ff10
     - both
     - ``make signoff`` from a clean clone, in two parts: 13 passed, 0 open, 0 failed; SIGNOFF PASS on the tile (27 passed) and the top (29 passed), every project check passed; ``--release`` SIGNOFF PASS on the tile (28 passed) and the top (30 passed); every top database equal to run ``top_signoff_g``'s; release 1.1
     - +1.6 (top), +3.5 (tile)
     - 0
     - +7.4 at FF (top), +6.2 (tile)
     - 0
     - 0 router markers; pass (240 of 1,200 windows)
     - 5,308.9 um2 of top cells
   * - :doc:`top_markers_b`
     - f660bf5, 4df8bb7
     - both
     - the standalone check's 419 markers all lie on its own tile edges; the incremental route's markers came from the clock tree's non-default rule; with the rule off the kept wires, an incremental route with no edit ends at 0 markers after one pass and changes no wire, on the top and the tile
     -
     -
     -
     -
     - 0 markers (incremental route)
     -
   * - :doc:`drc_seed_a`
     - 625ff10
     - both
     - the sign-off's DRC deck on a second draw of windows (``--seed 2``): no judged violation on either level; the two draws together checked about 61 of the tile's 120 windows and 285 of the top's 1,200, holding 350 of the router's 419 standalone markers
     -
     -
     -
     -
     - pass (second draw)
     -
   * - :doc:`top_edit_a`
     - 625ff10
     - top
     - one repeater on release 1.1's final top, routed incrementally with the clock tree's rule off the kept wires: 8 markers after the first pass, 0 after the second, 44.8 min at 6 threads, 2 nets changed
     -
     -
     -
     -
     - 0 markers (incremental route)
     -
   * - :doc:`eco_route_a`
     - 570e3d5
     - top
     - functional ECO of release 1.2, attempt a, on release 1.1's final top: 1,267 cells added, 77 removed, 1,710 nets routed again, 3,977 markers after the first pass and 0 after the sixth; equivalence with the new netlist passes
     - +1.6
     - 0.0
     - +2.1 (FF, flow)
     -
     - 0 markers (incremental route)
     -
   * - :doc:`eco_cuts_a`
     - 570e3d5
     - top
     - cones cut at nets of the base chosen by random simulation: 457 cone cells instead of 1,126, but equivalence fails on ``u_sched.take_allowed``; not used
     -
     -
     -
     -
     - not routed
     -
   * - :doc:`eco_signoff_a`
     - 570e3d5
     - top
     - sign-off of attempt a: 28 passed (equivalence, RTL check, slack at every corner, DRC, LVS, IR); fails on slew (9 pins, up to 350.6 ps), clock slew at TT (60.5 ps), the frozen list's form and the unrecorded row; the project's core_clk insertion is 596.9 ps of 595
     - +1.6
     - 0.0
     - +2.1
     -
     - 0 (deck)
     -
   * - :doc:`ci_b`
     - 902db00
     - both
     - CI with the functional ECO: 15 passed, 0 open, 0 failed on 570e3d5, 902db00 and c252584 (871 s on an idle machine)
     -
     -
     -
     -
     - not run
     -
   * - :doc:`eco_route_b`
     - 902db00 with two stage changes
     - top
     - functional ECO, attempt b: isolation buffers on the kept nets and repeaters on the global route's estimate (none found); the detailed route stopped in its third pass on two pins without access points (DRT-1231)
     -
     -
     -
     -
     - 876 after the second pass
     -
   * - :doc:`top_route_h`
     - 9923c14, ECO stage of c41ec7b
     - top
     - final database of release 1.3's top from a new run (tag, reference timing, drop counts) on the unchanged tile; one slew miss at SS (321.75 ps at ``coef_set/SI``) repaired by a flop threshold swap, and a setup miss of 18.4 ps at a port path that the ECO stage saw only once it read the constraints after the SPEF; 70 minutes to the hand-off views
     - +6.9 (sign-off slack check; +5.6 at global route)
     - 0
     - +9.0 at FF (sign-off slack check)
     - 0
     - 0 router markers
     - in run ``make_signoff_d``
   * - :doc:`make_signoff_d`
     - c41ec7b
     - both
     - ``make signoff`` for release 1.3 in a clean clone: SIGNOFF PASS on the tile (27 passed) and the top (30 passed), flat timing, IR total, floorplan, SLVT and utilization pass; the clock tree check fails at SS (insertion 617.7 ps, skew 137.3 ps, fft_clk mean +45.2 ps) on the reference generator's gated flops; scan shift and reset-x pass; 12 passed, 0 open, 1 failed; ``--release`` SIGNOFF PASS on the tile (28) and the top (31); not signed off
     - +6.9 (top), +3.5 (tile)
     - 0
     - +9.0 at FF (top), +6.2 (tile)
     - 0
     - 0 router markers; pass
     - 5,503.1 um2 of top cells
   * - :doc:`ci_c`
     - 7fbaa44, 012a9d4
     - both
     - CI from clean clones with an empty HOME, without the functional ECO and with the chain verdict: 12 passed, 0 open, 0 failed on each
     -
     -
     -
     -
     - not run
     -
   * - :doc:`top_route_i`
     - b4bfa48, ECO stage of 6bda61f
     - top
     - release 1.3's top laid out again from its clock tree stage on run ``top_route_h``'s placement: the generator's gate climbs two levels, the fft_clk tree is balanced to every core_clk register at both corners; one hold miss of 2.7 ps at FF on a scan hop repaired by a flop threshold swap in the ECO stage; 62 minutes to the hand-off views
     - +20.7 (sign-off slack check; +7.2 at global route)
     - 0
     - +4.3 at FF (sign-off slack check)
     - 0
     - 0 router markers
     - in run ``make_signoff_e``
   * - :doc:`make_signoff_e`
     - 6bda61f
     - both
     - ``make signoff`` for release 1.3 in a clean clone: SIGNOFF PASS on the tile (27 passed) and the top (30 passed), and every project check passes, the clock tree at SS with insertion 553.0 ps, skew 92.0 ps and fft_clk mean +23.3 ps; 13 passed, 0 open, 0 failed; ``--release`` SIGNOFF PASS on the tile (28) and the top (31); signed off
     - +20.7 (top), +3.5 (tile)
     - 0
     - +4.3 at FF (top), +6.2 (tile)
     - 0
     - 0 router markers; pass
     - 5,462.7 um2 of top cells
   * - :doc:`ci_e`
     - 6bda61f
     - both
     - CI from a clean clone of release 1.3's build commit with an empty HOME: 12 passed, 0 open, 0 failed
     -
     -
     -
     -
     - not run
     -
   * - :doc:`top_route_j`
     - 1bdbb57 (08f3758 the same netlist)
     - top
     - release 1.4's top laid out by a new run from ``rtl/`` after the Gold reference reads behind the generator: setup -2.4 and hold -6.7 at global route after the hold cells' legalization, 0 violations after 46 detailed-route passes, 2 hold and 2 slew threshold swaps in the ECO stage; 68 minutes to the hand-off views
     - +13.7 (sign-off slack check; -2.4 at global route)
     - 0
     - +6.5 at FF (sign-off slack check)
     - 0
     - 0 router markers
     - in run ``make_signoff_f``
   * - :doc:`top_route_j` (build of ca49e54)
     - ca49e54
     - top
     - the top rebuilt after the hold decision moved to ``take_allowed``: +11.2 at placement, +9.8 and hold +7.3 at global route with 1,554 hold cells; stopped in the detailed route when review row K1 came in
     - +9.8 (global route)
     - 0
     - +7.3 (global route)
     - 0
     - not run
     -
   * - :doc:`ci_f` (first run)
     - 6101c58
     - both
     - CI from a clean clone with an empty HOME: ``reset_x`` failed to build, since Icarus Verilog has no packed array parameters; the run was stopped and commit 08f3758 is the repair
     -
     -
     -
     -
     - not run
     -
   * - :doc:`make_signoff_f`
     - 08f3758
     - both
     - ``make signoff`` for release 1.4 in a clean clone: SIGNOFF PASS on the tile (27 passed) and the top (30 passed), and every project check passes, the clock tree with insertion 577.9 ps at SS and fft_clk mean -28.3 ps at FF; 13 passed, 0 open, 0 failed; ``--release`` SIGNOFF PASS on the tile (28) and the top (31); signed off
     - +13.7 (top), +3.5 (tile)
     - 0
     - +6.5 at FF (top), +6.2 (tile)
     - 0
     - 0 router markers; pass
     - 5,683.1 um2 of top cells
   * - :doc:`ci_f`
     - 08f3758
     - both
     - CI from a clean clone of release 1.4's build commit with an empty HOME: 12 passed, 0 open, 0 failed
     -
     -
     -
     -
     - not run
     -
