Top route, run i
================

The top of release 1.3 laid out again from its clock tree stage, at commits b4bfa48
(the tree stage) and 6bda61f (the ECO stage), on the placement of run ``top_route_h``
and the tile of the same build folder. The folder is the clean clone in which run
``make_signoff_e`` then ran, at the pinned thread counts (8, 14 for the detailed route).
The RTL, synthesis and placement are those of run ``top_route_h``.

Before this run, the tree stage of commits 52d69e0 and b4bfa48 and the global route of
52d69e0 were tried in a build folder of their own on the same placement, and judged
there: 0 overflow, setup +7.2 ps and hold +5.4 ps at global route. The balance report
of b4bfa48's trial equals this run's.

The tree stage takes the changes of the plan (Design plan, Clock trees): a gated branch
later than its root climbs the builder's tree, the balance refines its stage counts, the
fft_clk tree is balanced to every core_clk register at both corners, and clock wires
take the resistance fitted on run ``top_route_h``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold
     - time
   * - placement (run ``top_route_h``)
     - +8.3 ps
     - +23.1 ps
     -
   * - clock tree (625 hold cells)
     - +9.2 ps
     - +4.0 ps at FF
     - 200 s
   * - global route (563 hold cells, overflow 0, 504,115 um)
     - +7.2 ps
     - +7.6 ps
     - 497 s
   * - detailed route (443,733 um, 355,909 vias)
     -
     -
     - 2,605 s
   * - ECO (2 threshold swaps for hold, 2 for slew)
     - +20.7 ps
     - +6.1 ps at FF
     - 63 s
   * - final, extracted (SS and FF)
     - +20.7 ps
     - +6.1 ps at FF
     - about 4 min with the views

The detailed route ended at 0 violations after its eighteenth pass (12,662, 1,633,
1,012 and 46 after the first four). The build took 62 minutes from the tree stage to the
hand-off views.

Clock tree stage
----------------

From the stage's balance report::

   gate u_merge.u_stage_gate.u_icg (gates3, 952 flops): 21.9 ps after the root's other flops, 1 levels up, then -10.3 ps
   gate u_ref_seq.u_generator_gate.u_icg (gates1, 423 flops): 95.5 ps after the root's other flops, 2 levels up, then +10.1 ps
   gate u_merge.u_stage_gate.u_icg (gates3, 952 flops): 14.6 ps early, 1 stages
   delay stages in front of clock gates: 26
   all fft: 11 stages of 38.1 ps toward 799.5 ps
   fft_clk after: SS core 519.1 fft 535.8 (+16.7), FF core 280.4 fft 275.8 (-4.6) ps

The fft_clk line sums the SS offset of the late arrivals and the FF offset of the early
ones. Run ``top_route_h``'s stage had put 59 delay stages in front of clock gates, since
the generator's late flops raised the mean of their root and the root's other gates
came out early. With the gate's climb the number is 26. The top's core_clk flops span
484.9 to 552.3 ps at SS in the stage's estimate, against 505.1 to 631.9 ps in run
``top_route_h``'s stage, which timed clock wires with M5's values.

Hold at the ECO stage
---------------------

The routed top of commit b4bfa48 missed hold at FF by 2.7 ps on one scan hop, in the
flow's final report and in a top sign-off run in the same folder, which was stopped::

   u_ref_seq.zc_write$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  354.25  351.52   -2.73 (VIOLATED)

The hop joins ``u_sched.sample_pass[0]``, on a leaf of column 1, directly to the flop
``u_ref_seq.zc_write`` on a leaf of column 2, which is clocked 59 ps later. Global route
had left +7.6 ps there. The ECO stage swapped only cells between flops for hold, so it
had nothing to slow. Commits da373fc and 6bda61f let the launching flop take a slower
threshold, with the flop's own data inputs held to their slack before the swap, and the
stage then cleared both endpoints under 1.0 ps with 2 swaps.

.. list-table::
   :header-rows: 1

   * - figure
     - run ``top_route_h``
     - run i
   * - delay stages in front of clock gates
     - 59
     - 26
   * - hold cells, tree stage and global route
     - 275 and 514
     - 625 and 563
   * - final setup at SS (flow)
     - +9.2 ps
     - +20.7 ps
   * - final hold at FF (flow)
     - +9.0 ps
     - +6.1 ps

The tree stage's repair found 3,125 endpoints under hold before it and placed 625 hold
cells, against 275 in run ``top_route_h``. The cause of the difference has not been
traced.

The sign-off's figures of this top are in run ``make_signoff_e``.

.. image:: top_route_i.png
