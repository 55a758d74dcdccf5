Tile ECO round, run c
=====================

The ECO stage of the flow with the tile's repair round on and every signal net
rerouted after the repair (``reroute_all``), run by ``make tile-handoff`` on a copy of
the tile's build (the routed database and SPEF of run tile_route_a), 8 threads, margins
setup 5 ps, hold 8 ps, slew and capacitance 10%. The stage's results were then taken
into the project's build unchanged, since its stamp is the same there. Then
``signoff run signoff/chest_tile.toml -j 4 --record``.

::

   extracted worst slack: setup -15.6 ps, hold -2.8 ps
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
   [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 285 hold buffers.
   eco: 42967 nets rerouted
   [INFO DRT-0199]   Number of violations = 13372.
   [INFO DRT-0199]   Number of violations = 1904.
   [INFO DRT-0199]   Number of violations = 1250.
   [INFO DRT-0199]   Number of violations = 60.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   elapsed 3354 s

Final reports of the flow (``reports/final_ss.txt``, ``final_ff.txt``): setup +3.5 ps at
SS (``u_despread/real_times_imag[16]``), hold +13.9 ps at SS and +6.2 ps at FF; clock
insertion 175.1 to 214.7 ps from the first cell, spread 39.5 ps.

The sign-off run::

   FAIL  electrical   13 of 15 items passed, 1026 s
           fail pending/slew/func/FF: nothing fails under the pending row chest_tile:electrical:slew/func/FF: remove the row
           fail pending/slew/shift/FF: nothing fails under the pending row chest_tile:electrical:slew/shift/FF: remove the row
   FAIL  slack        30 of 33 items passed, 1027 s
           fail pending/setup/func/SS: nothing fails under the pending row chest_tile:slack:setup/func/SS: remove the row
           fail pending/hold/func/FF: nothing fails under the pending row chest_tile:slack:hold/func/FF: remove the row
           fail pending/hold/shift/FF: nothing fails under the pending row chest_tile:slack:hold/shift/FF: remove the row
   figures: ... cell_area_um2=5860.1 wire_length_um=1.9163e+05 power_mw=18.735
   setup_slack_ns=0.003483 hold_slack_ns=0.00616 ...
   SIGNOFF FAIL chest_tile (not signed off): 24 passed; failed: slack, electrical;
   not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

What it showed:

- The incremental round of runs tile_eco_a and tile_eco_b stopped with DRT-1231 on pins
  of cells it had not moved. With every signal net's wires removed, the router finds
  every pin's access point as in the detailed route stage, and routed to 0 markers in
  7 passes, 47 minutes of the stage's 56.
- Every slack, slew and capacitance item of the tile now passes: setup +3.5 ps at SS,
  hold +6.2 ps at FF, no slew pin over 320 ps. The only failures are the five pending
  rows that no longer fail; they are removed. Power 18.735 mW, 191,630 um of wire.
- The tile's views were rebuilt from this database, so the top is built again on them.

A second full run on the same build, ``signoff run signoff/chest_tile.toml -j 4
--record`` with those rows removed (53 minutes on a machine shared with the top's
detailed route and CI)::

   PASS  electrical   13 of 13 items passed, 2570 s
   PASS  slack        30 of 30 items passed, 2574 s
   PASS  drc          3 of 3 items passed, 3014 s
   PASS  ir           2 of 2 items passed, 3132 s
   SIGNOFF PASS chest_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
   levels, goals, faults, record

Static IR drop 0.319% on VDD and 0.368% on VSS against 0.4%; the drc deck ran on 36 of
the tile's 120 windows, as the command samples them.

The tile after the round, and the static IR maps of the passing run (VDD worst 2.23 mV,
VSS worst 2.58 mV):

.. image:: tile_eco_c.png

.. list-table::

   * - .. image:: tile_eco_c_ir_vdd.png
     - .. image:: tile_eco_c_ir_vss.png

Decision: the repair round with ``reroute_all`` is on for the tile. It costs a whole
detailed route; the top keeps its round off, since its detailed route takes about 100
minutes.
