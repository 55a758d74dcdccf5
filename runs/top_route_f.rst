Top route, run f
================

The top's detailed route done again on the global route of run top_route_e, at commit
a6c0b04, with ``make top-final top-gds``: the stages before it were current and were not
run. It closes the last slew miss of run top_route_e, one net (net5851) that ran 121 um
on M2 and took 364.8 ps at SS against 320 ps.

Cause
-----

The layer capacitance that the global-route repairs use was fitted to the extraction
over all nets, and on M2 it is within 4% of the kit's value. A long M2 run beside other
M2 wires carries more coupling than that average. On run top_route_e the global-route
estimate gave net5851 26.0 fF and 255.8 ps, so the repair left it. The extraction gave
35.1 fF, 28.2 fF of it coupling, and 378.1 ps before the ECO swaps. The driver sets
little of it: a BUFx6f in its place would still give 328.5 ps (run top_eco_b).

The ratio of extracted to estimated slew was read for each of the 124 nets of run
top_route_e with 80 um or more of M2 on their guides: median 1.05, largest 1.48 (net5851),
next 1.39. An incremental route on the routed database to add a repeater did not
converge (run top_eco_b), so the repeaters go in before the detailed route.

Fix
---

``flow/top/detail_route.tcl`` is the top's own detailed route stage. On the
global-route estimate at SS, a signal net with an M2 guide of 80 um or more whose
worst load slew is over 320 ps / 1.48 = 216.2 ps takes a ``BUFx4f_ASAP7_75t_L``
halfway between its driver and its loads' centre, if the setup slack at its driver is
at least 50 ps. The repeaters are legalized and their nets routed globally again before
the detailed route. The ECO stage went back to threshold swaps alone.

::

   repeater: route_repeater16409 on net5851, estimated at 255.8 ps, at 345.4 113.1 um
   repeater: 27 of 140 nets with 80.0 um of M2
   total displacement         45.8 u
   max displacement            7.6 u

No net was left without a repeater for its setup slack. After the repeaters the
estimate has no slew violation.

Stages
------

Detailed route at 14 threads (12 in run top_route_e): 11,703 markers after the first
pass, 1,351 after the second, 0 after the eighth pass, 85 minutes, 425,218 um (425,711 um
in run top_route_e). Fill 12 s, extraction 30 s.

ECO stage (extracted, func mode, SS and FF)::

   worst slack max 16.0
   worst slack min 0.4
   place5776/A                           320.00  320.97   -0.97 (VIOLATED)
   eco: hold pass 1, 1 endpoints under 1.0 ps, 0 cells slower
   eco: threshold swaps: 0 for hold, 0 for setup, 1 for slew; SLVT 1035 of 34940 cells

On the final database and SPEF at SS, net5851's loads take 68.3 ps from their repeater,
whose input takes 79.5 ps. The worst input slew of the top is 297.6 ps
(``place5797/A``).

Sign-off
--------

``signoff run signoff/chest_top.toml -j 14 --record`` with the six slew rows removed
from ``signoff/pending``:

::

   PASS  electrical   13 of 13 items passed, 436 s
   PASS  slack        36 of 36 items passed, 442 s
   PASS  clocks       16 of 16 items passed, 1119 s
   PASS  power        4 of 4 items passed, 1138 s
   PASS  lvs          7 of 7 items passed, 1633 s
   PASS  ir           2 of 2 items passed, 1835 s
   PASS  drc          3 of 3 items passed, 3654 s
           note: the deck ran on 240 of the die's 1200 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=255.93 period_ns=1 setup_slack_ns=0.015951 hold_slack_ns=0.000359 ...
   SIGNOFF PASS chest_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +15.95 ps at SS and hold +0.36 ps at FF, both in func mode. The drop is 9.31 mV
on VDD (1.33%) and 8.94 mV on VSS (1.28%) at 255.93 mW. The top's rows of
``runs/signoff.csv`` stand as this run recorded them. The sign-off of release 1.0 (run
make_signoff_b) gave the same figures and left them unchanged.

The project's checks on the same folders:

::

   make flat-timing       PASS  func setup SS +3.5 ps, func hold FF +0.4 ps,
                                shift hold FF +4.0 ps, shift setup SS +433.8 ps
   make check-clock-tree  PASS  core_clk insertion 587.0 ps, limit 595 ps
                          PASS  core_clk skew 83.8 ps, limit 100 ps (59.8 ps at FF)
                          PASS  fft_clk skew 37.9 ps, mean +15.2 ps from the core_clk mean (SS)
                          PASS  fft_clk skew 28.1 ps, mean -18.0 ps (FF)
   make check-ir-total    PASS: 0 of 18 rails over 21 mV at 1.25 times the virus's power
                          (worst 14.63 mV, u_tile0 VDD; spine 11.64 mV)
   make check-slvt        PASS  top: 0.05% SLVT of 34940 cells
   make check-utilization PASS  spine_utilization 0.277
   make check-floorplan   PASS (both levels)
   make scan-shift        PASS scan_shift

The flat worst setup path at SS (+3.5 ps) lies inside a tile, whose own sign-off margin
it is. ``make reset-x`` simulates the RTL, which did not change, and was not run again.
``make views-vs-flat`` on the same folders is reported in the integration notes.

.. list-table::
   :header-rows: 1

   * - class
     - run top_route_e
     - this run
   * - slew, net5851 at SS
     - 364.8 ps (4 pins over 320 ps)
     - 68.3 ps
   * - worst input slew at SS
     - 364.8 ps
     - 297.6 ps
   * - setup at SS (ECO stage, extracted)
     - +2.8 ps
     - +16.0 ps
   * - hold at FF (ECO stage, extracted)
     - +0.8 ps
     - +0.4 ps
   * - sign-off
     - SIGNOFF FAIL (electrical, this net)
     - SIGNOFF PASS, setup +15.95 ps at SS, hold +0.36 ps at FF
   * - flat clock insertion and skew at SS
     - 588.3 and 83.6 ps
     - 587.0 and 83.8 ps
   * - VDD and VSS drop, top alone
     - 9.31 and 8.94 mV
     - 9.31 and 8.94 mV
   * - detailed route
     - 86 minutes, 425,711 um
     - 85 minutes, 425,218 um

Not run: ``make signoff`` from a clean checkout. The tile was not rebuilt or signed off
again; its run tile_signoff_c is on the same GDS and RTL.

Layout and IR maps (0 to 21 mV), both rails:

.. image:: top_route_f.png
.. image:: top_route_f_ir_vdd.png
.. image:: top_route_f_ir_vss.png
