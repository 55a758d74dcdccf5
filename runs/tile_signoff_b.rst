Tile sign-off, run b
====================

``signoff run signoff/chest_tile.toml -j 4 --record`` on the tile's build at commit
e6d2f8e: the routed database of run tile_route_a, ECO round off, final files and views
unchanged from run tile_signoff_a (the views were rebuilt and compared byte for byte;
only the GDS header's date differs). 47 minutes on a machine shared with the top's
placement and route.

::

   OPEN  electrical   11 of 13 items passed, 879 s
   OPEN  slack        27 of 30 items passed, 882 s
   PASS  power        3 of 3 items passed, 2298 s
   PASS  drc          3 of 3 items passed, 2651 s
   PASS  ir           2 of 2 items passed, 2787 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row chest_tile:record: remove the row
   SIGNOFF FAIL chest_tile (not signed off): 24 passed; failed: record; open: slack, electrical;
   not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The run wrote runs/signoff.csv (17 figures), so its record row is gone from
signoff/pending; the next run compares against it. The other figures equal run
tile_signoff_a's: setup -15.6 ps at SS (2 endpoints in lane 2), hold -2.4 ps at FF
(scan_in[0] to the first chain flop), 18 slew pins at 329.4 ps against 320 ps at FF,
power 18.71 mW, wire 191,494 um. With the pending rows the verdict of a repeat run
would be OPEN; the tile is not signed off.
