CI, run c
=========

``.ci/run`` from clean clones of main with an empty HOME (``env -i PATH=$PATH HOME=
TERM=dumb``), first with the functional ECO out of CI and the chain verdict in it.

.. list-table::
   :header-rows: 1

   * - commit
     - result
     - time
   * - 7fbaa44
     - 12 passed, 0 open, 0 failed
     - about 18 minutes, beside the tile's sign-off of run ``make_signoff_d``
   * - 012a9d4
     - 12 passed, 0 open, 0 failed
     - about 23 minutes, beside both sign-offs of the top

Both runs include ``floorplan_fault``, whose check fails as it should on the tile with
broken chains::

   FAIL  scan_chain[1]              1395 flops of 1396; inverted, the table says not inverted
   FAIL  scan_chain[2]              ends at scan_out[3] after 1396 flops
   FAIL  scan_chain[3]              ends at scan_out[2] after 1395 flops
   FAIL  scan_chain_cover           5582 of 5583 scan flops on the chains

The clones lay where the sign-off command found no lock folder beside them, so the lock
check of each ``signoff run`` was not applicable there. The commits after 012a9d4 change
run records, the README and ``signoff/pending``, which CI does not build; the design
check reads the pending list and passes on it.
