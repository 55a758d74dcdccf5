make signoff, run c
===================

``make signoff`` from a clean clone of commit 625ff10, the candidate for release 1.1,
with an empty build folder and an empty HOME, started at 10:39 on 2026-12-26. The
machine was shared with the top's sign-off of run ``top_signoff_g``, the router runs of
run ``top_markers_a`` and CI. It ran in two parts: it was stopped at the start of the
top's sign-off as a working session ended, and it went on in the same folder, where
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

``make signoff`` resumed in the same folder at 16:32 with the same command and an empty
HOME, beside the router runs of run ``top_markers_b`` (6 threads). The build steps found
every file up to date, and the tile's sign-off ran again, now with the lock check::

   PASS  tile_build                 4 s
   PASS  top_build                 11 s
   PASS  sources                    5 s
   PASS  signoff_tile            2035 s
         SIGNOFF PASS chest_tile: 27 passed; not applicable: frozen, macros, antenna,
         rebuilt, levels, faults, record
   PASS  signoff_top             4127 s
         SIGNOFF PASS chest_top: 29 passed; not applicable: frozen, antenna, rebuilt,
         faults, record
   PASS  floorplan                 22 s
   PASS  slvt                      27 s
   PASS  utilization               20 s
   PASS  flat_timing              557 s
   PASS  clock_tree               360 s
   PASS  ir_total                  18 s
   PASS  scan_shift               366 s
   PASS  reset_x                    2 s
   13 passed, 0 open, 0 failed

Both sign-offs ran with ``--record``, so the record check wrote each level's figures to
``runs/signoff.csv`` and compared none. The tile's rows came out equal to release 1.0's.
The top's changed in five figures, and the clone's file is committed as this run's
record::

   chest_top,cell_area_um2      5712.25   ->  5308.9
   chest_top,hold_slack_ns      0.000359  ->  0.007372
   chest_top,power_mw           255.926   ->  255.62
   chest_top,setup_slack_ns     0.015951  ->  0.00163
   chest_top,wire_length_um     425218    ->  431424

The top's sign-off gave the figures of run ``top_signoff_g``, whose databases are this
run's: setup +1.6 ps at SS (``coef_read`` to ``u_ref_seq.target_set``), hold +7.4 ps at
FF, worst slew 315.4 ps at SS, 255.62 mW under the virus at TT, static IR drop 9.29 mV
(1.33%) on VDD at ``u_est_mem7`` and 8.94 mV (1.28%) on VSS at ``u_est_mem2``, 0 router
markers in its routing check, and no judged DRC marker in the 240 of 1,200 windows that
the deck ran on. The tile's: setup +3.5 ps, hold +6.2 ps at FF, 19.79 mW, IR drop 0.319%
and 0.369%.

The project checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-clock-tree``, SS
     - PASS: every core_clk register at 496.9 to 585.9 ps (limit 595), skew 89.0 ps
       (limit 100); fft_clk skew 34.7 ps, mean +25.7 ps from core_clk's (limit 30)
   * - ``make check-clock-tree``, FF
     - PASS: skew 64.4 ps; fft_clk skew 25.5 ps, mean -10.5 ps
   * - ``make flat-timing``
     - PASS: func setup +1.6 ps at SS, hold +25.0 ps at SS and +6.7 ps at FF; shift
       setup +447.8 ps at SS, hold +25.0 ps at SS and +6.8 ps at FF
   * - ``make check-ir-total``, 1.25 times the virus power (limit 21 mV)
     - PASS: 14.63 mV VDD (``u_tile0``), 14.17 mV VSS (``u_tile6``); spine 11.61 and
       11.17 mV
   * - ``make check-slvt``
     - PASS: tile 1.51%, top 0.01%
   * - ``make check-utilization``
     - PASS: tile 59.4%, spine 25.8%
   * - ``make check-floorplan``
     - PASS: tile outline 1.251:1 at 53.6%, spine 65.340 um, channels 5.184 um
   * - ``make scan-shift``
     - PASS on the final databases of both levels
   * - ``make reset-x``
     - PASS

Time: the second part ran from 16:32 to 18:38. Counting the tile's build (7,528 s),
the top's build (11,607 s), the top's sign-off (4,127 s) and the checks (1,372 s), with
the tile's sign-off beside the top's build as ``scripts/signoff.sh`` runs it, the run
takes 6 h 51 min, against 5 h 50 min for release 1.0's run ``make_signoff_b``.

Release bars
------------

``signoff run --release`` on each level in the clone, each with its own ``--out`` outside
the build folder (tile at 4 cores, top at 7), after ``make signoff`` ended:

::

   signoff run signoff/chest_tile.toml -j 4 --release --out ...   17:55 to 18:35
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chest_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt,
   levels, faults

   signoff run signoff/chest_top.toml -j 7 --release --out ...    18:38 to 19:54
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 4589 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS chest_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels pass the release bars, with nothing open, and the record check now
compares each level's figures against the rows that this run's ``make signoff`` wrote.
Release 1.1 is therefore this run's build of commit 625ff10.
