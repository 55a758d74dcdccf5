Floorplan check, run a
======================

``scripts/check_floorplan.tcl`` at commit 10bc476 (before its placement change took effect) on the placed tile of run
``tile_place_b`` and the placed top of run ``top_place_a``, before placement connected
the supply of its buffers.

::

   FAIL  supply_connected           4680 supply pins open or on the wrong net: {lane\[0\].u_lane/place5158/VDD} ...
   FAIL  supply_connected           5268 supply pins open or on the wrong net: place6375/VDD place6375/VSS ...

Every buffer that placement and repair inserted had its VDD and VSS pins open, on both
levels, because no stage ran ``global_connect`` after them. Placement now runs it
before saving, and the check passes on both levels.

The check was also run on a copy of the placed tile with ``est_wen``'s pin moved to the
south edge (``tests/cases/move_pin.tcl``):

::

   FAIL  pin_side                   243 signal pins, 1 off the north edge est_wen
   FAIL: 1 checks failed

It exits with status 1 there, and with 0 on the placed levels.
