Tile placement, run d
=====================

``chest_tile`` through the clock tree at commit db3f03a, eight threads. Only the
regions changed from run b: the despread now spans the full width of the west part
(46.6 um) over one region that holds both the window and the crossbar.

.. image:: tile_place_d.png

Diagnosis. In run b the crossbar had a column of its own, so all 1,536 tap nets left
the window through its 31.3 um east edge before the 8:1 selects narrowed them to 192
per lane, and that edge overflowed (runs ``tile_place_b`` and ``tile_place_c``). With
the window and the crossbar in one region, each select is placed among the eight tap
bits that it takes, and only the 768 lane operands and the select lines leave the
region. The despread keeps the shape that met timing in run b, about as wide and a
little shorter, so its product and cover-sum paths did not lengthen as in run c.

::

   despread   INCLUSIVE    1.08   40.77   47.68   87.48  cells  1368.3 um2  density 0.63
   window     INCLUSIVE    1.08    1.08   47.68   39.15  cells  1040.3 um2  density 0.59
   Total          1313061        314672           23.96%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 252845 um

.. list-table::
   :header-rows: 1

   * - figure
     - run b
     - run d
   * - overflow after placement (M2 / M4 / M6)
     - 19 / 56 / 20
     - 0 / 0 / 0
   * - global-route wirelength
     - 310,357 um
     - 252,845 um
   * - setup WNS / TNS at SS, placed (ideal clocks)
     - +0.5 / 0 ps
     - +0.6 / 0 ps
   * - setup WNS at SS after the clock tree
     - +4.5 ps
     - +5.9 ps (SS and FF loaded together)
   * - utilization after the clock tree
     - 59.3%
     - 59.1%

The worst setup paths are still the despread's one-cycle products and cover sums
(about 24 gate levels, for example ``imag_times_imag[24]`` to
``port_accumulator[0].term_real[17]`` at +0.6 ps), so that stage keeps no margin for
routing. This floorplan is kept.
