make signoff, run b
===================

``make signoff`` from a clean clone of commit 4718ef4, with an empty build folder and
an empty HOME, on the machine shared with the release-bar runs of run release_check_f
and with CI. It is the first run from a clean checkout on the present flow. The run was
started at 12:27 and had not ended when the working session stopped: both levels were
built to their hand-off files and the tile was signed off, and the top's sign-off was
running. The steps so far::

   PASS  tile_build              7567 s
   PASS  signoff_tile            2387 s
   PASS  top_build               8686 s
   PASS  sources                    3 s

The tile's run (four jobs, beside the top's build)::

   SIGNOFF PASS chest_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

Its record item is not applicable because ``--record`` wrote the figures, and they are
those already in ``runs/signoff.csv``: the file is unchanged. Setup +3.5 ps at SS, hold
+6.2 ps at FF, 19.79 mW under the virus, 42,380 synthesized cells.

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

Not done in this run: the top's sign-off, which was stopped with the session, and the
project's checks. ``make signoff`` goes on from the first stage whose database
is missing, so the same command in the same folder resumes the run, and the tile's
sign-off is run again there since the step list starts from the top.
