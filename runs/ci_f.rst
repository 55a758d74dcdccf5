CI, run f
=========

``.ci/run`` from a clean clone of main at commit 08f3758, the build commit of release
1.4, with an empty HOME (``env -i PATH=$PATH HOME= TERM=dumb``), beside the tile's
sign-off of run ``make_signoff_f``.

.. list-table::
   :header-rows: 1

   * - commit
     - result
     - time
   * - 08f3758
     - 12 passed, 0 open, 0 failed
     - about 26 minutes

The clone lay beside the lock folder, so each ``signoff run`` ran its lock check (2 of 2
items passed). ``floorplan_fault`` passed, so the floorplan and scan check failed on
exactly the broken chains of its test input. The function checks gave bench 16 of 16 on
the top with 11 of 11 faults caught, and 12 of 12 on the tile. A first CI run on commit
6101c58 failed at its first step, ``reset_x``, since Icarus Verilog could not read the
skip matrices; commit 08f3758 is the repair. The commits after 08f3758 change the
README, the documents and the run records, which CI does not build.
