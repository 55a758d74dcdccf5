Top sign-off, run g
===================

``signoff run signoff/chest_top.toml -j 6`` on the final top of run ``top_route_g``,
the first sign-off of the top built with the new clock tree stage, and the project's
checks on it. The build folder's stage stamps equal those of commit 625ff10, so this is
what that commit builds; the tile beside it is the tile of run ``top_hold_b``, whose
sign-off gave SIGNOFF PASS with 28 checks. The run was not given ``--record``, and it
shared the machine with the tile build of run ``make_signoff_c`` and with the router
runs of run ``top_markers_a``.

Sign-off
--------

::

   PASS  slack        36 of 36 items passed, 235 s
   PASS  clocks       16 of 16 items passed, 577 s
   PASS  ir           2 of 2 items passed, 1158 s
   PASS  lvs          7 of 7 items passed, 1003 s
   PASS  routing      6 of 6 items passed, 1031 s
   PASS  drc          3 of 3 items passed, 4903 s
           note: the deck ran on 240 of the die's 1200 windows; --seed draws others
   FAIL  record       19 of 20 items passed, 0 s
           fail cell_area_um2: 5308.9, recorded as 5712.2 (within 114)
   SIGNOFF FAIL chest_top (not signed off): 29 passed; failed: record; not applicable:
   frozen, antenna, rebuilt, faults

The one failure is the record check: ``runs/signoff.csv`` holds release 1.0's figures,
and the cell area fell by 403 um2, more than the 2% that the check allows. A run with
``--record``, as ``make signoff`` gives it, writes the new figures instead. Every other
check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``make_signoff_b``)
     - run g
   * - setup, worst (func, SS)
     - +16.0 ps
     - +1.6 ps (``u_ref_seq.target_set`` from ``coef_read``)
   * - hold, worst (FF)
     - +0.36 ps
     - +7.4 ps (``u_ref_seq.g_symbol[1].pack[26]/SI``)
   * - worst slew at SS
     - 297.6 ps
     - 315.4 ps at ``segment_class[5]/SI`` (limit 320 ps)
   * - placed cells, cell area
     - 5,712.2 um2
     - 29,451 cells, 5,308.9 um2
   * - hold cells in the final netlist
     - 7,711 at global route
     - 2,261 (all from global route and the tree stage; the ECO adds none)
   * - wire length
     - 425,218 um
     - 431,424 um
   * - power under the virus at TT
     - 255.93 mW
     - 255.62 mW
   * - the top's own cells: clock, registers, combinational
     - 14.1 mW: 3.9, 5.5, 4.7
     - 13.78 mW: 3.91, 5.53, 4.34
   * - hold cells' power (in combinational)
     - not measured
     - 0.299 mW, 2.2% of the top's own
   * - static IR drop, VDD
     - 9.31 mV (1.33%) at u_est_mem7
     - 9.29 mV (1.33%) at u_est_mem7
   * - static IR drop, VSS
     - 8.94 mV (1.28%) at u_est_mem2
     - 8.94 mV (1.28%) at u_est_mem2

The hold cells' power is the sum over the ``hold<N>`` instances of the sign-off's
per-instance power table (``power/instances.tsv``), split by ``scripts/hold_power.py``.
Release 1.0's top has no such table on this machine, so its hold cells' share is not
known; its combinational power, which holds them, was 4.7 mW.

Static IR drop of the top under the virus at TT, drawn by ``scripts/ir_map.py`` from
the run's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, blue for no drop and red
for the net's worst. The layout is that of run ``top_route_g`` (its picture).

.. image:: top_signoff_g_ir_vdd.png

.. image:: top_signoff_g_ir_vss.png

Project checks
--------------

Each was run with ``make`` in the same build folder after the sign-off, on its outputs
(12:04 to 12:40):

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0 (``make_signoff_b``)
     - run g
   * - ``make check-clock-tree``, SS
     - PASS: insertion 587.0 ps, skew 83.8 ps, fft_clk mean +15.2 ps
     - PASS: insertion 585.9 ps (limit 595), skew 89.0 ps (limit 100), fft_clk mean
       +25.7 ps (limit 30), fft_clk skew 34.7 ps
   * - ``make check-clock-tree``, FF
     - PASS: skew 59.8 ps, fft_clk mean -18.0 ps
     - PASS: skew 64.4 ps, fft_clk mean -10.5 ps, fft_clk skew 25.5 ps
   * - SRAM clock pins against the registers, SS
     - 
     - 510.1 to 544.5 ps, registers 496.9 to 585.9 ps
   * - ``make flat-timing``, func
     - setup +3.5 ps (inside a tile), hold +0.4 ps at FF
     - setup +1.6 ps at SS, hold +25.0 ps at SS and +6.7 ps at FF
   * - ``make flat-timing``, shift
     - hold +4.0 ps at FF
     - setup +447.8 ps at SS, hold +25.0 ps at SS and +6.8 ps at FF
   * - ``make check-ir-total``, 1.25 times the virus power (limit 21 mV)
     - 14.63 mV VDD (u_tile0), 14.17 mV VSS (u_tile6)
     - 14.63 mV VDD (u_tile0), 14.17 mV VSS (u_tile6); spine 11.61 and 11.17 mV
   * - ``make check-slvt``
     - tile 1.51%, top 0.05%
     - tile 1.51%, top 0.01% (4 of 29,451 cells)
   * - ``make check-utilization``
     - tile 59.4%, spine 27.7%
     - tile 59.4%, spine 25.8%
   * - ``make check-floorplan``
     - PASS
     - PASS
   * - ``make reset-x``
     - PASS
     - PASS
   * - ``make scan-shift``
     - PASS
     - PASS on this build's final databases (run ``top_route_g``)

Each check passed. The SRAM clock pins now arrive inside the registers' spread at SS,
which closes review finding C1 on this build; the fft_clk mean sits 25.7 ps from
core_clk's at SS, closer to its 30 ps limit than in release 1.0.
