Release bars on run f
=====================

``signoff run --release`` on the databases that run top_route_f signed off: the tile's
final database of run tile_eco_c and the top's of run top_route_f, with the flow and
sign-off configuration of commit 4718ef4. The runs went to their own folders and were
made without ``--record``. They answer whether the release bars add anything that the
ordinary runs did not judge, before the release build from a clean checkout reaches its
own sign-off.

::

   SIGNOFF PASS chest_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS chest_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true``. The tile's run took 46 minutes at four jobs and
the top's 71 minutes at seven, beside the release build, with the DRC deck last in both.
The deck ran on the same windows as in an ordinary run (36 of the tile's 120, 240 of the
top's 1,200). The figures equal those of the ordinary runs:

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup, worst over modes and corners
     - +3.5 ps
     - +16.0 ps (func, SS)
   * - hold, worst over modes and corners
     - +6.2 ps
     - +0.4 ps (FF)
   * - power under the virus at TT
     - 19.79 mW
     - 255.93 mW
   * - static IR drop, worst rail
     - 2.58 mV (0.37%)
     - 9.31 mV (1.33%)

The top's levels check read the tile's ordinary run of tile_signoff_c. Not run here:
the project's own checks, which do not change with the release bars.
