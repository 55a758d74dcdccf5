Runs
====

One row per run that decided something. Slack figures are at SS in func mode with 5%
OCV and the specification's uncertainties; before the clock tree they use ideal
clocks. Overflow is the global-route estimate after placement.

.. list-table::
   :header-rows: 1
   :widths: 14 9 9 12 8 8 8 9 7 16

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - :doc:`tile_place_a`
     - 2011857
     - tile
     - detailed placement
     - -66
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
   * - :doc:`tile_place_b`
     - bd9c60f
     - tile
     - detailed placement
     - +0.5
     - 0
     - +12.1
     - 95
     - not run
     - 5,772 um2 cells, core 9,931 um2
   * - :doc:`top_place_a`
     - e38aa04
     - top
     - detailed placement
     - +72.6
     - 0
     - +28.4
     - 0
     - not run
     - 4,841 um2 own cells, die 120,010 um2
   * - :doc:`tile_cts_a`
     - 8791f62
     - tile
     - clock tree
     - +4.5
     - 0
     - +15.0 (SS), +0.5 (FF)
     - not run
     - not run
     - 5,887 um2 cells
   * - :doc:`top_place_b`
     - 8791f62
     - top
     - detailed placement
     - +72.6
     - 0
     - +28.3 (SS), -12.9 (FF)
     - 0
     - not run
     - 4,841 um2 own cells
   * - :doc:`tile_place_c`
     - 8791f62 with changed regions
     - tile
     - detailed placement; clock tree failed
     - -40.7
     - -154.4
     - +10.9
     - 0
     - not run
     - utilization 58.5%
   * - :doc:`floorplan_check_a`
     - 10bc476
     - both
     - floorplan check on placed databases
     - 
     - 
     - 
     - 
     - not run
     - 
