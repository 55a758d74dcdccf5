Tile sign-off, run a
====================

``signoff run signoff/chest_tile.toml`` in full (eight jobs, 28 minutes) on the final
database of run ``tile_route_a`` as rebuilt at commit 34d4c23, with the router's
patches kept and the ECO round off. The tile's power and IR come from ``u_tile0`` in
the top's testbench, ``+test=virus``, between 894 and 38,597 ns.

::

   SIGNOFF FAIL chest_tile (not signed off): 24 passed; failed: slack, electrical, record;
   not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Passed: lock, placement, size, design, structure, crossings, equiv, parasitics,
corners, grid, lvs, exceptions, clocks, constrained, sdc, rtl (527 of 16,767 compare
points rest on 20,000 random cycles, not a proof), coverage, bench, routing, drc,
gatesim, mutants, power and ir. The misses:

::

   fail setup/func/SS: -0.015593 ns (at least 0), lane[2].u_lane/coefficient_high[3]$_DFF_P_/QN
        to lane[2].u_lane/partial_high_real[19]$_DFF_P_/D; 2 of 11171 endpoints miss
   fail hold/func/FF: -0.002449 ns (at least 0), scan_in[0] to beat_data[2]$_DFF_P_/SI
   fail slew/func/FF: 18 pins over; worst u_xbar/_3738_/A 0.3294 ns (at most 0.32)
   error run: runs/signoff.csv has no row for chest_tile: run once with --record, and commit it

The earlier run on the database that the ECO stage had saved after extraction failed
routing (15,652 M2 minimum-area markers) and lvs (two M2 shapes missing from the GDS);
both pass here.

Power and IR. The virus gives 18.71 mW for one tile (internal 10.46, switching 8.22,
clock 2.02, leakage 0.03 mW at TT). Fed at the 357 landings of the top's M7 straps on
each rail's M6 pins, the worst static drop is 2.573 mV, 0.368% of 0.70 V against the
tile's share of 0.4%; at 1.25 times the virus's power it would be 3.2 mV. The drop is
highest in the lanes and the crossbar, east of the window, as the specification's
risk list expects.

.. list-table::
   :header-rows: 0

   * - .. image:: tile_ir_vdd.png
     - .. image:: tile_ir_vss.png
   * - VDD, worst 2.21 mV
     - VSS, worst 2.57 mV

The maps are drawn by ``scripts/ir_map.py`` from the run's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``, with blue for no drop and red for the net's worst.

The project's own checks on the same database: SLVT 1.52% of 42,511 cells (at most
35%), utilization 0.592 of the core (at most 0.70). The total drop per tile, flat
timing and the flat clock check need the top's sign-off run, which has not been made.
