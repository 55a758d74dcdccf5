Router markers of the top, run b
================================

The two questions that run ``top_markers_a`` left open, on the same databases (the
build of commit 625ff10, whose top equals that of run ``make_signoff_c`` byte for byte):
why the router reads the top's saved wires back with markers where its detailed route
ended at 0, and whether an incremental route on the unchanged database can end at 0, as
a metal ECO needs. Scripts at commit f660bf5 and later (``scripts/route_markers.tcl``
and ``route_markers.py``; ``make route-markers`` and ``make route-incremental``).

The standalone check's 419 markers lie on its tile edges
----------------------------------------------------------

The router's rule check (``drt::check_drc_cmd`` over the whole die) runs in tiles of
seven global-route cells. The top's cells are 0.57 um wide and high, so the tiles are
3.99 um square from the die's origin. ``route_markers.py --tile 3.99`` counts the
markers whose box reaches within 50 nm of a tile edge, and compares the count at
pitches 25% and 12.5% off, where markers that lie anywhere would give about as many::

   build/route_markers/final.rpt: 419 markers
     within 50 nm of a line every 3.990 um: 419 of 419  (the check's tile edges)
     within 50 nm of a line every 2.993 um: 46 of 419
     within 50 nm of a line every 3.491 um: 113 of 419
     within 50 nm of a line every 4.489 um: 4 of 419
     within 50 nm of a line every 4.988 um: 79 of 419

``make route-markers`` itself (commit 4df8bb7, 2 threads) ran the check on the
database that the detailed route saved and on the final one, in 13 and 14 minutes. It
printed ``check tile: 3.990 um`` and wrote both reports byte for byte equal to those of
the scratch run of run ``top_markers_a``, 419 markers each, with the counts above for
both.

Every one of the 419 markers touches a tile edge of the check. The sign-off command's
help (routing) says that a bare ``drt::check_drc`` reports false markers at its tiles'
edges, and its routing check, which runs the same checker afresh in strips at two tile
sizes and leaves those out, found 0 violations on this final database (runs
``top_signoff_g`` and ``make_signoff_c``: ``rules``, 0 violations;
``router_violations`` 0). The end-of-line
keep-out, spacing, corner and minimum-width markers of run ``top_markers_a`` are
therefore taken as the check's own tile-edge markers. How the check treats shapes at
its tile edges was not read from the router's source; a wire cut at an edge would end
there in the check's view, which fits the end-of-line and minimum-width rules and, with
run ``top_markers_a``'s measurement, the GDS's metal filling 283 of the one-net marker
boxes. The detailed route's own end state (0 markers) and the sign-off's check agree.

The incremental route's markers are the clock tree's non-default rule
-----------------------------------------------------------------------

The markers of the incremental route (attempts a and b of run ``top_markers_a``) are a
different set. After attempt b's second pass the router had written its markers to
``incremental.rpt-1.rpt`` (984 markers; run ``top_markers_a`` said that no per-pass
file had appeared, which was wrong: it was written after that record). Of these 984,
only 68 touch a tile edge, and 919 name one of the 338 nets that carry the clock tree's
non-default rule, which doubles the spacing (36 nm on M1 to M3, 48 nm on M4 and M5)::

   538  metal spacing on M2, a rule net against VDD or VSS
   181  metal spacing on M1, a rule net against VDD or VSS
    98  metal spacing on M1 and M2, a rule net against an instance's own shapes
   102  metal spacing or a short on M2 and M3, a rule net against a signal net
    65  on nets without the rule, of the 174 nets that attempt b routed again

Attempt a, with no edit, found 922 markers, all metal spacing on M1 (276) and M2 (644),
and its second pass removed none. A rule net's wires reach each cell pin beside the
cell's own M1 shapes and rails, where only the LEF's spacing can hold, and the markers
lie there. The detailed route ended at 0 with the same rule, so it cannot have held
those shapes to the doubled spacing; read back from the database they are plain wires
of a rule net, held to it against rails and pins that no route can move, so the passes
cannot remove them. This is read from the markers; the router's source was not read.

**The change** (commit f660bf5): before the incremental route, ``route_markers.tcl``
takes the rule off every net whose saved wires it keeps, so that those wires are held
to the LEF's spacing, as the sign-off's routing check holds them. A net whose wires
are destroyed for an ECO keeps its rule and is routed with it. ``KEEP_NDR=1`` gives the
old behaviour.

Incremental route on the unchanged database
-------------------------------------------

``make route-incremental`` on the final top, fillers out, no edit, 6 threads beside the
top's sign-off of run ``make_signoff_c`` (8 cores):

**Attempt c** (commit f660bf5)::

   non-default rule taken off the kept wires of 338 nets
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 431423 um.
   Total number of vias = 343791.
   detailed route: 1347 s

The first pass ended with 0 markers, and the route ended there, after 22 minutes. The
script then stopped with a Tcl error before its comparison of the wires, since the
script file had been edited while the run read it, so attempt d repeated it.

**Attempt d** (commit f660bf5)::

   non-default rule taken off the kept wires of 338 nets
   [INFO DRT-0199]   Number of violations = 0.
   detailed route: 1628 s
   signal and clock nets: 31264, changed by the router: 337, without wires: 8
   build/route_markers/incremental.rpt: 0 markers

The route ended at 0 markers after its first pass, 27 minutes. Wire length and via
count are those of the final database and of the sign-off's routing figures (431,423
um, 343,791 vias). Attempt d compared each net's wire by its encoding (entry count and
data length). The 337 nets that it counts as changed are, as far as that comparison
tells, the nets whose rule was taken off: a path that names no rule is encoded
shorter. Whether the 8 nets without wires had any before, that comparison did not
print. ``route_markers.tcl`` therefore now compares each net's wire shapes (layer
or via, and box) and prints every changed net; attempt e repeats the route with it.

**Attempt e** (commit 4df8bb7), the same route with the comparison of wire shapes::

   non-default rule taken off the kept wires of 338 nets
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 0.
   detailed route: 1533 s
   signal and clock nets: 31264, changed by the router: 0 (0 with the rule taken off),
   without wires: 8 after, 8 before
   build/route_markers/incremental.rpt: 0 markers

The incremental route on the unchanged top ends at 0 markers after its first pass, in
26 minutes at 6 threads, and changes no wire shape of any signal or clock net. The 8
nets without wires had none before.

The tile
--------

The same route on the tile's final database (the build of 625ff10, equal to run
``make_signoff_c``'s tile), run by hand with the target's script at commit 4df8bb7 and
the tile's settings (4 threads, signal layers M2 to M6), beside other runs::

   non-default rule taken off the kept wires of 14 nets
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 191634 um.
   Total number of vias = 438210.
   detailed route: 1426 s
   signal and clock nets: 42967, changed by the router: 0 (0 with the rule taken off),
   without wires: 0 after, 0 before

With no edit, the tile's incremental route ends at 0 markers after its first pass and
leaves every wire shape as it was. A first run at commit f660bf5, which compared the
encoding, counted the 14 rule nets as changed, each with its entry count unchanged and
its data about a tenth shorter.

Outcome
-------

- The 419 markers of the router's standalone check on the saved top are the check's
  own tile edges: all 419 lie within 50 nm of one, and the sign-off's routing check,
  which leaves those out, finds none. With the GDS measurement and the deck windows of
  run ``top_markers_a``, nothing marks them as breaks of the kit's rules.
- The incremental route's markers came from the clock tree's non-default rule held
  against shapes that no route can move. With the rule taken off the kept wires, an
  incremental route on the unchanged database ends at 0 markers after one pass and
  changes nothing, on the top (attempt e) and on the tile. This is the start that a
  metal ECO needs. Run ``top_eco_b``'s round with one repeater (928 spacing markers
  after two passes) ran with the rule on; an ECO with an edit has not been routed with
  it off.
- Nothing in the build changes: the flow's stages do not use these scripts, and the
  top's ECO stage stays threshold swaps (its comment still cites run ``top_eco_b``).

What was not done
-----------------

- The cause of the 419 standalone markers is read from their places and from the
  sign-off command's help; the router's source was not read.
- No metal ECO with an edit was routed on the top. Taking the rule off the kept clock
  wires lets an ECO's new wires pass a clock net at the LEF's spacing rather than the
  doubled one; the sign-off does not judge the doubled spacing either.
