Functional ECO of release 1.2, attempt b (failed)
=================================================

The second attempt on the causes that run ``eco_signoff_a`` found for its slew misses,
built with ``ECO_BUILD=build/chest_top_eco_b`` from the tree of commit 902db00 with two
changes to the stage scripts, which are not in the tree since the run failed before it
could be judged:

* ``2_patch`` gave the new loads of each kept net of the base a BUFx2 of their own
  (``eco_isolate_N``), so that the base's net takes one load more. Ports were joined
  directly.
* ``7_2_route``, after the incremental global route of the touched nets, repaired the
  nets that new cells drive on the global route's estimate (slew and capacitance margins
  of 20%), legalized the repeaters and routed them incrementally, as the base's global
  route stage does.

::

   patch: 346 nets of the base give their new loads a buffer
   patch: 1613 cells added (141 registers), 39 registers changed, 77 cells removed, 1267 nets added
   repair: 33 cells added
   route: 2077 nets touched, 431 with wires destroyed
   route: 0 repeaters on the route's estimate
   [INFO DRT-0199]   Number of violations = 3910.
   [INFO DRT-0199]   Number of violations = 876.
   [ERROR DRT-1231] Pin u_merge.last_occasion\[11\]$_DFFE_PP_/SI does not have access point
   [ERROR DRT-1231] Pin u_merge.lane_zero_delay\[100\]$_DFF_P_/SI does not have access point

On the placement's estimate the new endpoints kept +15.8 ps of setup and +18.8 ps of
hold. The global route's estimate found no new net over the slew limit with 20% margin,
so it reads the long new nets even lower than attempt a's 350.6 ps at sign-off, and that
repair placed nothing. The detailed route stopped in its third pass, after 42 minutes, on
two scan inputs of the base's merge registers that had no access point left. Both lie
in the east end of the spine, where the patch's 346 isolation buffers and the merge's
copied cones crowd the rows beside the base's flops.

What follows: the route stage must recover from DRT-1231 as the sign-off's closing notes
describe (destroy the wires of the nets on such pins and route again), the isolation
buffers should go only on kept nets whose new loads lie far from the base's driver, and
repeaters on long new nets must be placed from extracted slew after the route (a timing
ECO stage with an incremental route), since neither estimate finds them.
