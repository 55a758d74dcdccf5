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

The run fails on three checks and passes every other that finished:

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
ir and mutants pass as well.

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

Not run or not read: the DRC deck, the faults, levels, goals and record checks had not
finished when this record was written, and ``make check-ir-total`` failed for want of the
run's report. The IR and power checks passed; their figures were not read.
