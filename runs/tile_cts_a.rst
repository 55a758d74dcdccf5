Tile clock tree, run a
======================

``chest_tile`` through the clock tree stage at commit 8791f62, four threads. The clock
gates are resized to ICGx3, clock wires are estimated on M5, and an LVT BUFx12 tree of
222 buffers is built from the clock pin at the centre of the north edge. The SDC is
then read again with ``clock_tree_built`` set, and setup and hold are repaired with SS
and FF loaded, which added 837 hold buffers.

::

   insertion     5583 flops  min 192.2  mean 208.4  max 226.7 ps  spread 34.4 ps
   worst slack max 4.5
   worst slack min 15.0
   threshold     LVT 16294  RVT 27324  SLVT 414 (0.9% SLVT)

.. list-table::
   :header-rows: 1

   * - figure
     - placed (run tile_place_b)
     - after the tree, SS
     - after the tree, FF
   * - setup WNS
     - +0.5 ps
     - +4.5 ps
     - +216.4 ps
   * - hold WNS
     - +12.1 ps
     - +15.0 ps
     - +0.5 ps
   * - insertion from the first clock cell, min / mean / max
     -
     - 192.2 / 208.4 / 226.7 ps
     - 110.8 / 121.6 / 132.4 ps
   * - spread of arrivals at the flops
     -
     - 34.4 ps
     - 21.6 ps
   * - utilization
     - 58.1%
     - 59.3%
     - 59.3%

The tile's share of the insertion budget is 220 ps, and the slowest flops see 226.7 ps,
6.7 ps over. The deepest branch is the window's gated clock, six stages (five BUFx12
and the gate) to its 1,536 flops, at 30 to 45 ps a stage. Stock clustering with the
ICGx1 gate gave 273 ps from the port, and clusters of 30 flops within 60 um gave 271 ps
until the gate was resized. The spread of 34.4 ps is within the tile's 40 ps of skew.
Hold at FF ends at +0.5 ps because repair ran with both corners in one session; timed
alone at FF it is thinner than the 5 ps margin asked for.

The tree command stops with CTS-0118 on its dummy load cell, so it runs with
``-dont_use_dummy_load``. The cause is not found.

Not run: shift-mode timing, routing, extraction. The insertion figures rest on the
flow's wire estimate, not on extracted parasitics.
