make signoff, run c
===================

``make signoff`` from a clean clone of commit 625ff10, the candidate for release 1.1,
with an empty build folder and an empty HOME, started at 10:39 on 2026-12-26. The
machine was shared with the top's sign-off of run ``top_signoff_g``, the router runs of
run ``top_markers_a`` and CI. **The run has not ended**: it was stopped at the start of
the top's sign-off as the working session ended, and it goes on in the same folder, where
``scripts/signoff.sh`` starts again from the first database that is missing.

The clone lay where the sign-off command found no lock folder beside it, so the tile's
sign-off of this first part left the lock check not applicable (26 passed). The lock
folder was then made reachable from the clone, and a lock-only run there passed (3 of 3
items). Each part of ``make signoff`` runs the tile's sign-off again, so the second part
judges the tile with the lock check.

First part
----------

::

   PASS  tile_build              7528 s
   PASS  signoff_tile            2360 s
         SIGNOFF PASS chest_tile: 26 passed; not applicable: lock, frozen, macros,
         antenna, rebuilt, levels, faults, record

The tile's sign-off gave the figures of release 1.0 and of run ``top_hold_b``:
setup +3.5 ps, hold +6.2 ps, 19.794 mW, cell area 5,860.1 um2, wire 191,630 um.

The top's build (``make handoff``) started at 12:44. Its stages to global route took 30
minutes (global route 11 minutes, 13:03 to 13:14), and its global-route database is byte
for byte that of the build folder that run ``top_signoff_g`` signed off. The detailed
route ran from 13:14 to 15:43, 2 h 29 min at 14 threads beside the router runs of run
``top_markers_a`` (6 threads) and CI, with the markers of run ``top_route_g`` pass by
pass (12,389, 1,474, 925, 62, 6, 2, 2, 0). Fill, extraction, the ECO and the final
database followed by 15:47, and every top database from global route to the final one,
with the final netlist and DEF, equals the build folder's byte for byte, so the top that
run ``top_signoff_g`` judged is this run's top.

The steps of the first part::

   PASS  tile_build              7528 s
   PASS  signoff_tile            2360 s
   PASS  top_build              11607 s
   PASS  sources                    4 s

The top's build took 3 h 13 min, against 2 h 25 min in release 1.0's run
``make_signoff_b``: its global route took 11 minutes against 52, and its detailed route
2 h 29 min against 66 minutes. Both detailed routes of the new top (runs
``top_route_g`` and this one) shared the machine; their first two passes took 36 and 50
minutes there and 42 and 59 minutes here (6 h 0 min and 7 h 36 min of CPU). Whether
the sharing or the new top's wiring makes the difference against release 1.0 has not
been traced. The top's sign-off started at 16:02 and was stopped two minutes later, to leave the
machine to CI before the session ended.

Second part
-----------

Not run yet. It will build nothing that exists, run the tile's sign-off again (with the
lock check), then the top's sign-off and the project's checks, after which the release
bars follow on both levels.
