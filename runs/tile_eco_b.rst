Tile ECO round, run b (trial, stopped)
======================================

A trial of the ECO stage's repair round of commit 544fc88 (log read-back and retry on
DRT-1231) on copies of the tile's routed database and SPEF (run tile_route_a), outside
the make flow, with 3 threads, the margins of run tile_eco_a (setup 5 ps, hold 8 ps)
and only the changed cells' own nets rerouted (neighbour_reach 0).

::

   [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
   [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 285 hold buffers.
   eco: 580 nets rerouted
   [ERROR DRT-1231] Pin u_window/staging\[62\]$_DFFE_PP_/SE does not have access point
   eco: u_window/staging\[62\]$_DFFE_PP_/SE has no access point, 1 nets lose their wires, attempt 2
   [INFO DRT-0199]   Number of violations = 893.
   [INFO DRT-0199]   Number of violations = 312.
   [ERROR DRT-1231] Pin u_window/taps\[217\]$_DFF_P_/SI does not have access point
   eco: u_window/taps\[217\]$_DFF_P_/SI has no access point, 1 nets lose their wires, attempt 3

What it showed:

- With 580 nets rerouted the router stopped on the same pin as in earlier attempts
  (``u_window/staging[62]/SE``), about 5 minutes into its first pass.
- The retry works: a second detailed_route in the same session runs, from the database
  as the first left it, and routed down to 312 markers in its second pass.
- It then stopped on another pin of the window's scan chain (``u_window/taps[217]/SI``)
  in its third pass, about 45 minutes after the first attempt began. Each retry costs a
  whole detailed route, so retrying pin by pin does not converge in useful time.

The trial was stopped in its third attempt to give the cores to the top's detailed
route. Both stopping pins are scan pins in the window's dense register array, where the
285 hold buffers of the 8 ps margin went (the window taps' scan inputs). The next
attempt should destroy every signal wire and keep the guides (a full detailed route
from the global route, about 50 minutes for the tile at 8 threads), or repair with a
margin that needs fewer hold buffers in the window.
