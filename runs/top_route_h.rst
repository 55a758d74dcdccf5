Top route, run h
================

The top of release 1.3, laid out by a new run from ``rtl/`` at commit 9923c14 (the
configuration tag, the reference timing and the drop counts), with the ECO stage of
commit c41ec7b, on the tile of the same
build folder, which is release 1.1's tile rebuilt from its unchanged sources. The folder
is the clean clone in which run ``make_signoff_d`` then ran, at the pinned thread counts
(8, 14 for the detailed route). The machine was shared with the function checks of the
bench work for part of the run.

The RTL adds 1,186 synthesized cells to the top (25,246 against 24,060) and 207 flops
(8,241 scan flops). The top's own core_clk chains 16 to 19 hold 1,218, 1,218, 1,218 and
1,216 flops, and the fft_clk chains are unchanged.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold
     - time
   * - global placement (ideal clocks)
     - -768.0 ps
     - +22.6 ps
     - 220 s
   * - detailed placement
     - +8.3 ps
     - +23.1 ps
     - 37 s
   * - clock tree (275 hold cells)
     - +12.1 ps
     - +4.5 ps
     - 208 s
   * - global route (514 hold cells, overflow 0, 504,951 um)
     - +5.6 ps
     - +8.3 ps
     - 543 s
   * - detailed route
     -
     -
     - 2,805 s
   * - final, extracted (SS and FF)
     - +9.2 ps
     - +9.0 ps at FF
     - about 5 min with the views

The detailed route ended at 0 violations after its eighth pass (12,525, 1,567, 894, 52,
7, 5, 3 and 3 before). The build took 70 minutes from synthesis to the hand-off views,
against 3 h 13 min for release 1.1's top in run ``make_signoff_c``, whose detailed route
ran on a slower, shared machine.

Slew at the ECO stage
---------------------

The final report at SS showed one slew violation::

   coef_set$_DFF_P_/SI                   320.00  321.75   -1.75 (VIOLATED)

The net is a chain hop from ``segment_class[85]`` (SDFHx1, L), whose QN drives the
``coef_set`` flop 80 um away. The ECO stage's slew step swaps the thresholds of a
violator's driver, but flops kept their cells there. On the routed database with its
SPEF, the SL cell of the same outline gives 279.1 ps at that pin with 44.5 ps of hold
slack at its output. Commit c366e1c lets a flop that drives a slew violation take a
faster threshold, with the hold margin still kept. The stage then made 2 swaps for slew
(SLVT 89 of 30,723 cells) and the final report shows none over 320 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run ``top_route_g``)
     - run h
   * - synthesized cells of the top
     - 24,060
     - 25,246
   * - hold cells, tree stage and global route
     - 916 and 1,008
     - 275 and 514
   * - final setup at SS
     - +1.6 ps (sign-off)
     - +6.9 ps (sign-off's slack check, commit c41ec7b)
   * - final hold at FF
     - +7.4 ps (sign-off)
     - +9.0 ps (sign-off's slack check, commit c41ec7b)

Port budgets at the ECO stage
-----------------------------

A sign-off run of this top at commit c366e1c (its own folder, not kept) failed one
check, setup at SS::

   FAIL  slack        35 of 36 items passed, 112 s
         fail setup/func/SS: -0.018358 ns (at least 0), m_axis_det_tready to
         u_merge.tag_read_index[1]$_SDFFE_PP0P_/D; 2 of 18888 endpoints miss, by 0.03068 ns in all

The path is the tag queue's pop, from the detector's ``tready`` through a hold cell
(HB4xp67, 166 ps) to the read pointer. The ECO stage and the final report had seen
+9.2 ps there. The constraints take the mean core_clk arrival at the registers as the
ports' reference when they are read, and the stage read them before the SPEF, so the
input launched at 500.8 ps in the stage and at 528.3 ps in the sign-off. Commit c41ec7b
reads the constraints again once the SPEF is in. The stage then saw -15.5 ps before its
swaps and +9.8 ps after 4 faster thresholds on the path, and the sign-off's slack and
electrical checks on the new final database passed with setup +6.9 ps at SS and hold
+9.0 ps at FF. The final report (``flow/report.tcl``) and the hand-off views
(``flow/views.tcl``) still read the constraints before the SPEF, so their port paths
are up to about 27 ps optimistic against the sign-off's.

The sign-off's figures of this top are in run ``make_signoff_d``.

.. image:: top_route_h.png
