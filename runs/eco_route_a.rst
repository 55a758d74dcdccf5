Functional ECO of release 1.2, attempt a
========================================

The configuration tag of release 1.2 (RTL of commit a4c2f10), made by ``make
eco-handoff`` at commit 570e3d5 on the final top of release 1.1 (the database of run
``make_signoff_c``, whose checksums ``make eco-base`` holds). Thread counts as make pins
them (8, and 14 for the route), on a machine shared with bench and sign-off runs.

.. image:: eco_route_a.png

The patch's cells in the spine (flops red, other cells orange, the base's cells grey,
SRAMs and tiles dark), drawn by ``scripts/eco_picture.tcl`` and ``eco_picture.py`` from
the final database.

Patch
-----

::

   cones: 141 registers added, 39 changed, 1126 cells in their cones, 488 boundary nets
   patch: 1267 cells added (141 registers), 39 registers changed, 77 cells removed, 1267 nets added
   place: legalization moved the new cells 2.60 um on average, 21.52 um at most
   clock: 13 leaves take 141 new flops
   repair: 13 cells added
   route: 1710 nets touched, 430 with wires destroyed

The 39 changed registers are the 34 trailer bits of the output and skid registers, the
merge's ``open`` and ``owed`` counts and the scheduler's ``take_allowed``. The cone of
``take_allowed`` alone brings 596 cells, since ABC maps the new RTL afresh and the cone
is copied whole; most of them copy logic that the base keeps for its other registers.
The 77 removed cells are the old trailer mux (17 AO21 and 34 NOR2) and the rest of the
old cones of the changed registers.

Each new flop was placed in the span of an ungated core_clk leaf with room, so no leaf
has more than 30 sinks. Legalization left 79 flops outside their leaf's span, by 2.54 um
at most. Chains 16 to 19 grew from 1,166, 1,166, 1,166 and 1,165 flops to 1,178, 1,192,
1,267 and 1,167. The repair stage put 13 hold cells on new nets. On the placement's
estimate the new endpoints' worst setup path (``m_axis_det_tready`` to
``u_merge.open[0]``) had +15.6 ps and the worst hold path +23.7 ps; the base's own paths
read up to -58.3 ps on the same estimate, which extraction does not confirm.

Route
-----

The touched nets (those of new cells and those that lost a pin) were built again inside
an incremental global route, and the router kept every other wire:

.. list-table::
   :header-rows: 1

   * - pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - markers
     - 3,977
     - 730
     - 660
     - 124
     - 8
     - 0

The detailed route took 37 minutes. Total wire grew by about 14 mm, the half-perimeter of
the touched nets; the single repeater of run ``top_edit_a`` had ended at 8 and 0 markers.
An earlier try of the route stage, which only disconnected and connected one pin of each
touched net inside the incremental route, left 657 of them without guides: the router
follows only edits that it sees, so the stage now builds each touched net again.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``make_signoff_c``)
     - attempt a
   * - stages' run time
     - top build 3 h 13 min
     - 50 min (route 37.5 min)
   * - setup at SS, flow's final report
     - +1.6 ps
     - +1.6 ps, the same base path
   * - hold at FF, flow's final report
     - +7.4 ps (sign-off)
     - +2.1 ps
   * - slew over 320 ps at SS, flow's final report
     - 0
     - at least 10, worst 350.6 ps at ``u_merge.last_pass[12]/SI``
   * - router markers
     - 0
     - 0 after six passes
   * - equivalence with the new netlist (sign-off ``equiv`` on the repair stage's
       database)
     - pass
     - pass, 6 of 6 items, every register's next state proved

The slew misses lie on long new nets (``abort_owed``, which crosses from the merge to
the scheduler's copied cone, and a cone input of 348 ps) and on nets of the base that
gained the patch's loads and were kept from repair (``u_parser.written_address[6]``,
``coef_write_data[49]``, the chain link into ``u_merge.last_pass[12]``). The base's
threshold swaps fixed two. The repair stage judged slew on the placement's estimate,
which missed them.

What follows
------------

The sign-off of this attempt is in :doc:`eco_signoff_a`. For the next attempt: the
patch should give the new loads of a kept net a buffer of their own, so the base's net
keeps its load; the timing ECO stage must place repeaters on new nets over the slew
limit and route them, as the plan asks; and the cone of ``take_allowed`` should be cut
where it meets logic of the base (run ``eco_cuts_a``).
