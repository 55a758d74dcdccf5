Top ECO stage with a repeater, run b (failed)
=============================================

The ECO stage of commit 986720a, run by make on the routed database of run
``top_route_e`` with 12 threads. After the threshold swaps it gave each net still over
the slew limit one repeater (``BUFx4f_ASAP7_75t_L``) halfway between its driver and its
loads, on sites that fillers held, and routed the net's two halves again with the
detailed router, every other wire kept. The one net was net5851, 121 um of M2 from
``place5852`` to four ``AO22x1`` loads, 364.8 ps at SS after the swaps against 320 ps.

::

   eco: threshold swaps: 0 for hold, 0 for setup, 3 for slew; SLVT 1037 of 34913 cells
   eco: 1 nets over the slew limit after the swaps: net5851
   eco: repeater eco_repeater16397 on net5851 at 346.572 113.130 um, 1.2 um from the middle
   [INFO DRT-0199]   Number of violations = 944.
   Metal Spacing      291    636      1      0      1
   [INFO DRT-0199]   Number of violations = 928.
   Metal Spacing      291    636      1
   [ERROR DRT-1231] Pin u_parser.g_set\[1\].g_zc\[0\].astep\[12\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 353 DRT-1231
   elapsed 2882 s

The router's first pass walked the whole die in 21.7 minutes and ended at 944 markers,
927 of them metal spacing on M1 and M2, where only two nets had lost their wires. The
second pass removed 16. The third stopped on a pin without an access point, 48
minutes into the stage. The router's own check (``drt::check_drc``) on the saved
database of run ``top_route_e``, with no change made, gives 494 markers (334
end-of-line keep-out, 87 metal spacing, 36 end-of-line spacing, 29 corner spacing, 8
minimum width), although the route stage ended at 0. The router therefore does not
read the saved wires back as clean, so an incremental route on the top meets
hundreds of markers that it did not make. Which of them the first ECO pass found was
not read, since the marker file is written only at the end of a run.

Before the stage, a driver upsize in place was timed on the same parasitics. It cannot
fix the net, because the wire sets the slew:

.. list-table::
   :header-rows: 1

   * - driver of net5851
     - slew at the loads, SS (ps)
     - slew at the loads, FF (ps)
   * - BUFx3, SLVT (as routed after the swaps)
     - 364.8
     - 330.1
   * - BUFx4, SLVT
     - 346.4
     - 321.1
   * - BUFx5, SLVT
     - 335.3
     - 316.3
   * - BUFx6f, SLVT
     - 328.5
     - 313.2

What followed: the ECO stage went back to threshold swaps alone, and the repeaters
moved before the detailed route (run ``top_route_f``), where every net is routed
anyway. Nothing of this run was kept.
