make signoff, run b
===================

``make signoff`` from a clean clone of commit 4718ef4, with an empty build folder and
an empty HOME, on the machine shared with the release-bar runs of run release_check_f
and with CI. It is the first run from a clean checkout on the present flow. The run was
started at 12:27 and had not ended when the working session stopped: the tile was built
and signed off, and the top had reached STAGE_REACHED. The steps so far::

   PASS  tile_build              7567 s
   PASS  signoff_tile            2387 s

The tile's run (four jobs, beside the top's build)::

   SIGNOFF PASS chest_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

Its record item is not applicable because ``--record`` wrote the figures, and they are
those already in ``runs/signoff.csv``: the file is unchanged. Setup +3.5 ps at SS, hold
+6.2 ps at FF, 19.79 mW under the virus, 42,380 synthesized cells.

The build repeats the stage-by-stage build that the runs tile_eco_c and top_route_f
signed off. Every database of the tile (``1_synth.v`` to ``final.odb``), its final
netlist, DEF and GDS and its LEF, Liberty, netlist and GDS views are byte for byte equal
to that build's. The final SPEF differs in its ``*DATE`` line only. The top's databases
from ``1_synth.v`` to ``6_cts.odb``, with the grid stage's feed-point files, are equal
too.

Stage times of the tile, beside CI and the release-bar runs: synthesis 3 minutes,
global placement 8, detailed placement 5, clock tree 4, global route 4, detailed route
52 and the ECO stage's second detailed route 46; the whole tile to its views 2 hours
6 minutes.

Not done in this run: the top's detailed route and later stages, the top's sign-off
and the project's checks. ``make signoff`` goes on from the first stage whose database
is missing, so the same command in the same folder resumes the run, and the tile's
sign-off is run again there since the step list starts from the top.
