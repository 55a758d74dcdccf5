CI with the functional ECO
==========================

``.ci/run`` from a clean clone with an empty HOME, after CI took in the functional ECO
(commit 570e3d5): the patched top's function checks (lock, design, bench, coverage,
mutants and its four deliberate faults, from ``signoff/chest_top_eco.toml``) in place of
the base top's, the four-state reset simulation of both RTLs, and the patched top's early
sign-off on its synthesized netlist, beside the steps of run ``ci_a``. Fifteen steps.

.. list-table::
   :header-rows: 1

   * - commit
     - machine
     - result
     - time
   * - 570e3d5
     - beside the ECO's detailed route (14 threads)
     - 15 passed, 0 open, 0 failed
     - about 18 minutes
   * - 902db00
     - beside a sign-off run (8 jobs) and a detailed route (10 threads)
     - 15 passed, 0 open, 0 failed
     - 934 s
   * - c252584
     - idle
     - 15 passed, 0 open, 0 failed
     - 871 s

Between 902db00 and c252584 the commits change run records, documents, the frozen list
and ``signoff/pending``; later ones change documents and a comment of the repair stage,
which CI does not run. CI on 570e3d5 planted two deliberate faults, and the later runs
four. The first two runs shared the machine, so their times are upper figures.
