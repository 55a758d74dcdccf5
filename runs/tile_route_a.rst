Tile route, run a
=================

``chest_tile`` from the clock tree of run ``tile_place_d`` through global and detailed
route, fill, the ECO stage and the final files, at commit a578b75 with eight threads.
This is the tile's first routed database, GDS and views.

.. image:: tile_route_a.png

Global route had no overflow (24.5% of the resources used, 257,549 um). Its repair
left -3.8 ps of setup at SS with global-route parasitics. Detailed route took 56
minutes (13.2 GB at its peak) and ended with no marker after its stubborn-tile passes:

::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 191493 um.
   Total number of vias = 437016.

With parasitics extracted from the routed wires the tile misses setup at SS on two
endpoints in lane 2's multiplier and hold at FF on the first flop of scan chain 0.
The sign-off run of the same database reports the same endpoints:

::

   fail setup/func/SS: -0.015593 ns (at least 0), lane[2].u_lane/coefficient_high[3]$_DFF_P_/QN
        to lane[2].u_lane/partial_high_real[19]$_DFF_P_/D; 2 of 11171 endpoints miss
   fail hold/func/FF: -0.002449 ns (at least 0), scan_in[0] to beat_data[2]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree (run d)
     - routed, extracted
   * - setup WNS / TNS at SS
     - +5.9 / 0 ps
     - -15.6 / -18.4 ps
   * - hold WNS at SS / FF
     - +15.0 / +0.5 ps (run a's tree)
     - +0.6 / -3.5 ps
   * - clock insertion at SS, min / mean / max
     - 190.8 / 206.8 / 223.4 ps
     - 175.4 / 194.8 / 215.0 ps
   * - DRC markers after detailed route
     - 
     - 0

The ECO stage's first repair round on this database stopped in its detailed route:

::

   [ERROR DRT-1231] Pin u_window/staging\[62\]$_DFFE_PP_/SE does not have access point

after 437,022 markers in the first pass, because the stage legalized every cell again
and so destroyed the wires of far more nets than the two repaired paths touch. The
round was switched off for this run, so the final database is the routed one. The ECO
script now locks every cell that the repair did not add or resize around the
legalization. The sign-off run also found two M2 shapes of the database missing from
the GDS (lvs gds/wires), which is open.
