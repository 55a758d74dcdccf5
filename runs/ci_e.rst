CI, run e
=========

``.ci/run`` from a clean clone of main at commit 6bda61f, the build commit of release
1.3, with an empty HOME (``env -i PATH=$PATH HOME= TERM=dumb``), beside the top's
``signoff run --release`` of run ``make_signoff_e``.

.. list-table::
   :header-rows: 1

   * - commit
     - result
     - time
   * - 6bda61f
     - 12 passed, 0 open, 0 failed
     - about 18 minutes

The clone lay beside the lock folder, so each ``signoff run`` ran its lock check (2 of 2
items passed). ``floorplan_fault`` passed, so the floorplan and scan check failed on
exactly the broken chains of its test input. The function checks gave bench 16 of 16 on
the top with the 8 faults, and 12 of 12 on the tile. The commits after 6bda61f change
the README, the documents, the run records and ``signoff/pending``, which CI does not
build.
