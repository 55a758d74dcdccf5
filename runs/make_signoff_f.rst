Make signoff, run f
===================

``make signoff`` for release 1.4 in a clean clone of commit 08f3758, the clone of runs
``make_signoff_d`` and ``make_signoff_e``, whose build folder held release 1.3's build.
The clone's folder has the lock folder beside it, so both levels' lock checks ran. The
folder was brought to 08f3758 in steps, each of which rebuilt the stages whose inputs had
changed:

* At commit bdabd52 the top was rebuilt to its placement, and at ca49e54 to the detailed
  route, which was stopped when the review of rows K1 to K4 came in (run
  ``top_route_j``).
* At commit 1bdbb57 ``make signoff`` rebuilt the top from synthesis to the hand-off
  views (run ``top_route_j``, 4,088 s). Its tile sign-off was stopped, since the bench
  was still to change, and its top sign-off was stopped beside the next step after 26
  of its checks had passed and none had failed.
* At commit 08f3758 this run went through from the start. The top's synthesis ran again
  and gave the same netlist, so no later stage was redone.

The machine was shared with CI (run ``ci_f``) during the tile's sign-off, and with the
tile's ``--release`` run during the top's sign-off.

::

   PASS  tile_build                 1 s
   PASS  top_build                 34 s
   PASS  sources                    1 s
   PASS  signoff_tile            2562 s
         SIGNOFF PASS chest_tile: 27 passed; not applicable: frozen, macros, antenna,
         rebuilt, levels, faults, record
   PASS  signoff_top             3262 s
         SIGNOFF PASS chest_top: 30 passed; not applicable: frozen, antenna, rebuilt,
         record
   PASS  floorplan                 13 s
   PASS  slvt                      13 s
   PASS  utilization                9 s
   PASS  flat_timing              370 s
   PASS  clock_tree               180 s
   PASS  ir_total                   9 s
   PASS  scan_shift               345 s
   PASS  reset_x                    1 s
   13 passed, 0 open, 0 failed

Both sign-offs pass. The tile's gave the figures of run ``make_signoff_e`` but for the
bench's (occasion_cycles 79,755, virus_cycles 37,377, four_layer_cycles 6,245) and the
virus power, 19.85 mW. The top's, written to the clone's ``runs/signoff.csv`` by
``--record``:

.. list-table::
   :header-rows: 1

   * - figure
     - run ``make_signoff_e``
     - run f
   * - setup at SS
     - +20.7 ps
     - +13.7 ps, ``u_tile5/scan_out[0]`` to ``scan_out[4]``; +18.1 ps inside, on
       ``m_axis_det_tready`` to ``u_merge.owed[1]``
   * - hold at FF
     - +4.3 ps
     - +6.5 ps, ``u_sched.prepare_bin[5]`` to ``u_ref_seq.info_set/SI``
   * - worst slew
     - 301 ps at SS, 307.2 ps at FF
     - 315.8 ps at SS (``hold10120/Y``), 267.4 ps at FF
   * - synthesized cells, cell area
     - 25,246, 5,462.7 um2
     - 26,342, 5,683.1 um2
   * - wire length
     - 443,733 um
     - 456,080 um
   * - power under the virus at TT
     - 255.20 mW
     - 256.05 mW
   * - static IR drop
     - 9.23 mV VDD, 8.93 mV VSS
     - 9.20 mV (1.31%) VDD at ``u_est_mem7``, 8.96 mV (1.28%) VSS at ``u_est_mem2``
   * - DRC deck, routing check
     - pass, 0 violations
     - pass, 0 violations (the deck on 240 of 1,200 windows)

Flat timing passes: func setup +3.5 ps at SS (in the tiles) and hold +6.5 ps at FF;
shift hold +6.5 ps at FF and +25.0 ps at SS. The total static drop passes (spine 11.51
and 11.21 mV at 1.25 times, the worst tile pin 14.66 mV on VDD in ``u_tile0``). The
clock tree check passes at both corners::

   core_clk SS   49554 registers  min  501.9  mean  530.9  max  577.9 ps
   PASS  core_clk insertion 577.9 ps, limit 595 ps
   PASS  core_clk skew 75.9 ps, limit 100 ps
   fft_clk  SS    3371 registers  min  502.3  mean  526.2  max  544.5 ps
   PASS  fft_clk skew 42.2 ps, limit 50 ps
   PASS  fft_clk mean -4.7 ps from the core_clk mean, limit 30 ps
   core_clk FF   49554 registers  min  317.0  mean  337.3  max  367.1 ps
   PASS  core_clk skew 50.1 ps, limit 100 ps
   PASS  fft_clk skew 29.7 ps, limit 50 ps
   PASS  fft_clk mean -28.3 ps from the core_clk mean, limit 30 ps

The fft_clk mean at FF lies 1.7 ps inside its limit. The tree stage set the fft_clk
delay stages where the SS and FF offsets of its estimate summed nearest zero (+11.4 and
-9.0 ps, run ``top_route_j``), and the extracted tree moved both toward early. The mean
clock arrivals at the top's own registers, read with the sign-off command's
``mean_clock_arrival`` in one session a corner on this run's layout, parasitics and
constraints, are 506.7, 387.9 and 319.1 ps for core_clk and 496.2, 367.3 and 291.7 ps
for fft_clk at SS, TT and FF (integration notes, Clocks). The tiles' clock pins lie
between 332.3 and 350.3 ps at SS.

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
worst (9.20 mV at ``u_est_mem7``, 8.96 mV at ``u_est_mem2``).

.. image:: make_signoff_f_ir_vdd.png

.. image:: make_signoff_f_ir_vss.png
