Top to GDS and sign-off, run b
==============================

``chest_top`` from synthesis to GDS by ``make top-gds`` at commit 544fc88 (8 threads,
12 for detailed route), against the tile's final views of run tile_route_a (ECO round
off), then ``signoff run signoff/chest_top.toml -j 12`` on the result. The machine was
shared with the tile's sign-off run (tile_signoff_b), the ECO trial (tile_eco_b) and
a CI run during placement and the first two routing passes.

.. image:: top_route_b.png

Changes against run top_route_a: SRAM clock pins on buffers of their own, delay cells
for hold repair (trial top_cts_b), one tie cell per tied pin (the 513-pin tie net of
run top_route_a is gone), 8 threads.

Stage times
-----------

::

   1_synth 47 s, 2_floorplan 12 s, 3_pdn 184 s, 4_scan 15 s, 5_1_gpl 427 s,
   5_2_place 116 s, 6_cts 378 s, 7_1_grt 399 s, 7_2_route 6262 s, 7_3_fill 11 s,
   7_4_extract 26 s, 8_eco 117 s, final 56 s, gds 34 s

Clock tree
----------

::

   [INFO RSZ-0046] Found 5364 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 373 hold buffers.
   insertion     8062 flops  min 349.6  mean 560.7  max 613.0 ps  spread 263.4 ps   (SS)
   insertion     8062 flops  min 230.5  mean 345.6  max 398.8 ps  spread 168.3 ps   (FF)

The minimum is the tile clock pins (the top's share; plan 330 ps). fft_clk was
balanced to 570.2 ps against the core_clk registers' 558.9 ps mean at SS.

Global route
------------

0 overflow, 14.4% of the resources used, 490,616 um of wire. Repair after it:

::

   [INFO RSZ-0038] Inserted 6 buffers in 35 nets.
   [INFO RSZ-0032] Inserted 500 hold buffers.
   worst slack max 6.5
   worst slack min -2.0

Detailed route
--------------

::

   [INFO DRT-0199]   Number of violations = 10621.
   [INFO DRT-0199]   Number of violations = 1451.
   [INFO DRT-0199]   Number of violations = 852.
   [INFO DRT-0199]   Number of violations = 126.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 431289 um.
   Total number of vias = 329319.

104 minutes at 12 threads. The first pass's 10,621 markers are as many as run
top_route_a's 11,061, so the tie net was not their cause; they fell as on the tile.

After extraction (ECO stage, round off): setup +8.5 ps, hold -3.7 ps (SS and FF
loaded). Final reports, one corner a session: SS setup +8.5 ps, hold +13.0 ps,
insertion 343.3 / 552.3 / 604.2 ps; FF hold -6.7 ps, insertion 224.8 / 341.4 /
391.7 ps; 45 pins over the 320 ps slew limit at SS.

Own checks on the final databases: SLVT 0.10% of 29,883 cells (top), spine utilization
0.247 (at most 0.50). 9 signal nets have no wire: 8 unread SRAM read-data bits and the
output of ``clock_gates0``, the gated-branch root of column 0, which has no clock gate
to drive.

Sign-off
--------

``signoff run signoff/chest_top.toml -j 12``, 52 minutes, of which the drc check ran to 51.5:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  design       14 of 14 items passed, 79 s
   N/A   antenna      the kit has no antenna rules
   FAIL  crossings    1 of 2 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  bench        13 of 13 items passed, 244 s
   PASS  placement    4 of 4 items passed, 250 s
   PASS  coverage     3 of 3 items passed, 300 s
   PASS  grid         7 of 7 items passed, 416 s
   PASS  parasitics   3 of 3 items passed, 626 s
   FAIL  electrical   11 of 13 items passed, 646 s
   FAIL  slack        34 of 36 items passed, 650 s
   PASS  corners      11 of 11 items passed, 650 s
   PASS  gatesim      18 of 18 items passed, 696 s
   PASS  macros       15 of 15 items passed, 850 s
   PASS  power        4 of 4 items passed, 852 s
   PASS  mutants      2 of 2 items passed, 938 s
   PASS  routing      6 of 6 items passed, 981 s
   PASS  exceptions   3 of 3 items passed, 1079 s
   FAIL  clocks       14 of 16 items passed, 1080 s
   PASS  constrained  19 of 19 items passed, 1080 s
   PASS  sdc          23 of 23 items passed, 1081 s
   PASS  lvs          7 of 7 items passed, 1159 s
   FAIL  ir           1 of 2 items passed, 1240 s
   PASS  rtl          6 of 6 items passed, 1246 s
   PASS  drc          3 of 3 items passed, 3090 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL chest_top (not signed off): 23 passed; failed: crossings, ir, slack,
   clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

Its figures: power 245.92 mW under the virus (each tile counted at the 18.71 mW of its
own run), 431,290 um of wire, setup +13.4 ps, hold -6.7 ps, 37,560 timed endpoints.

- crossings: the configuration listed no crossing. The reset, synchroniser and
  qualified entries were added after this run; ``signoff run --only crossings`` on the
  same build then passed 5 of 5.
- slack: hold at FF -6.7 ps on 3 of 18,406 endpoints, ``coef_write_data[38]`` to
  ``segment_first[408]/SI``, in both modes. Setup is met.
- electrical: 45 pins over the 320 ps slew limit at SS, all placement buffers (BUFx2)
  that drive the broadcast buses from the spine into the far tiles, worst 407.4 ps at
  ``place6808/Y`` (into ``u_tile7/re_data[29]``).
- clocks: 16 of 8,034 clock pins over 60 ps at TT, worst ``ref_data[18]/CLK`` 74.9 ps.
- ir: VDD 2.85% (20 mV at ``clock_sram13``, beside an SRAM in the spine) against 2%;
  VSS passes (12.8 mV). Maps: top_route_b_ir_vdd.png, top_route_b_ir_vss.png.
- levels: the tile's last run (tile_signoff_b) says FAIL. record: no chest_top row.

.. image:: top_route_b_ir_vdd.png

The project's own checks on the same build
------------------------------------------

::

   flat timing (make flat-timing, every level's netlist and SPEF from the runs above)
   FAIL  func   setup SS  WNS    -15.6 ps  TNS     -147.5 ps
   PASS  func   hold  SS  WNS     13.0 ps  TNS        0.0 ps
   PASS  func   setup FF  WNS    143.8 ps  TNS        0.0 ps
   FAIL  func   hold  FF  WNS     -6.7 ps  TNS      -22.8 ps
   PASS  shift  setup SS  WNS    538.4 ps  TNS        0.0 ps
   PASS  shift  hold  SS  WNS     17.3 ps  TNS        0.0 ps
   PASS  shift  setup FF  WNS    723.6 ps  TNS        0.0 ps
   FAIL  shift  hold  FF  WNS     -0.0 ps  TNS       -0.0 ps

   clock tree (make check-clock-tree), SS
   FAIL  core_clk insertion 604.2 ps, limit 595 ps
   FAIL  core_clk skew 116.3 ps, limit 100 ps
   PASS  fft_clk skew 28.6 ps, limit 50 ps
   PASS  fft_clk mean +19.0 ps from the core_clk mean, limit 30 ps
   clock tree, FF: core_clk skew 83.2 ps, fft_clk skew 19.0 ps, mean -15.8 ps: pass

   total IR per tile (make check-ir-total)
   PASS: 0 of 16 tile rails over 21 mV (worst u_tile3 VSS, 13.05 mV at 1.25 times)

   scan shift on the final databases (make scan-shift): PASS on every chain of both levels
   SLVT: tile 1.52%, top 0.10%; utilization: tile 0.592, spine 0.247: PASS

The flat setup miss is the tile's own lane 2 miss in each tile. In flat hold at FF the
tiles' ``lane[0].u_lane/tap_buffer[36]/SI`` misses by 1.7 to 2.4 ps, which the tile
alone meets: hold inside a block reads a few ps worse flat. ``make signoff`` was not
run as one command; its steps ran one by one on this build.
