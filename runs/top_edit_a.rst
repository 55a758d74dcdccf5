One edit routed incrementally on the base, run a
================================================

Before the functional ECO is routed, one real edit was routed on release 1.1's final
top (the database that ``make signoff`` rebuilds from commit 625ff10, equal to run
``make_signoff_c``'s byte for byte), to show that an incremental route with an edit,
and not only the unchanged database of run ``top_markers_b``, ends at 0 markers.
``make route-edit`` (``scripts/route_markers.tcl``, ``PART=edit``), 6 threads.

The edit is the one that run ``top_eco_b`` tried: a repeater on the net with the worst
slew at SS. On the extracted base that is ``_01419_``, from ``coef_data[30]/QN`` (an
SDFHx1 at 231.0, 112.7 um) to an INVx4 beside it and to ``segment_class[5]/SI`` 80 um
west, 118 um of wire, 315.4 ps against 320. Every other cell is locked through the
edit. The repeater (BUFx4f, named ``edit_repeater10987``) goes on sites that fillers
held, 6.9 um from the halfway point, and only its two nets get new guides from the
incremental global route. The clock tree's non-default rule comes off the 338 nets
whose wires are kept, as in run ``top_markers_b``.

::

   edit: net _01419_, worst slew 315.4 ps at segment_class[5]$_DFF_P_/SI
   edit: repeater edit_repeater10987 (BUFx4f_ASAP7_75t_L, MX) at 217.728 116.370 um, 6.9 um from the middle
   edit: nets with new guides: 2 (_01419_, edit_repeater_net10974)
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   detailed route: 2689 s
   signal and clock nets: 31265, changed by the router: 2 (0 with the rule taken off), without wires: 8 after, 8 before
   edit: slew 57.2 ps on edit_repeater_net10974 after, extracted
   edit: slew 67.7 ps on _01419_ after, extracted

.. list-table::
   :header-rows: 1

   * - figure
     - no edit (``top_markers_b``)
     - one repeater (this run)
   * - markers after the first pass
     - 0
     - 8 (M2: 3 end-of-line keep-out, 1 spacing, 1 short; V5: 1 cut spacing; M6: 2
       shorts)
   * - markers at the end
     - 0
     - 0, after the second pass
   * - nets whose wires changed
     - 0
     - 2, the edited ones
   * - detailed route
     - 26 min
     - 44.8 min (20.4 min a pass, 3.3 min pin access)
   * - worst slew at SS, extracted
     - 315.4 ps (``_01419_``)
     - 314.8 ps (``hold9752/Y``); the edited nets 67.7 and 57.2 ps

The edit therefore ends at 0 markers in two passes, each of which walks the whole die,
and the router changes no wire beyond the edit. Against run ``top_eco_b``, whose single
repeater left 928 markers, the difference is the non-default rule taken off the kept
wires. Each pass costs about 20 minutes on the top however small the edit, so a patch
is best routed in one incremental route.

Not checked: the first pass's 8 markers reached no file (the router wrote only the
second pass's report), so their nets were read from the log only by type and layer.
Setup and hold through the repeater, FF slew, and the sign-off's routing, antenna and
DRC checks were not run on the edited database, which is a test and is not kept. The
refill placed 542,030 fillers against the base's 542,014; they were not compared cell
by cell.
