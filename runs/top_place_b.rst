Top placement, run b
====================

``chest_top`` through detailed placement at commit 8791f62, with the tile's views
written from its clock tree database (run ``tile_cts_a``) in one session per corner.
The top's own clocks are still ideal.

The tile's clock pin fell from 1.4 pF with a 4.5 ns clock-tree path to about 14 fF, and
the paths through the tiles are now judged. The top's own placement did not change,
because its netlist and floorplan are the same.

.. list-table::
   :header-rows: 1

   * - figure
     - run a
     - run b
   * - setup WNS at SS, core_clk
     - +72.6 ps (tile paths not judged)
     - +72.6 ps
   * - worst path out of a tile
     - about -4,350 ps with propagated clocks
     - +133.4 ps (``u_tile0/est_wen`` to ``u_merge.completed[4]``)
   * - worst path into a tile
     - not judged
     - +418 ps (``u_tile3/re_valid``)
   * - hold WNS at SS
     - +28.4 ps
     - +28.3 ps
   * - hold WNS at FF
     - not run
     - -12.9 ps, TNS -889 ps
   * - global route overflow
     - 0
     - 0

The hold misses at FF are all on the data pins of the reference SRAMs (``u_ref_mem1``
``wd_in``, 58 ps of hold requirement with the 10% derate). The top's placement stage
repairs setup only, so they wait for hold repair after the top's clock tree. The
tile's clock-to-output at SS is 374 ps at the smallest load, close to the tile's 380 ps
share of a boundary hop.

Not run: the top's clock tree, shift mode, routing.
