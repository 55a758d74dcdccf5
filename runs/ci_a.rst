CI on nine commits
==================

``make ci`` from a clean clone with an empty HOME, on seven commits from the one that
took the tile only through global placement and stopped the top before its placement
(commit 572cb72) to the record of release 1.0 (commit badaac9) and one after it
(commit 9786094, with the top's new clock tree stage, which CI does not reach), and
commits 9a18da3 and 259081a, with the router's marker targets, which CI does not run
either, and commits fd00321 and ae9b159 of the record of release 1.1. The script ran the same eleven steps on each: the sign-off command's lock,
design, bench, coverage and mutant checks on each level, the four-state reset simulation, the tile through global placement
with its early sign-off and floorplan check, the tile's views, the top through its scan
flops with its early sign-off and floorplan check, and the feed-point check. Steps that
do not depend on each other run in parallel.

.. list-table::
   :header-rows: 1

   * - commit
     - machine
     - result
     - time
   * - 572cb72
     - idle
     - 11 passed, 0 failed
     - 15 minutes
   * - bd77b9c
     - beside a detailed route
     - 11 passed, 0 failed
     - 45 minutes
   * - 4718ef4
     - beside a tile build
     - 11 passed, 0 open, 0 failed
     - not recorded
   * - badaac9
     - idle
     - 11 passed, 0 open, 0 failed
     - 12 minutes
   * - 9786094
     - beside the top's detailed route and another top's global route
     - 11 passed, 0 open, 0 failed
     - 21 minutes
   * - 9a18da3
     - beside the top's detailed route of run ``make_signoff_c`` and the router run of
       ``top_markers_a``
     - 11 passed, 0 open, 0 failed
     - 18 minutes
   * - 259081a
     - idle
     - 11 passed, 0 open, 0 failed
     - 12 minutes
   * - fd00321
     - beside the top's ``signoff run --release`` (7 cores) and the router's check of
       run ``top_markers_b``
     - 11 passed, 0 open, 0 failed
     - 11 minutes
   * - ae9b159
     - idle
     - 11 passed, 0 open, 0 failed
     - 14 minutes

On an idle machine CI keeps within the specification's 20 minutes, and beside a detailed
route it does not. The step times of each run and the total time at commit 4718ef4 were
not recorded.
