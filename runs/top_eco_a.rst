Top ECO round, run a (trial, stopped)
=====================================

A trial of the ECO stage's incremental round on the top (``reroute_all`` 0,
``neighbour_reach`` 1.0 um, margins setup 3 ps, hold 3 ps, slew and capacitance 10%)
on copies of the routed database and SPEF of run top_route_b, outside the make flow,
with 6 threads and the tile's views of run tile_eco_c, at commit ee895dd. It was meant
to show whether the top, unlike the tile, can take an incremental round.

::

   extracted worst slack: setup 9.4 ps, hold -3.7 ps
   [INFO RSZ-0034] Found 74 slew violations.
   [INFO RSZ-0039] Resized 37 instances.
   [INFO RSZ-0038] Inserted 8 buffers in 57 nets.
   [INFO RSZ-0032] Inserted 71 hold buffers.
   eco: 2818 nets rerouted
   [INFO DRT-0194] Start detail routing.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 20% with 1562 violations.
       Completing 30% with 1810 violations.

What it showed:

- Pin access for the 2,818 rerouted nets passed without DRT-1231, unlike the tile's
  incremental rounds.
- The router's first pass still walks the whole die: 30% of it took about 20 minutes
  with 6 threads, near the pace of the stage's full detailed route. An incremental round
  is therefore not much cheaper than rerouting every net on the top.
- The repair found 74 slew violations and 71 hold buffers' worth of hold on the
  extracted wires. Whether they route and close is not known: the trial was stopped at
  30% of its first pass to end the session between runs.
