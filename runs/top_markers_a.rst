Router markers of the top, run a
================================

Run ``top_markers_b`` corrects one point of this record: the router did write a
per-pass marker file in attempt b (``incremental.rpt-1.rpt``, after its second pass).
It also finds the causes left open here: the standalone check's markers lie on its own
tile edges, and the incremental route's came from the clock tree's non-default rule.

The router's own markers on the top's saved routed databases, read on the build of run
``top_route_g`` (commit 625ff10 for the flow; the stage stamps of that build equal the
commit's). The detailed route of that build ended with no marker::

   [INFO DRT-0195] Start 7th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.

The router's rule check over the whole die (``drt::check_drc_cmd``), with no change
made, was run on the database saved by the detailed route (``7_2_route.odb``) and on the
final one (after fill and the ECO's threshold swaps), each in a session of its own at
one thread (27 and 22 minutes). Both give the same **419 markers**, so fill and the ECO
add none: the router does not read its own saved wires back as clean. The check was run
from a scratch script with the same command before ``make route-markers``
(scripts/route_markers.tcl and route_markers.py) was written to repeat it; the target
itself has not been run, and its counts below come from ``route_markers.py`` on the
scratch run's reports. Release 1.0's database gave 494
by the same check (run ``top_eco_b``).

Which rules, and where
----------------------

::

   build/route_markers/final.rpt: 419 markers
       124  Lef58EolKeepOut          M2
       112  Lef58EolKeepOut          M3
        35  Metal Spacing            M2
        28  Lef58EolKeepOut          M4
        23  Metal Spacing            M3
        21  Corner Spacing           M3
        13  Lef58EolKeepOut          M5
        12  Lef58SpacingEndOfLine    M2
        11  Corner Spacing           M2
         7  Corner Spacing           M4
         7  Lef58SpacingEndOfLine    M3
         6  Lef58SpacingEndOfLine    M4
         6  Min Width                M3
         4  Metal Spacing            M1
         3  Lef58SpacingEndOfLine    M5
         3  Metal Spacing            M5
         2  Metal Spacing            M4
         1  Min Width                M4
         1  Min Width                M5
     nets named: 373 markers name 1, 46 markers name 2
     extent: x 0.239 to 469.861 um, y 93.731 to 152.635 um

Every marker lies in the spine (y 93.7 to 152.6 um of the 247.9 um die), where the top's
own cells and wires are; none lies over a tile or an SRAM.

Whether the GDS breaks those rules there
----------------------------------------

``scripts/markers_in_gds.py`` reads the final GDS at each marker with KLayout's
Python module, and the window clips and deck reports of the top's sign-off of this
build (run ``top_signoff_g``). It measures and does not judge::

   #   283  one net, covered
   #    90  one net, not covered
   #    72  one net, gap 18.0 nm on M2
   #    68  one net, gap 18.0 nm on M3
   #     8  one net, gap 24.0 nm on M4
   #     1  one net, gap 20.0 nm on M1
   #     1  one net, gap 23.8 nm on M1
   #     1  one net, gap 24.0 nm on M5
   #    46  two nets, not covered
   #    26  two nets, gap 18.0 nm on M3
   #    11  two nets, gap 18.0 nm on M2
   #     8  two nets, gap 24.0 nm on M4
   #     1  two nets, gap 24.0 nm on M5
   #   223  one net, in a checked window, no deck item near
   #    57  one net, in a checked window, deck items near
   #    93  one net, in no checked window, no deck item near
   #    30  two nets, in a checked window, no deck item near
   #     6  two nets, in a checked window, deck items near
   #    10  two nets, in no checked window, no deck item near

- **373 markers name one net.** At 283 of them the GDS's metal of the marker's layer
  fills the marker's box: the router flags a gap or a line end between two shapes of
  the same net, which the GDS closes. At the first marker of the report (net6429, M2,
  x 2.219 to 2.227 um) two M2 patches of the net stand 8 nm apart, and the M2 landing
  of the net's V2 (x 2.196 to 2.250 um) fills the gap, so the M2 there is one polygon.
  The other 90 are end-of-line keep-out zones (87), two metal spacing boxes and one
  corner spacing box, which the metal leaves open.
- **46 markers name two nets** (38 corner spacing, 8 end-of-line keep-out).
- **Distances.** Wherever another polygon of the layer lies within 30 nm of a marker
  (151 of the one-net markers and all 46 two-net ones), the smallest distance between
  separate polygons there is the track spacing: 18.0 nm on M2 and M3, 24.0 nm on M4
  and M5, and 20.0 and 23.8 nm at the two M1 markers that have a neighbour.
- **The sign-off's DRC deck ran on 240 of the die's 1,200 windows** and found no
  violation of a judged rule. The windows lie mostly over the spine, and 316 of the
  419 markers lie in them (36 of the 46 that name two nets). At 253 the deck reported
  nothing within 100 nm; near 63 it reported only items of the rules that the sign-off
  does not judge, since stock blocks break them too (AUX via rules, V1.S.4, M4.S.5,
  M5.S.5, LIG rules). The other 103 markers lie in windows that this sign-off did not
  check. A window's extent is taken as the overlap of its clip's layers, which can run
  a little wide.

So the deck finds nothing at the markers where it ran, the GDS closes most one-net
markers, and nowhere near a marker do two polygons stand closer than the track
spacing. They are the router's reading of its own saved wires, not breaks of the kit's
rules that the deck shows. That the router ends at 0 and then reads
its saved wires back with 419 markers was not traced into the router: the report names
only nets, and how the saved patches and via landings differ from the router's own
shapes was not read from its source.

Incremental route on the unchanged database
-------------------------------------------

``make route-incremental`` reads the final database, takes the fillers out and runs the
detailed route on the saved wires and guides, as a metal ECO would start. Both attempts
ran at 6 threads beside the top's detailed route of run ``make_signoff_c`` (14 threads)
and other runs, so their times are long.

**Attempt a, no edit at all** (commit e027b13)::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 922.
   [INFO DRT-0267] cpu time = 05:38:28, elapsed time = 00:59:59
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 922.
   [INFO DRT-0267] cpu time = 05:34:57, elapsed time = 00:57:23
   [INFO DRT-0195] Start 2nd optimization iteration.

The router's passes find 922 markers on the saved wires, more than its standalone check's
419, and the second pass left all 922 in place. The run was stopped 6 minutes into the
third pass as not converging, so its marker file was never written. This repeats run
``top_eco_b``, where the first pass found 944.

**Attempt b, the marked nets routed again** (commit 9a18da3): the wires of the 174 nets
that the check's 419 markers name are destroyed, and the router routes them again in
their saved guides beside the other nets' saved wires::

   wires destroyed: 174 of the 174 nets that build/route_markers/final.rpt names
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 1958.
   [INFO DRT-0267] cpu time = 06:00:41, elapsed time = 01:03:35
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 984.
   [INFO DRT-0267] cpu time = 05:09:23, elapsed time = 00:52:51
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 20% with 967 violations.

The first pass, routing the 174 nets again beside the saved wires, ended at 1,958
markers and the second halved them, but the third was still at 967 after a fifth of
the die when the run was stopped, 2 h 8 min in, since the working session was ending.
No marker file was written, since the router writes it only at the end, and the
per-pass files that ``-drc_report_iter_step`` asks for did not appear either. Which
nets the remaining markers touch is therefore not known.

**Outcome.** No incremental route on the unchanged database has been shown to end at
0 markers. A metal ECO on the top therefore has no route shown clean, and the top's
last fixes stay threshold swaps, which reroute nothing (``flow/top/eco.tcl``). The next
attempts are to write each pass's markers in a form that survives a stop, and to route
again, with their guides, the nets that the router's own passes mark (the 922 of
attempt a), not only those of the standalone check.
