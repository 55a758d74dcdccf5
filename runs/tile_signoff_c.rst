Tile sign-off, run c
====================

A full ``signoff run signoff/chest_tile.toml -j 8 --record`` on the tile's databases of
run tile_eco_c, at commit bd83e46. Two inputs had changed since that run: the GDS, whose
header and cell dates the stream step now clears (commit 3d2c7d2), and the bench, whose
virus now rewrites the shadow coefficient rows throughout (commit 278bd9c). The top's
sign-off counts each tile with its own run's power only when that run is on the same GDS
and RTL; against the earlier tile run it counted the tiles at 0 mW, and the top's IR
check of that attempt is void (run top_route_d).

::

   PASS  slack        30 of 30 items passed, 332 s
   PASS  power        3 of 3 items passed, 1808 s
   PASS  ir           2 of 2 items passed, 2078 s
   figures: ... bench_virus_cycles=37660 ... power_mw=19.794 period_ns=1 setup_slack_ns=0.003483 hold_slack_ns=0.00616 ...
   SIGNOFF PASS chest_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run tile_eco_c
     - this run
   * - virus length
     - 37,703 cycles
     - 37,660 cycles
   * - power under the virus
     - 18.735 mW
     - 19.794 mW
   * - IR drop, VDD and VSS
     - 0.319% and 0.369%
     - 0.319% and 0.369% (2.23 and 2.58 mV, in lanes 2 and 3)
   * - setup at SS, hold at FF
     - +3.5 ps, +6.2 ps
     - +3.5 ps, +6.2 ps

The drop is the same to the microvolt although the power rose by 1.06 mW; the extra
power is in the coefficient inputs, away from the lanes that set the worst node. This
was read from the figures, not traced further.

The tile's rows of ``runs/signoff.csv`` stand as this run recorded them. The sign-off of
release 1.0 (run make_signoff_b) gave the same figures and left them unchanged.
