Top route, run j
================

The top of release 1.4 laid out by a new run from ``rtl/`` at commit 1bdbb57, in the clean
clone in which run ``make_signoff_f`` then ran, on the tile of that build folder and at the
pinned thread counts (8, 14 for the detailed route). Commit 08f3758 later changed the RTL
text only, and its synthesized netlist is byte for byte this run's, so the content stamps
of every later stage stayed.

Two earlier builds went before it in the same folder:

* At commit bdabd52, placement put the new write-enable path of the reference SRAMs,
  from the FIFO heads through the take to ``u_ref_mem1`` ``addr_in[7]``, second worst in
  core_clk at +10.8 ps at SS. Commit ca49e54 took the hold decision from the scheduler's
  ``take_allowed`` register instead, and placement then gave +11.2 ps with no reference
  SRAM path among the worst ten.
* At commit ca49e54 the build reached the detailed route (setup +9.8 ps and hold +7.3 ps
  at global route, 1,554 hold cells there, 0 overflow) and was stopped when the review
  of the change found row K1 (design review, Gold reference reads of release 1.4).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold
     - time
   * - synthesis (26,342 cells)
     -
     -
     - 22 s
   * - placement (run at ca49e54: 27,856 cells, 5,066.0 um2, 0 overflow in the estimate)
     - +11.2 ps (ca49e54)
     -
     - 216 s
   * - clock tree (625 hold cells)
     - +11.3 ps
     - +4.0 ps at FF
     - 260 s
   * - global route (571 hold cells, overflow 0, 519,071 um)
     - -2.4 ps
     - -6.7 ps
     - 600 s
   * - detailed route (456,080 um, 373,332 vias)
     -
     -
     - 2,441 s
   * - ECO (2 threshold swaps for hold, 2 for slew)
     - +12.7 ps
     - +6.5 ps at FF (-1.8 ps before)
     - 81 s
   * - final, extracted (SS and FF)
     - +8.1 ps
     - +6.5 ps at FF
     - about 4 min with the views

Global route's repair met hold to its 15 ps margin, and the legalization of its 571 hold
cells (at most 14.5 um of displacement) then left -2.4 ps of setup on
``m_axis_det_tready`` to ``u_merge.owed[1]`` and -6.7 ps of hold on the report's
estimate. The detailed route was started on that, since the ECO stage reads the
extracted top. The detailed route ended at 0 violations after its 46th pass (12,768,
1,872, 1,176 and 126 after the first four, then 2 to 11 for 40 passes). The final
report reads the constraints before the SPEF and the ECO stage after it, so their setup
figures differ on the port path ``m_axis_det_tready`` to ``u_merge.owed[1]``.

Clock tree stage
----------------

From the stage's balance report::

   gate u_merge.u_stage_gate.u_icg (gates3, 952 flops): 19.2 ps after the root's other flops, 1 levels up, then -16.9 ps
   gate u_ref_seq.u_generator_gate.u_icg (gates1, 423 flops): 89.1 ps after the root's other flops, 2 levels up, then -0.8 ps
   delay stages in front of clock gates: 4
   top core_clk flops: min 488.2  max 562.6 ps
   fft_clk after: SS core 517.7 fft 529.1 (+11.4), FF core 279.7 fft 270.7 (-9.0) ps

.. list-table::
   :header-rows: 1

   * - figure
     - run ``top_route_i``
     - run j
   * - hold cells, tree stage and global route
     - 625 and 563
     - 625 and 571
   * - final setup at SS (flow)
     - +20.7 ps
     - +8.1 ps
   * - final hold at FF (flow)
     - +6.1 ps
     - +6.5 ps

The sign-off's figures of this top are in run ``make_signoff_f``.

.. image:: top_route_j.png
