Top route, run a (not finished)
===============================

``chest_top`` from the clock tree of run ``top_cts_a`` (third attempt) through global
route and into detailed route, at commit 6cea15e with six threads, against the tile's
views from its clock tree stage. The tile's final LEF is identical to that view's LEF.

.. image:: top_route_a.png

Global route had no overflow, with 14.5% of the resources used and 495,323 um of
wire. Repair on its parasitics found 7 setup and 1,086 hold endpoints and inserted
1,192 more hold buffers, and left:

::

   worst slack max -44.0
   tns max -53.7
   worst slack min -7.6
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          5203789        753181           14.47%             0 /  0 /  0

Detailed route started at 00:48 and, on a machine shared with the tile's sign-off
runs, an ECO attempt and CI, took about 120 minutes for its first two passes:

::

   [INFO DRT-0199]   Number of violations = 11061.
   [INFO DRT-0199]   Number of violations = 1472.

It was stopped in its third pass (1,083 markers at 60% of it) to leave the machine to
CI before the session ended, so the top has no routed database, GDS or sign-off run
yet. Its repair after global route worked against the
same hold buffers that the clock tree stage had added on the stream and detector
ports, which is where the setup misses are; the next attempt should add a register
behind the FIFO write ports or move the hold delay into the gated entry clocks
rather than the data.
