Sign-off of the functional ECO, attempt a (failed)
==================================================

``signoff run signoff/chest_top_eco.toml`` (8 jobs) on the patched top of run
``eco_route_a``, with the tile's sign-off of release 1.1, and the project's own checks on
the same run (``make flat-timing check-clock-tree`` with ``FLAT_TOP`` on this run's
folder, ``make scan-shift`` on the final databases). The bench was that of commit 30c4ac8.
It is not a release run: the build was made from the working tree of commit 570e3d5, and
the bench of the sign-off is newer than the one of the build, which the layout does not
use.

Verdict
-------

``SIGNOFF FAIL chest_top_eco (not signed off): 28 passed; failed: frozen, clocks,
electrical, record``. The record check fails because ``runs/signoff.csv`` has no row for
``chest_top_eco`` yet, which a run with ``--record`` writes; this run was not recorded,
since it is not a release run. The other three failures:

::

   FAIL  frozen       6 of 7 items passed, 258 s
           fail listed: 2 frozen.except names that match no change: eco_*, FILLER_*
           note: placement: frozen.except allows 77 changes
           note: clock_tree: frozen.except allows 141 changes
   FAIL  electrical   11 of 13 items passed, 346 s
           fail slew/func/SS: 9 pins over; worst u_merge.last_pass[12]$_DFFE_PP_/SI 0.3506 ns (at most 0.32), eco_35942/C 0.3481 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed, 1308 s
           fail slew/func/TT: 60.493 ps (at most 60), u_parser.tag[27]$_SDFFE_PP0P_/CLK; 5 of 8175 pins over
   PASS  equiv        6 of 6 items passed, 325 s
   PASS  slack        36 of 36 items passed, 351 s
   PASS  rtl          6 of 6 items passed, 2269 s

Lock, size, design, structure, parasitics, corners, crossings, grid, bench (12 runs),
placement, coverage, macros, power, gatesim, constrained, exceptions, sdc, routing, lvs,
ir, mutants, DRC (0 judged violations), levels, goals and faults (4 of 4) pass as well.
The frozen check's figures and items:

::

   frozen: cells_added 1280, cells_removed 77, cells_resized 13, cells_moved 0, nets_rerouted 2392
       ports, pins, pin_order, outline: 0 changes
       placement: 0 changes (frozen.except allows 77)
       clock_tree: 0 changes (frozen.except allows 141)

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1 (``make_signoff_c``)
     - attempt a
   * - flat timing, func setup at SS
     - +1.6 ps
     - +1.6 ps, the same base path
   * - flat timing, func hold at FF
     - +6.7 ps
     - +2.1 ps, at ``ctl_task_port[1]/D``
   * - ``check-clock-tree`` at SS, core_clk insertion
     - 585.9 ps
     - 596.9 ps, over the specification's 595 ps
   * - ``check-clock-tree`` at SS, core_clk skew
     - 89.0 ps
     - 89.1 ps
   * - ``check-clock-tree`` at FF, core_clk skew
     - 64.4 ps
     - 64.3 ps
   * - scan shift, chains 16 to 19
     - pass
     - pass, 1,178, 1,192, 1,267 and 1,167 flops, 0 of 64 bits wrong on each
   * - virus power, the top with its tiles
     - 255.62 mW
     - 255.99 mW (the top's own 14.15 mW)
   * - worst IR at 1.25 times, ``make check-ir-total``
     - VDD 14.63 mV ``u_tile0``, VSS 14.17 mV ``u_tile6``
     - the same, 14.63 and 14.17 mV; the spine 11.62 and 11.18 mV

Causes
------

The frozen check counts only removed start cells (77) and clock tree changes (the 141
new flops) as changes, and fails on an exception that matches none. The patch's list
named the new cells by their prefix and the fillers, which it does not count, so the
patch now writes only the new flops and the removed cells.

The slew misses are the long new nets and the kept nets of the base that run
``eco_route_a`` lists. The clock slew, the insertion of 596.9 ps and the hold of +2.1 ps
all come from the leaves that took new flops: a leaf stayed within the tree's 30 sinks,
but its wire grew with flops placed at the edge of its span, so its buffer's slew and
delay rose, and with it the latest arrival and the hold of the leaf's own sinks (the new
worst hold endpoint is a flop of the scheduler's leaf). The clock stage placed each flop
by the leaf's room alone and did not check the leaf's sinks as the plan asks.

Not run: the hand-off SDC check of the patched top (``make eco-handoff`` read both mode
files on its netlist, but ``make check-handoff-sdc`` was not run on this folder), and
``make views-vs-flat``. The checks were run on one sign-off, not on a clean checkout.
