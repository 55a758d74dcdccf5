Make signoff, run e
===================

``make signoff`` for release 1.3 in a clean clone of commit 6bda61f, the clone of run
``make_signoff_d``, whose build folder held release 1.3's first build. The clone's folder
has the lock folder beside it, so both levels' lock checks ran. The folder was brought to
6bda61f in three steps, each of which rebuilt the stages whose inputs had changed:

* At commit 52d69e0 ``make signoff`` rebuilt the top from its clock tree stage, and was
  stopped in the detailed route when a review of the change found the faults of rows H2
  to H6 (design review, Top clock tree of release 1.3).
* At commit b4bfa48 ``make signoff`` renewed the tile's final reports (an early insertion
  line), rebuilt the top from its clock tree stage to the hand-off views (run
  ``top_route_i``) and passed the tile's sign-off. It was stopped in the top's sign-off,
  whose hold report at FF showed -2.7 ps on the scan hop to ``u_ref_seq.zc_write/SI``,
  as the flow's final report did.
* At commits da373fc and 6bda61f ``make top-final`` redid the ECO stage and the final
  stage, and this run then went through from the start.

The content stamps of every stage equal those that 6bda61f gives, so the build steps
rebuilt only the GDS, the views and the hand-off. The machine was shared with the tile's
``--release`` run beside the top's sign-off, and with the top's ``--release`` run and CI
during the project checks.

::

   PASS  tile_build                 1 s
   PASS  top_build                185 s
   PASS  sources                    1 s
   PASS  signoff_tile            1890 s
         SIGNOFF PASS chest_tile: 27 passed; not applicable: frozen, macros, antenna,
         rebuilt, levels, faults, record
   PASS  signoff_top             3168 s
         SIGNOFF PASS chest_top: 30 passed; not applicable: frozen, antenna, rebuilt,
         record
   PASS  floorplan                 13 s
   PASS  slvt                      14 s
   PASS  utilization               11 s
   PASS  flat_timing              325 s
   PASS  clock_tree               154 s
   PASS  ir_total                   7 s
   PASS  scan_shift               277 s
   PASS  reset_x                    1 s
   13 passed, 0 open, 0 failed

Both sign-offs pass. The tile's gave the figures of run ``make_signoff_d``. The top's,
written to the clone's ``runs/signoff.csv`` by ``--record``:

.. list-table::
   :header-rows: 1

   * - figure
     - run ``make_signoff_d``
     - run e
   * - setup at SS
     - +6.9 ps
     - +20.7 ps, ``u_ref_seq.info_position[0]`` to ``u_ref_seq.g_sign[1].sine_part[0]``
   * - hold at FF
     - +9.0 ps
     - +4.3 ps, ``scan_in[16]`` to ``re_data[325]/SI``
   * - worst slew
     - 316 ps at SS
     - 301 ps at SS (``hold9899/Y``), 307.2 ps at FF
   * - synthesized cells, cell area
     - 25,246, 5,503.1 um2
     - 25,246, 5,462.7 um2
   * - wire length
     - 443,851 um
     - 443,733 um
   * - power under the virus at TT
     - 255.30 mW
     - 255.20 mW
   * - static IR drop
     - 9.24 mV VDD, 8.93 mV VSS
     - 9.23 mV (1.32%) VDD at ``u_est_mem7``, 8.93 mV (1.28%) VSS at ``u_est_mem2``
   * - DRC deck, routing check
     - pass, 0 violations
     - pass, 0 violations (the deck on 240 of 1,200 windows)

Flat timing passes: func setup +3.5 ps at SS (in the tiles) and hold +4.2 ps at FF;
shift hold +1.5 ps at SS and +1.8 ps at FF. The total static drop passes (spine 11.54
and 11.16 mV at 1.25 times, the worst tile pin 14.58 mV on VDD in ``u_tile0``). The
clock tree check passes at both corners::

   core_clk SS   49554 registers  min  461.0  mean  509.3  max  553.0 ps
   PASS  core_clk insertion 553.0 ps, limit 595 ps
   PASS  core_clk skew 92.0 ps, limit 100 ps
   fft_clk  SS    3371 registers  min  521.3  mean  532.6  max  544.8 ps
   PASS  fft_clk skew 23.5 ps, limit 50 ps
   PASS  fft_clk mean +23.3 ps from the core_clk mean, limit 30 ps
   core_clk FF   49554 registers  min  285.8  mean  321.3  max  353.9 ps
   PASS  core_clk skew 68.2 ps, limit 100 ps
   PASS  fft_clk skew 19.0 ps, limit 50 ps
   PASS  fft_clk mean -7.6 ps from the core_clk mean, limit 30 ps

The latest core_clk register is ``slot_index[2]`` at 553.0 ps, and the generator's
flops, 617.7 ps in run ``make_signoff_d``, now lie inside the top's spread. The earliest
is the read clock of ``u_est_mem5`` at 461.0 ps, an SRAM clock pin that climbed toward
its tap, so the skew of 92.0 ps is set by the tap window of the tree stage (85 ps on the
estimate). The tiles' registers lie between 477.3 and 542.4 ps.

Release bars
------------

``signoff run --release`` on each level in the clone, each with its own ``--out`` outside
the build folder::

   SIGNOFF PASS chest_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt,
   levels, faults

   SIGNOFF PASS chest_top: 31 passed; not applicable: frozen, antenna, rebuilt

Each record check compared its level's figures with the rows that this run's ``--record``
wrote to the clone's ``runs/signoff.csv`` and passed (19 of 19 on the tile, 20 of 20 on the top).

Static IR drop
--------------

The top under the virus at TT, drawn by ``scripts/ir_map.py`` from the top sign-off's
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, blue for no drop and red for the net's
worst (9.23 mV at ``u_est_mem7``, 8.93 mV at ``u_est_mem2``).

.. image:: make_signoff_e_ir_vdd.png

.. image:: make_signoff_e_ir_vss.png
