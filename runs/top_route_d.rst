Top route, run d
================

The top built again from its floorplan on the tile's views of run tile_eco_c, at
commits 11c4597, 5dfecf0 and 3d2c7d2, with ``make top-cts top-grt`` and then ``make
top-final top-gds``. It carries a fix for each class of the top's misses in runs
top_route_b and make_signoff_a, judged at placement and global route before the
detailed route started.

Changes
-------

Column pitch
   The columns stand 118.8 um apart, 22 pitches of the M7 supply straps, so the straps
   land on every tile's M6 pins where they land on ``u_tile0``, whose landings feed the
   tile's own drop analysis. At the 9.9 um channel four tiles took one landing fewer on
   each VSS pin, and the total drop check could not judge them. The channel is now
   5.184 um and the die 470.016 x 247.860 um (116,498 um2). The grid stage now stops when
   any tile's straps land elsewhere; all eight take 21 straps and 357 points per net.

SRAM rings
   Rows end at the 2 um halo of an SRAM's west and east sides, where the core grid's M5
   straps stop, and the cells there drew their current up to 10 um along a rail. A ring
   of both nets around each SRAM now puts an M5 pair over the first 0.8 um of every such
   row, joined to the rails. Its M4 sides lie inside the halo, and so does a side that
   faces another SRAM across the two halos alone. Two trials went before it, both on run
   top_route_c's placement with the flow's grid estimate (the top's cells at default
   activity, SRAMs and tiles at their estimates, all at 1.25 times, fed at the bumps):

   .. list-table::
      :header-rows: 1

      * - grid
        - VDD worst drop
        - VSS worst drop
      * - without rings (as in run top_route_c)
        - 31.8 mV, a row end beside ``u_ref_mem1``
        - 30.0 mV, a row end beside ``u_ref_mem0``
      * - rings with their M4 sides over the rows
        - 21.6 mV
        - 50.9 mV: the M4 sides took the via stacks of the other net's straps
      * - sram grid reaching 2 um further over the rows, no ring
        - 31.8 mV: no join was made to the rails
      * - rings with their M4 sides in the halo (this run)
        - 15.4 mV
        - 14.5 mV

Layer capacitance
   ``scripts/layer_rc_table.tcl`` on run top_route_b's routed top (global route run again
   for the estimate, the SPEF for the extraction) and ``scripts/fit_layer_rc.py``::

      signal: 30595 nets, 434555 um, estimate 75542 fF, extracted 67130 fF, estimate/extracted 1.125
        M2  0.1830 fF/um over 134792 um  fit/kit 0.99
        M3  0.0965 fF/um over 76439 um  fit/kit 0.63
        M4  0.1945 fF/um over 106183 um  fit/kit 1.03
        M5  0.0985 fF/um over 46450 um  fit/kit 0.57
        M6  0.1835 fF/um over 69846 um  fit/kit 1.04
        M7  0.2125 fF/um over 845 um  fit/kit 1.45
        nets 100 to any um: 1110, extracted/estimate 0.938, extracted/fit 1.007

   The top's stages now use these values on M2 to M6 (flow/top/layer_rc.tcl); M7 keeps
   the kit's, with too little length to fit. On average the estimate was pessimistic, so
   the fit alone does not explain the broadcast buses' misses: their nets extracted at
   1.45 to 1.51 times their estimate (net6886: 39.1 fF estimated, 59.2 fF extracted on
   218 um of M6), from coupling on long parallel runs, which a per-layer value cannot
   carry. They take a repeater at least every 150 um in the clock tree stage
   (``repair_design -max_wire_length``), and the 30% slew margin on every net at global
   route is back to 10%.

Clock tree
   Column taps, tile clock buffers and register roots stand on free sites: a buffer asked
   for over an SRAM's halo goes to its nearest side. In run top_route_c column 2's tap
   was legalized 48 um from its tiles' pins, which arrived 30 ps after column 0's. Each
   tile's clock pin has its own buffer in the spine's first or last row. The branch
   points lie halfway between the taps as placed. The root of each column's clock gates
   hangs on the tap's input, one stage earlier. A clock gate whose flops' mean arrival is
   a stage or more ahead of its column's tiles gets delay stages in front of its clock
   pin (48 stages). The balance reads every column's arrivals before adding stages, since
   the gates' roots now share a branch net between two columns.

Top's ECO round
   On, with an incremental reroute of the changed cells' nets and their neighbours'.
   It was stopped in the run and turned off again (below).

Stages
------

Placement and clock tree::

   5_2_place  [INFO RSZ-0034] Found 21 slew violations.
   6_cts      [INFO RSZ-0037] Found 312 long wires.
              [INFO RSZ-0038] Inserted 583 buffers in 313 nets.
              [INFO RSZ-0032] Inserted 2168 hold buffers.
              worst slack max 13.8, worst slack min 3.2

Clock balance (6_cts_balance.txt, placement parasitics at SS, tile insertion counted
at its mean of 194.7 ps):

.. list-table::
   :header-rows: 1

   * - column
     - tiles before, run top_route_c
     - tiles before, this run
     - gates before, this run
   * - 0
     - 546.5 ps
     - 538.2 ps
     - no gates
   * - 1
     - 548.8 ps
     - 540.1 ps
     - 519.5 ps
   * - 2
     - 582.0 ps
     - 552.1 ps
     - 451.9 ps
   * - 3
     - 561.8 ps
     - 542.2 ps
     - 496.1 ps

After balancing the top's core_clk flops span 514.0 to 605.7 ps at this estimate, the
late end in the parser's gated tree behind column 1 (``gates1``, 1,740 flops, mean
549.5 ps). Delaying early gates does not reach the late ones; a gate whose tree comes
out late would need its clock pin on an earlier branch, which is not built.

Global route::

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0046] Found 4220 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -3.128 | -18.034 | u_est_mem0.u_macro/wdata_in[48]
       final |       0 |    4005 |            0 |    +0.3% |  15.003 |   0.000 | segment_first[134]$_DFF_P_/SI
   Total          4652534        735611           15.81%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 481600 um
   worst slack max 64.5, worst slack min 13.6 (SS and FF)

With the slew margin back at 10% the repair found one slew violation instead of 268,
and hold repair reached its 15 ps margin with 4,005 buffers. In run top_route_c, after
the 30% margin's 183 resizes and 87 buffers, the same repair stopped at 3.7 ps after 7
buffers (RSZ-0064). Read back on that run's saved database and routed again, the repair
went on past 10 ps, with six scan inputs left that no buffer could move, even with
setup violations allowed (u_merge.lane_zero_delay[43]/SI, whose launch and capture
flops hang on two leaves of one gated tree 50 ps apart at FF). So the early stop came
with the wide slew repair before it; the resizer's own reason is not printed, and its
source is not on this machine.

Detailed route: 11,613 markers after the first pass, 1,297 after the second, 0 after
the stubborn-tiles passes, 103 minutes at 12 threads.

ECO round, on the extracted database::

   extracted worst slack: setup 8.8 ps, hold -16.7 ps
   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0046] Found 90 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 80 hold buffers.
   eco: 2080 nets rerouted
   eco: cinit\[11\]$_DFF_P_/SI has no access point, 1 nets lose their wires, attempt 2

The round's detailed route walked the whole die in every pass, at about the pace of the
full route: 4,030 markers after its first pass (35 minutes), 996 after its second. At
70 minutes and 928 markers it stopped on a pin without an access point (DRT-1231), and
the retry began the route again. The stage was stopped there, the round turned off
(commit bd83e46), and the final files written from the routed database without it.

Sign-off
--------

``signoff run signoff/chest_top.toml -j 14 --record``, after the tile's run c. A first
attempt, before the tile's run was renewed, counted every tile at 0 mW (its run was on
the GDS before the dates were cleared) and was stopped; its slack, electrical and clocks
figures were the same. The second::

   OPEN  electrical   9 of 13 items passed, 338 s
   OPEN  slack        34 of 36 items passed, 340 s
   OPEN  clocks       14 of 16 items passed, 805 s
   PASS  power        4 of 4 items passed, 790 s
   FAIL  ir           2 of 3 items passed, 1274 s
           fail pending/drop/VDD: nothing fails under the pending row chest_top:ir:drop/VDD: remove the row
   PASS  drc          3 of 3 items passed, 2759 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row chest_top:levels: remove the row
   SIGNOFF FAIL chest_top (not signed off): 24 passed; failed: ir, levels; open: slack, clocks, electrical

Both failing items fail only on their stale pending rows, which are now removed; the
run was not repeated after that, so the verdict with the present rows is not measured.

.. list-table::
   :header-rows: 1

   * - class
     - run top_route_b / make_signoff_a
     - this run
   * - VDD drop, top alone, at the virus
     - 20.0 mV (2.85%) at clock_sram13, 245.9 mW
     - 9.30 mV (1.33%) at u_est_mem7, 256 mW
   * - VSS drop, top alone
     - 13.2 mV (1.89%)
     - 8.94 mV (1.28%) at u_est_mem2
   * - total drop, every node, at 1.25 times (``make check-ir-total``)
     - not judged for four tiles' VSS
     - PASS, worst 14.62 mV VDD (u_tile0), 14.17 mV VSS (u_tile2, u_tile6)
   * - broadcast bus slew at SS
     - 45 pins up to 407.4 ps
     - none; 4 pins up to 354.3 ps on one 114 um M2 net (place5861)
   * - clock pin slew at TT
     - 16 pins up to 74.9 ps
     - 9 pins up to 61.7 ps
   * - hold at FF
     - -6.7 ps, 3 scan endpoints
     - -16.6 ps, 55 endpoints at the coefficient banks' inputs (ECO round off)
   * - setup at SS
     - met
     - +8.8 ps
   * - routed wire
     - 431,289 um
     - 481,600 um at global route

IR maps on one scale (0 to 21 mV), before (run top_route_b) and after:

.. image:: top_route_b_ir_vdd.png
.. image:: top_route_d_ir_vdd.png
.. image:: top_route_b_ir_vss.png
.. image:: top_route_d_ir_vss.png

The worst nodes are now the estimate SRAMs' own supply pins, not row ends. The rings
take two M5 tracks at each row end beside an SRAM and no track in the tiles; the
router reached 0 markers as in run top_route_b.

``make check-clock-tree`` on these sign-off folders, flat over every register::

      core_clk SS   49347 registers  min  508.7  mean  532.9  max  597.8 ps
   FAIL  core_clk insertion 597.8 ps, limit 595 ps
   PASS  core_clk skew 89.0 ps, limit 100 ps
   PASS  fft_clk skew 26.6 ps, limit 50 ps
   PASS  fft_clk mean +14.8 ps from the core_clk mean, limit 30 ps
      core_clk FF   49347 registers  min  321.3  mean  339.5  max  379.8 ps
   PASS  core_clk skew 58.4 ps, limit 100 ps

Against run top_route_b, insertion 604.2 -> 597.8 ps and skew 116.3 -> 89.0 ps at SS; the
latest registers are the sequencer's (u_ref_seq.g_symbol[0].pack[50], 597.8 ps). Not run on
this build: ``make flat-timing``.
Setup and hold above are the sign-off command's, at SS and FF in both modes.
