make signoff, run d
===================

``make signoff`` for release 1.3 in a clean clone of commit c41ec7b, whose build folder
held the stages that the same clone had built before it was moved to that commit. The
tile's stages were built at commit f3cab9d and the top's at 9923c14, c366e1c and c41ec7b
(run ``top_route_h``). The content stamps of every stage equal those that c41ec7b gives,
so its build steps found every file up to date. A first ``make signoff`` at c366e1c was
stopped after the tile's sign-off, when a sign-off run of the top in a folder of its own
failed setup at a port path (run ``top_route_h``), and this run started again from the
beginning after the ECO stage's repair. The clone's folder has the lock folder beside
it, so both levels' lock checks ran. The machine was shared with the ``--release`` runs
below and, for a few minutes, with CI.

::

   PASS  tile_build                 1 s
   PASS  top_build                  2 s
   PASS  sources                    0 s
   PASS  signoff_tile            1826 s
         SIGNOFF PASS chest_tile: 27 passed; not applicable: frozen, macros, antenna,
         rebuilt, levels, faults, record
   PASS  signoff_top             2586 s
         SIGNOFF PASS chest_top: 30 passed; not applicable: frozen, antenna, rebuilt,
         record
   PASS  floorplan                  9 s
   PASS  slvt                       9 s
   PASS  utilization               10 s
   PASS  flat_timing              304 s
   FAIL  clock_tree               177 s
   PASS  ir_total                   9 s
   PASS  scan_shift               303 s
   PASS  reset_x                    1 s
   12 passed, 0 open, 1 failed

Release 1.3 is not signed off, because the clock tree check failed.

Both sign-offs pass. The tile's gave release 1.1's figures except those that come from
the bench (79,755 occasion cycles, 37,658 virus cycles, 19.736 mW). The top's, written
to the clone's ``runs/signoff.csv`` by ``--record``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``make_signoff_c``)
     - run d
   * - setup at SS
     - +1.6 ps
     - +6.9 ps, ``m_axis_det_tready`` to ``u_merge.tag_read_index[1]``
   * - hold at FF
     - +7.4 ps
     - +9.0 ps, ``coef_data[5]`` to ``u_sched.issue_layer[2]/SI``
   * - worst slew at SS
     - 315.4 ps
     - 316 ps at ``place6096/A``
   * - synthesized cells, cell area
     - 24,060, 5,308.9 um2
     - 25,246, 5,503.1 um2
   * - wire length
     - 431,424 um
     - 443,851 um
   * - power under the virus at TT
     - 255.62 mW
     - 255.30 mW
   * - static IR drop
     - 9.29 mV VDD, 8.94 mV VSS
     - 9.24 mV (1.32%) VDD at ``u_est_mem7``, 8.93 mV (1.28%) VSS at ``u_est_mem2``
   * - DRC deck, routing check
     - pass, 0 violations
     - pass, 0 violations

Flat timing passes (func setup +3.5 ps at SS, hold +6.8 ps at FF; shift setup +459.3 ps
at SS). The total static drop passes (spine 11.55 and 11.16 mV at 1.25 times, the worst
tile pin 14.58 mV on VDD in ``u_tile0``). The clock tree check fails at SS on three
targets::

   core_clk SS   49554 registers  min  480.5  mean  514.0  max  617.7 ps
   FAIL  core_clk insertion 617.7 ps, limit 595 ps
   FAIL  core_clk skew 137.3 ps, limit 100 ps
   FAIL  fft_clk mean +45.2 ps from the core_clk mean, limit 30 ps
   core_clk latest
       617.7  u_ref_seq.g_symbol[0].theta[16]$_SDFFE_PP0P_/CLK
       617.3  u_ref_seq.g_symbol[1].delta[1]$_DFF_P_/CLK

The latest registers are the reference generator's, behind its clock gate, which now
also clocks the second x2 register of each symbol. The rest of the top's registers end
at about 546.7 ps (the SRAMs), the tiles' at 540.1 ps. At FF every target passes (skew
93.5 ps, fft_clk mean +4.5 ps). In release 1.1 the check gave 585.9 ps, 89.0 ps and
+25.7 ps at SS. Neither the flow's tree stage nor its reports hold the gated branches to
the insertion limit, so the miss was first seen here. The three misses are listed in
``signoff/pending``. Their repair is in the top's tree stage and needs the top laid out
again from it, with ``make signoff`` after.

Release bars
------------

``signoff run --release`` on each level in the clone, each with its own ``--out`` outside
the build folder, beside ``make signoff``::

   SIGNOFF PASS chest_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt,
   levels, faults

   SIGNOFF PASS chest_top: 31 passed; not applicable: frozen, antenna, rebuilt

Each record check compared its level's figures with release 1.1's rows in
``runs/signoff.csv`` and passed. A release needs the project checks to pass as well, so
release 1.3 is not signed off.

Static IR drop
--------------

The top under the virus at TT, drawn by ``scripts/ir_map.py`` from the top sign-off's
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, blue for no drop and red for the net's
worst (9.24 mV at ``u_est_mem7``, 8.93 mV at ``u_est_mem2``).

.. image:: make_signoff_d_ir_vdd.png

.. image:: make_signoff_d_ir_vss.png
