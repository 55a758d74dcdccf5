make signoff, run b
===================

``make signoff`` from a clean clone of commit 4718ef4, with an empty build folder and
an empty HOME, on the machine shared with the release-bar runs of run release_check_f
and with CI. It is the run from a clean checkout that the specification signs the
design off on, and the build of release 1.0.

The run was started at 12:27 on 2026-12-25. The working session stopped about an hour
after the top's build ended, during the top's sign-off; ``make signoff`` was then given
again in the same folder at 18:03 and ended at 19:57 with exit status 0. The step list of ``scripts/signoff.sh``
goes on from the first database that is missing, so the second part found both levels
built (each build step a few seconds) and ran the tile's sign-off again, then the top's
sign-off and the project's checks. The steps of both parts::

   first part (from 12:27, stopped in signoff_top)
   PASS  tile_build              7567 s
   PASS  signoff_tile            2387 s
   PASS  top_build               8686 s
   PASS  sources                    3 s

   second part (18:03 to 19:57)
   PASS  tile_build                 1 s
   PASS  top_build                  3 s
   PASS  sources                    1 s
   PASS  signoff_tile            2015 s
   PASS  signoff_top             3238 s
   PASS  floorplan                 18 s
   PASS  slvt                      22 s
   PASS  utilization               16 s
   PASS  flat_timing              637 s
   PASS  clock_tree               367 s
   PASS  ir_total                  16 s
   PASS  scan_shift               485 s
   PASS  reset_x                    2 s
   13 passed, 0 open, 0 failed

The build took 4 h 31 min (the tile, then the top), the top's sign-off 54 minutes and
the checks after it 26 minutes (19:30 to 19:57, one after another); run in one part,
without the second tile sign-off, the whole would take about 5 h 50 min.

Sign-off
--------

::

   SIGNOFF PASS chest_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS chest_top: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

Both were run with ``--record``. The record items are not applicable because the
figures that they wrote are those already in ``runs/signoff.csv``: the file is
unchanged. The top's levels check read the tile's sign-off of the second part. The
figures:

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
   * - static IR drop, VDD
     - 2.23 mV (0.32%)
     - 9.31 mV (1.33%) at u_est_mem7
   * - static IR drop, VSS
     - 2.58 mV (0.37%)
     - 8.94 mV (1.28%) at u_est_mem2
   * - synthesized cells
     - 42,380
     - 24,060
   * - wire length
     - 191,630 um
     - 425,220 um
   * - DRC deck
     - 36 of 120 windows
     - 240 of 1,200 windows
   * - DRC markers in rules not judged
     - 12,397 in 13 rules
     - 308,467 in 18 rules

Project checks
--------------

``make flat-timing`` (both netlists, parasitics on every loaded pin of the top and the
eight tiles)::

   func   setup SS  WNS      3.5 ps     func   hold  SS  WNS     12.6 ps
   func   setup FF  WNS    156.5 ps     func   hold  FF  WNS      0.4 ps
   shift  setup SS  WNS    433.8 ps     shift  hold  SS  WNS     25.0 ps
   shift  setup FF  WNS    644.0 ps     shift  hold  FF  WNS      4.0 ps

``make check-clock-tree``: core_clk insertion 587.0 ps against 595 ps, skew 59.8 ps at
FF against 100 ps (83.8 ps at SS); fft_clk 28.1 ps of skew at FF and its mean 18.0 ps
ahead of core_clk's (+15.2 ps at SS), against 30 ps.

``make check-ir-total``, at 1.25 times the virus power against 21 mV on each rail:

::

   u_tile0  VDD  feed 9.47 mV (pin node 7.54 + 1.93) + own 2.23 mV = 11.71 mV, 14.63 mV at 1.25 times
   u_tile6  VSS  feed 8.75 mV (pin node 7.02 + 1.73) + own 2.58 mV = 11.33 mV, 14.17 mV at 1.25 times
   spine    VDD  9.31 mV at u_est_mem7.u_macro, 11.64 mV at 1.25 times
   spine    VSS  8.94 mV at u_est_mem2.u_macro, 11.18 mV at 1.25 times

``make check-slvt``: 1.51% SLVT in the tile, 0.05% in the top. ``make
check-utilization``: tile core 0.594, spine rows 0.277. ``make check-floorplan``: every
check passes (spine 65.340 um, widest channel 5.184 um, 8,034 scan flops in the top).
``make scan-shift`` passes on the final databases of both levels, and ``make reset-x``
on the RTL.

The timing, power, drop and check figures above equal those of runs tile_eco_c,
tile_signoff_c and top_route_f. The DRC markers in the rules that the sign-off command
leaves unjudged, since stock blocks break them too (last row of the table), were not
read.

Release bars
------------

``signoff run --release`` on the databases of this build, each to a folder of its own
outside ``build/``, without ``--record``::

   SIGNOFF PASS chest_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS chest_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's run took 33 minutes at four jobs and was made beside the top's ordinary
sign-off, before its verdict, since it reads only the tile's files. The top's run took
64 minutes at seven jobs, after the top's ordinary sign-off and beside the project's
checks; its levels check read the tile's ordinary sign-off of this build. Both reports
carry ``"release": true``, and their figures equal the ordinary runs'.

The build
---------

The build repeats the stage-by-stage build that the runs tile_eco_c and top_route_f
signed off. For both levels, every stage's database (``1_synth.v`` to ``final.odb``),
the final netlist, DEF and GDS, the LEF and Liberty views and the top's feed-point files
are byte for byte equal to that build's. The SPEF files differ in their ``*DATE`` line
only, so the hand-off checksums of both levels differ in the ``.spef`` line alone. The
top's detailed route gave the same marker counts pass by pass (11,703 after the first,
0 at the end) and took 66 minutes at 14 threads.

Stage times, beside CI and the release-bar runs:

.. list-table::
   :header-rows: 1

   * - stage
     - tile
     - top
   * - synthesis
     - 3 min
     - 1 min
   * - floorplan, grid, scan flops
     - 1 min
     - 3 min
   * - global and detailed placement
     - 12 min
     - 8 min
   * - clock tree
     - 4 min
     - 6 min
   * - global route with its repair
     - 4 min
     - 52 min
   * - detailed route
     - 52 min
     - 66 min
   * - ECO stage
     - 46 min (a second detailed route)
     - 2 min (threshold swaps)
   * - final files, GDS, views
     - 4 min
     - 4 min
   * - whole level
     - 2 h 6 min
     - 2 h 25 min

No layout picture or IR map is added: the databases are those of run top_route_f,
whose picture and maps are committed with its record.
