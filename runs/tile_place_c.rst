Tile placement, run c (failed)
==============================

An attempt to clear the 95 overflowed global-route edges of run ``tile_place_b``,
on the flow of commit 8791f62 with a changed ``flow/tile/regions.tcl``. The change is
not kept.

Diagnosis. All 28 overflowed spots of run b lie in one column of routing cells just
inside the window's east edge, and almost every net in them is a tap bit:

::

   violation type: Horizontal congestion
   	srcs: net:taps\[1052\] net:taps\[1098\] ... net:u_window/_1563_
   	comment: capacity:15 usage:20 overflow:5
   	bbox = (38.7600, 17.1000) - (39.3300, 17.6700)

The crossbar is one 8:1 port select, so all 1,536 tap nets cross the window's east edge
before they narrow to 192. With the window below the despread that edge was 31.3 um
long, about 1,390 usable horizontal tracks on M2, M4 and M6, fewer than the nets that
cross it. An M5 strap pair at x = 39.2 um takes further M2 and M4 capacity there.

Change. The despread and the window were placed side by side, both the full height of
the tile under the pin band, so the window's east edge became 86.4 um long (about
3,800 tracks). Crossbar, lanes, outline, utilization and pins were unchanged.

.. image:: tile_place_c.png

.. list-table::
   :header-rows: 1

   * - figure
     - run b
     - run c
   * - overflow M2 / M4 / M6 / total
     - 19 / 56 / 20 / 95
     - 0 / 0 / 0 / 0
   * - global-route wirelength
     - 310,357 um
     - 282,856 um
   * - setup WNS / TNS at SS, placed
     - +0.5 / 0 ps
     - -40.7 / -154.4 ps
   * - hold WNS at SS, placed
     - +12.1 ps
     - +10.9 ps
   * - SLVT
     - 0.6%
     - 1.5%

The overflow cleared, but the despread's one-cycle product path (``beat_reference`` to
``u_despread/imag_times_real[19]``, about 22 levels) lost its margin in the narrower
despread region. The clock tree stage then stopped in legalization:

::

   [ERROR DPL-0036] Detailed placement failed

The port register ``beat_reference[1]``, which belongs to no region, had been pulled
47 um down the new 1.62 um gap between the despread and the window, and no legal site
was left for it once the hold buffers went in.

What follows: the despread's product and cover-sum stages need another pipeline stage,
and the despread's port registers should join its group, before the side-by-side shape
is tried again. Run b's floorplan stays, with its overflow listed as open.
