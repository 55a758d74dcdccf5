Tile placement, run a
=====================

First full run of ``chest_tile`` through detailed placement with the fenced
floorplan, on the RTL of commit 2011857. Settings as in commit bd9c60f except for
the group handling of inserted buffers.

Repair after global placement reached a worst setup slack of +0.1 ps at SS, but the
detailed placement stage ended at -66 ps. The moves in the legalizer's report were up
to 27 um, far beyond a normal legalization. Placement and repair insert buffers that
belong to no region group, so the legalizer pushed every such buffer that sat inside
an exclusive lane fence or a region out to the nearest channel, away from its nets.

Fix: before each legalization, each unowned buffer that lies inside a region joins
that region's group (``adopt_buffers`` in ``flow/place.tcl``). Run b carries it.

.. list-table::
   :header-rows: 1

   * - figure
     - run a
   * - setup WNS at SS, after repair
     - +0.1 ps
   * - setup WNS at SS, after legalization
     - -66 ps
   * - largest legalization move
     - 27 um

TNS and hold of this run were not recorded.
