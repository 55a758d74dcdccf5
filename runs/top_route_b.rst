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
