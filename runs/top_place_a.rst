Top placement, run a
====================

``chest_top`` through detailed placement with the tiles and SRAMs fixed, on the RTL of
commit d89f6d0 and the tile's abstract and Liberty views written from the placed tile
of run ``tile_place_b`` (ideal clocks, no clock tree in the tile). Four threads.
Synthesis gave 23,948 cells of the top's own.

.. image:: top_place_a.png

The tile abstract is 113.616 x 91.260 um, larger than the plan's 92 x 73 um, so the die
is 484.176 x 247.860 um. The spine is 65.34 um (242 rows). The track count at column 1
(820 horizontal nets: samples 306, broadcast 109, merge 275, configuration 74, FIFO
heads 32, other 24) asks for 62.7 um at a 70% fill, so the 65 um floor of the plan sets
the height, and 1,253 usable tracks are 65% full. After placement 515 nets cross the
spine at column 1, and global routing of the top's own nets has no overflow.

::

   top cells: 25036 placed, 4711.2 um2, and 4443 taps
   spine rows: 21936.6 um2, utilisation 22.1%
   core_clk setup: worst 72.6 ps, total negative 0.0 ps
   fft_clk setup: worst 282.1 ps, total negative 0.0 ps
   nets across the spine at x = 171.4 um (u_est_mem1): 515
   coefficient banks to the farthest tile's coefficient pins: 218.1 um (Manhattan)
   global route Total          5203615        663775           12.76%             0 /  0 /  0
   grid estimate VDD: 18.7 mV worst drop (2.97% of 0.63 V) at 190.0 mW
   grid estimate VSS: 9.5 mV worst drop (1.51% of 0.63 V) at 190.0 mW

The worst core_clk path runs from ``u_sched.take_allowed`` to ``u_sched.sample_bin[2]``
through about 14 stages, including a buffered wire across the spine. The coefficient
path to ``u_tile3`` takes 336 ps of its cycle. The farthest coefficient pins are 218 um
from the coefficient banks, beyond the plan's 170 um, because the tiles are wider.

.. list-table::
   :header-rows: 1

   * - figure
     - run a
   * - setup WNS at SS, core_clk (func)
     - +72.6 ps
   * - setup WNS at SS, fft_clk (func)
     - +282.1 ps
   * - setup TNS at SS
     - 0
   * - hold WNS at SS
     - +28.4 ps
   * - global route overflow
     - 0
   * - top cells placed
     - 25,036 (4,711 um2)

This timing rests on tile views without a clock tree. With clocks propagated, those
views put a 4.5 ns clock-tree path and a 1.4 pF clock pin on every tile, so paths
through the tiles are not judged by this run. The next run takes views from a tile with
its clock tree. The grid estimate is the flow's own analysis with a guessed 15 mW per
tile and the SRAMs' estimated power, at 1.25 times an estimated total, not sign-off.
Not run: clock tree, shift-mode timing, hold at FF, routing.
