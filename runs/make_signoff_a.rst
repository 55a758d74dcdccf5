make signoff, run a
===================

``make signoff`` (``scripts/signoff.sh``) as one command on the build of commit
544fc88's flow (the tile of run tile_route_a, the top of run top_route_b), with the
sign-off configuration of commit ecc9b84 and both sign-off runs made with
``--record``. The build steps found every stage current and rebuilt nothing. 2 hours
30 minutes on a machine shared with an ECO trial of the tile.

::

   PASS  tile_build                 1 s
   PASS  top_build                  2 s
   PASS  sources                    1 s
   OPEN  signoff_tile            2123 s
   FAIL  signoff_top             4066 s
   PASS  slvt                      34 s
   PASS  utilization               20 s
   FAIL  flat_timing             1478 s
   FAIL  clock_tree               649 s
   PASS  ir_total                   5 s
   PASS  scan_shift               483 s
   PASS  reset_x                    1 s
   8 passed, 1 open, 3 failed

The tile's run::

   OPEN  electrical   11 of 13 items passed, 192 s
   OPEN  slack        27 of 30 items passed, 196 s
   SIGNOFF OPEN chest_tile (not signed off): 24 passed; open: slack, electrical;
   not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The top's run::

   OPEN  clocks       14 of 16 items passed, 1312 s
   OPEN  ir           1 of 2 items passed, 1507 s
   OPEN  levels       0 of 1 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row chest_top:record: remove the row
           note: 18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL chest_top (not signed off): 24 passed; failed: record; open: ir, slack,
   clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The figures equal those of runs tile_signoff_b and top_route_b: tile setup -15.6 ps at
SS and hold -2.4 ps at FF, 18 slew pins at FF; top hold -6.7 ps at FF on 3 scan
endpoints, 45 slew pins at SS up to 407.4 ps, 16 clock pins up to 74.9 ps at TT, VDD
drop 2.85% (20 mV at clock_sram13); top power 245.92 mW. The top's crossings check,
which failed in run top_route_b for want of [[crossing]] entries, passes. The top's
record item failed only on its own stale pending row, which this run's
``--record`` made untrue: runs/signoff.csv now holds the top's 18 figures, and the row
is removed. The top's levels item stays open, since the tile's run is OPEN.

The project's checks gave the figures of run top_route_b: flat setup -15.6 ps at SS
(the tile's miss in each of the 8 tiles), flat hold -6.7 ps at FF in func mode and
-0.0 ps in shift mode; clock insertion 604.2 ps and skew 116.3 ps at SS, 83.2 ps skew at
FF; total IR worst 13.05 mV at 1.25 times (u_tile3 VSS) against 21 mV; scan shift
through every chain of both levels; SLVT and utilization as before; four-state reset
passes.

Two mutants survive in the top's run, within the mutants check's bar: number 11
(``u_parser.coef_high`` stuck at 1 in the coefficient bank's enable) and number 27
(``!value[16]`` stuck at 0 in a tile's despread). Both stand in the verification
chapter's table with the reason that no test catches them: the first only adds reads
of an idle bank, the second is the despread's saturation, which no input reaches.
