Tile placement, run b
=====================

``chest_tile`` through detailed placement at commit bd9c60f (RTL of commit 2011857),
four threads. Synthesis gave 42,380 cells against the plan's 28,000 (the despread
11,490, four lanes 20,364, window 4,183, estimate packing 3,639, crossbar 2,372). At
54% starting utilization this sets a core of 111.456 x 89.100 um (1.251:1) and a die
of 113.616 x 91.260 um, larger than the plan's 92 x 73 um.

.. image:: tile_place_b.png

Buffers inside regions now join their region's group before legalization, and the
largest legalization move fell from 27 um to 2.3 um. The worst setup paths are both in
the despread, each with about 22 gate levels and 1 ps of slack: the one-cycle 12 x 8
products from ``beat_reference`` and the four-operand time-cover sum into the port
accumulators. Global placement alone read -272 ps, so repair is closing these paths,
and the despread needs another pipeline stage to leave margin for the clock tree.

::

   worst slack max 0.5
   tns max 0.0
   worst slack min 12.1
   threshold     LVT 16141  RVT 26584  SLVT 241 (0.6% SLVT)
   Total          1313236        404993           30.84%             9 /  0 / 95

.. list-table::
   :header-rows: 1

   * - figure
     - run a
     - run b
   * - setup WNS at SS (func)
     - -66 ps
     - +0.5 ps
   * - setup TNS at SS
     - not recorded
     - 0
   * - hold WNS at SS
     - not recorded
     - +12.1 ps
   * - largest legalization move
     - 27 um
     - 2.3 um
   * - utilization after repair
     -
     - 58.1%

The congestion estimate after placement shows 95 overflowed global-route edges (M2 19,
M4 56, M6 20) at the window's east edge, where the 1,536-bit tap bus enters the
crossbar. This must be cleared before detailed routing. Not run: clock tree, hold at
FF, shift-mode reports, routing and IR.
