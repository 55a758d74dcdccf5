Top route, run g
================

The top built on the tile's final views with the clock tree stage of commit 999f04e and
the global route of commit 4d57471, in the stage-by-stage build folder at the pinned
thread counts (8, 14 for the detailed route). The tile is that of run ``top_hold_b``.
The machine was shared with that run's global route, reniced, and with CI, so the stage
times are longer than on an idle machine.

Clock tree
----------

The chains of the top are stitched again along the tree (six chains, as many flops as
before, 3,786 to 8,227 um between flops). The skew window held the SRAM clocks back: the
latest core_clk register at SS was at 597.7 ps, so no SRAM clock pin could arrive
before 512.7 ps, and the taps moved 10 of the 20 SRAM clock pins one stage up and the
rest none::

   latest core_clk register 597.7 ps at SS, SRAM clock pins from 512.7 ps
   u_coef_mem0.u_macro/clk  clock_sram19  0 stages up ... hold -38.9, setup 478.3, clock 553.6 ps before
   u_est_mem7.u_macro/wclk  clock_sram2   1 stages up, 26.3 ps earlier at FF, 49.4 at SS

With the column roots' delay stages and the gated flops, the top's own registers spread
from 511.7 to 597.2 ps at SS before routing, so an SRAM clock can lead its leaf by
little more than one stage. The remaining SRAM hold is repaired with delay cells. The
tree stage's repair found 3,704 hold endpoints and inserted 916 hold cells (2,076 in
release 1.0).

Global route
------------

::

   [INFO RSZ-0046] Found 1561 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1008 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run ``top_hold_b``)
     - run g
   * - hold cells (tree stage)
     - 7,711 (2,076)
     - 2,261 (916)
   * - scan SI
     - 5,108
     - 462
   * - SRAM inputs
     - 1,622
     - 771
   * - FIFO entries
     - 500
     - 495
   * - other, ports and tile pins
     - 481
     - 533
   * - cells of the top, tiles and SRAMs counted
     - 34,933
     - 29,446
   * - cell area at global route
     - 5,835.3 um2
     - 5,432.2 um2
   * - hold cells' area
     - 622.7 um2
     - 230.7 um2
   * - setup at global route, SS
     - +18.9 ps
     - -23.8 ps (``scan_out[5]``, func)
   * - hold at global route
     - -3.7 ps
     - +8.2 ps
   * - overflow, wire length
     - 0, 481,438 um
     - 0, 489,828 um
   * - global route stage
     - 52 min (run ``make_signoff_b``)
     - 12 min

The hold cells are HB4xp67 but for three BUFx2. The SI pins that still took a cell met
hold by 10.7 ps at the median before repair, under global route's 15 ps margin, and
the SRAM write data pins lacked 13.1 ps at the median.

The setup miss at global route is ``scan_out[5]`` in func mode: tile 5's chain leaves
the tile and crosses the spine to its port on the west edge. Against release 1.0's
global route (+33.4 ps) its arrival is 46.3 ps later and its required time 10.9 ps
earlier; the cause was not traced. Timed with SS alone on the same estimate the path
meets setup by 1.8 ps. It passes none of the changed logic.

Detailed route
--------------

The stage put repeaters on 25 of the 148 nets with 80 um or more of M2 (one, net6815,
kept none because its setup slack was -23.8 ps). The detailed route (14 threads) ended
with no marker after 2 h 21 min, its first two passes shared with the other top's global
route and with CI::

   [INFO DRT-0199]   Number of violations = 12389.    pass 0, 36 min
   [INFO DRT-0199]   Number of violations = 1474.     pass 1, 50 min
   [INFO DRT-0199]   Number of violations = 925.      pass 2, 29 min
   [INFO DRT-0199]   Number of violations = 0.

Release 1.0's detailed route took 66 minutes at 14 threads (run ``make_signoff_b``); why
this one took twice as long was not found.

The ECO stage's threshold swaps took setup on the extracted wires from -29.7 ps to
+1.6 ps at SS::

   eco: threshold swaps: 0 for hold, 23 for setup, 2 for slew; SLVT 54 of 29451 cells

The flow's final reports, one corner a session on the extracted wires: setup +1.6 ps at
SS and +173.7 ps at FF, hold +31.6 ps at SS and +7.4 ps at FF (release 1.0's sign-off
gave setup +16.0 ps and hold +0.36 ps). These are the flow's figures, not the sign-off
command's, which was not run on this build.

Hold estimate against extraction
--------------------------------

``make hold-correlation`` on the routed and filled database, at FF: global route run
again with its estimate, then the extracted SPEF, endpoint by endpoint for every endpoint
under 60 ps. The loss is the estimate's slack less the extracted slack:

::

   class          endpoints   median     99th   99.9th    worst   loss in ps
   scan SI             7940      0.6      5.1     11.6     39.3
   SRAM inputs          406      1.2     23.6     31.5     31.5
   tile pins             94      9.0     31.3     31.3     31.3
   FIFO entries        3126      0.4      6.3     18.5     19.6
   ports                268      2.5      7.1      8.0      8.0
   other               2478      1.5      9.7     13.8     14.8

Global route's 15 ps margin lies above the 99.9th percentile of the SI pins and the
other logic, and its 40 ps at the SRAM inputs above their worst. The tile pins lose up
to 31.3 ps against the 15 ps that they are given. The margins were not changed on these
figures in this run: the next build is to set them by class from this table and to be
taken through sign-off.

The hand-off constraints of both modes, written on this final netlist and SPEF by
``scripts/handoff_sdc.tcl`` and read by ``scripts/check_handoff_sdc.tcl`` in plain
OpenSTA::

   PASS  handoff_sdc .../chest_top.func.sdc read on build/chest_top/final.v at SS, clocks core_clk, fft_clk
   PASS  handoff_sdc .../chest_top.shift.sdc read on build/chest_top/final.v at SS, clocks core_clk, fft_clk

.. image:: top_route_g.png

``make scan-shift`` on the final databases of both levels passes on every chain, the
top's six own chains being the ones stitched along its tree (0 of 64 bits wrong on each).

Not run on this build: the sign-off command, flat timing, the clock tree and IR checks,
and ``make handoff`` itself.
