Top route, run e
================

The top built again from its placement on the tile of run tile_eco_c, at commit
e1e3f9c, with ``make top-grt`` and then ``make top-final top-gds``. It fixes the cause
of run top_route_d's hold, slew and clock slew misses and turns the top's ECO stage on
as threshold swaps.

Cause
-----

``set_layer_rc`` sets a resistance that it is not given to zero. The fitted capacitance
of run top_route_d was given alone, so from that run on the top's global-route estimate
timed M2 to M6 as wires without resistance. On run top_route_d's routed database at FF,
read again with the estimate and with its extraction:

.. list-table::
   :header-rows: 1

   * - wire
     - estimate, M2 to M6 without resistance
     - estimate, the kit's resistance given again
     - extracted
   * - trunk, ``clock_trunk_root`` to ``clock_trunk_west_1`` (112 um of M4 and M6)
     - 1.8 ps
     - 13.5 ps
     - 17.9 ps
   * - column 1's branch to the clock buffer of ``u_coef_mem0`` (about 100 um)
     - 3.1 ps
     - 19.5 ps
     - 32.2 ps

The clock tree stage was not touched by it (its estimates use the kit's wire values),
but global route's repairs were: hold at the coefficient banks, the slew of the 114 um M2
net of ``place5861`` and the setup figures all rested on ideal wires.

With the resistance back, the estimate was set against the extraction endpoint by
endpoint (both on run top_route_d's netlist, FF, hold under 40 ps). Over 11,413 flop
endpoints the extraction lost 0.4 ps at the median and 8.3 ps at the first percentile.
At the SRAMs' inputs it lost up to 35.5 ps (``u_coef_mem1`` ``wd_in``, mean 18.0 ps;
``u_ref_mem0`` ``wd_in`` mean 18.2 ps): the SRAM clock buffer stands at the end of its
branch, and the estimate gives the pins' own wires more delay than they have
(``wd_in[40]``: 22.5 ps estimated, 9.3 ps extracted).

Fixes
-----

Layer resistance
   ``flow/top/layer_rc.tcl`` reads each layer's resistance from the kit's file and gives
   it again with the fitted capacitance.

SRAM hold margin
   Global route repairs hold with 25 ps more uncertainty at the 20 SRAM clock pins
   (33 ps against 8 ps), so those paths keep 40 ps on the estimate.

Clock leaves
   The clock tree stage cuts every leaf whose loads span more than 40 um (width and
   height) at the widest gap along its longer side, and the far part gets a buffer of
   its own on the leaf's input net. The tree builder's ``-sink_clustering_max_diameter``
   did not bound its leaves: at 40 um one leaf still spanned 70.8 um. 24 leaves are
   cut, among them ``clkbuf_leaf_11_clock_gated159``, whose 11 sequencer flops 43 um
   away took 61.7 ps of clock slew at TT in run top_route_d.

ECO stage
   Threshold swaps alone (``flow/top/eco.tcl``): for each hold endpoint under 1 ps the
   cells of its worst path, from the endpoint back, take a slower threshold while the
   setup slack at the cell stays above 5 ps; setup misses take faster cells with the hold
   margin kept and SLVT under 30%; each driver of a net over the slew limit takes a faster
   threshold. A cell keeps its outline and pins, so no wire is routed again. On run
   top_route_d's routed database it took hold from -16.6 to -13.0 ps (27 cells) and the
   M2 net's slew from 354.3 to 341.0 ps, too little alone for those misses.

Stages
------

Placement was redone for the script change and came out as in run top_route_d (21 slew
violations at detailed placement, legalized HPWL 352,538.8 um). Clock tree::

   clkbuf_leaf_11_clock_gated159 split: 11 of 30 loads to clkbuf_split_23, 70.8 um wide, gap 43.0 um
   [INFO RSZ-0038] Inserted 583 buffers in 313 nets.
   [INFO RSZ-0032] Inserted 2076 hold buffers.
   worst slack max 7.6
   worst slack min 3.7

At the stage's estimate the top's core_clk flops span 512.8 to 598.3 ps (514.0 to
605.7 ps in run top_route_d), the late end still in the parser's gated tree
(``gates1``). Column 0's flops now come 10.8 ps before its tiles (526.5 against
537.3 ps), since its delay stages of 26 ps round down.

Global route::

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0046] Found 5071 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -38.122 | -6711.803 | u_coef_mem0.u_macro/wd_in[32]
       final |       0 |    5358 |            0 |    +0.4% |  15.000 |   0.000 | u_merge.chain_data[25]$_DFF_P_/SI
   [INFO GRT-0018] Total wirelength: 481438 um
   worst slack max 18.9
   worst slack min -3.7 (with the SRAM pins' 25 ps)

The hold repair took 58 minutes and 5,358 buffers (4,005 in run top_route_d), most of
the difference at the SRAM inputs. Overflow 0.

Detailed route: 11,683 markers after the first pass, 1,359 after the second, 0 after
the ninth, 86 minutes at 12 threads, 425,711 um.

ECO stage, on the extracted database (``8_eco_before`` report in func mode at SS and
FF, then the swaps on both modes' paths)::

   worst slack max 2.8
   worst slack min 0.8
   eco: hold pass 1, 1 endpoints under 1.0 ps, 0 cells slower
   eco: threshold swaps: 0 for hold, 0 for setup, 3 for slew; SLVT 1037 of 34913 cells
   _26013_/A2    320.00  378.14  -58.14 (VIOLATED)    before
   _26013_/A2    320.00  364.81  -44.81 (VIOLATED)    after

Hold is met on the extracted wires without a change: the endpoint under 1 ps had no
cell to swap. Five pins at 320.0 to 321.0 ps were brought under the limit. The net of
``place5852`` (a BUFx3 of the placement repair) runs 121 um on M2 from x = 284.5 um to
four AO22 inputs at x = 406 um and keeps 364.8 ps at SS and 342.0 ps at TT: the clock
tree stage's repeaters at most 150 um apart assumed the upper layers, and global route
did not see the miss. A repeater on it needs a reroute, which was not run.

Sign-off
--------

``signoff run signoff/chest_top.toml -j 14 --record``, with the pending rows of the
hold and clock slew misses removed before it and the SS and TT slew rows renewed::

   FAIL  electrical   7 of 13 items passed, 340 s
           fail slew/func/FF: 4 pins over; worst _26013_/A2 0.3301 ns (at most 0.32), _27837_/A1 0.33 ns (at most 0.32)
           fail slew/shift/FF: 4 pins over; worst _26013_/A2 0.3301 ns (at most 0.32), _27837_/A1 0.33 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 345 s
   PASS  clocks       16 of 16 items passed, 903 s
   PASS  power        4 of 4 items passed, 965 s
   PASS  ir           2 of 2 items passed, 1392 s
   PASS  drc          3 of 3 items passed, 3301 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL chest_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The net's slew also misses at FF (330.1 ps), which had no pending row. With the two FF
rows added, ``signoff run signoff/chest_top.toml --only electrical`` gives::

   OPEN  electrical   7 of 13 items passed, 174 s

The project's checks on the same folders::

   make flat-timing       PASS  func setup SS +2.8 ps, func hold FF +0.8 ps, shift hold FF +5.9 ps, shift setup SS +431.3 ps
   make check-clock-tree  PASS  core_clk insertion 588.3 ps, limit 595 ps
                          PASS  core_clk skew 83.6 ps, limit 100 ps (59.6 ps at FF)
                          PASS  fft_clk skew 38.2 ps, mean +14.9 ps from the core_clk mean (SS)
   make check-ir-total    PASS: 0 of 18 rails over 21 mV at 1.25 times the virus's power
                          (worst 14.63 mV, u_tile0 VDD)
   make check-slvt        PASS  top: 0.06% SLVT of 34913 cells
   make check-utilization PASS  spine_utilization 0.277
   make check-floorplan   PASS (both levels)
   make scan-shift        PASS scan_shift
   make reset-x           PASS reset_x

``make reset-x`` simulates the RTL alone, which has not changed since commit fdad5ac, and
it passed again at commit 859f0cb.

.. list-table::
   :header-rows: 1

   * - class
     - run top_route_d
     - this run
   * - hold at FF (sign-off)
     - -16.6 ps, 55 endpoints at the coefficient banks
     - +0.8 ps
   * - setup at SS (sign-off)
     - +8.8 ps
     - +2.8 ps
   * - slew, one M2 net
     - 354.3 ps at SS (net of ``place5861``)
     - 364.8 ps at SS, 342.0 at TT, 330.1 at FF (net of ``place5852``)
   * - clock pin slew at TT
     - 9 pins, 61.7 ps
     - none over 60 ps
   * - flat clock insertion and skew at SS
     - 597.8 and 89.0 ps
     - 588.3 and 83.6 ps
   * - flat timing
     - not run
     - met in both modes at SS and FF
   * - VDD and VSS drop, top alone
     - 9.30 and 8.94 mV
     - 9.31 and 8.94 mV
   * - total drop at 1.25 times, worst
     - 14.62 mV
     - 14.63 mV
   * - power under the virus
     - 256 mW
     - 255.92 mW
   * - hold buffers, tree and global route
     - 2,168 and 4,005
     - 2,076 and 5,358

Layout and IR maps (0 to 21 mV), both rails:

.. image:: top_route_e.png
.. image:: top_route_e_ir_vdd.png
.. image:: top_route_e_ir_vss.png

Not run on this build: ``make signoff`` as one command from a clean checkout, and
``signoff run --release``. The slew miss needs a repeater on the M2 net and so a
reroute; the top's ECO stage does not reroute.
