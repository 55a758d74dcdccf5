Top clock tree, run a
=====================

``chest_top`` from its placed database (commit fdad5ac RTL, with the tile's views from
its clock tree stage) through the flow's own clock tree script, in four attempts on
the way to commit 6cea15e. Figures are at SS with the placement's parasitic estimate.

First attempt, repeaters every 60 um. The trunk from the mid-west port to the column
taps took 11 buffers and 422 ps, so the tiles' flops would have sat at about 630 ps
against the specification's 595 ps:

::

   column 0: tap 422.9, target 629.7, registers 602.3 with one stage, 26.6 ps a stage

The buffers' own delay dominated, so the repeaters were spaced up to 125 um apart,
which leaves five buffers to each tap and 361 ps to the tile clock pins (the plan gives
the top 330 ps). Each 120 um stage costs 71 to 79 ps with the platform's M5 estimate.

Second attempt, one root per column. With the top's flops and clock gates behind one
root, the gated flops arrived about 75 ps after the ungated ones of the same column
(column 1: 509 against 580 ps, fft_clk 494 against 576 ps), because the tree builder
does not balance a gated branch against a free one when it is given the nets. Hold
repair then ran out of buffers:

::

   [INFO RSZ-0046] Found 6142 endpoints with hold violations.
   [ERROR RSZ-0060] Max buffer count reached.

Third attempt, three roots per column (tiles, ungated flops, clock gates), each delayed
to the latest by LVT BUFx4 stages of about 26 ps:

::

   column 1 after: tiles 572.2 column 564.3 gates 559.8
   column 2 after: tiles 591.9 column 591.8 gates 597.2
   fft_clk after: core 572.7 fft 569.5

The hold endpoints before repair were then mostly the FIFO entries (3,181 of them),
which take the stream ports with no register between: a port's hold budget of 0 ps
counts from the mean clock arrival, and the gated entry flops sit 20 to 40 ps after
it at FF. The SRAM data pins need about 50 ps each. Repair with up to 60% of the
instances in buffers inserted 6,884 hold buffers and left -2.0 ps of hold at FF.
Setup was -57.4 ps at SS, on the enable of the merge's output clock gate, whose path
from ``m_axis_det_tready`` had taken four hold buffers.

Fourth finding, after routing. The clock buffers' output nets carried the buffers' own
names, and the SPEF reader took such a name for the cell (STA-1652), so 65 clock nets
lost their parasitics in flat timing and about 220 ps of insertion was hidden. The
clock tree script now gives each of those nets a ``_net`` suffix (this run's
database was built before that change).

.. list-table::
   :header-rows: 1

   * - figure
     - specification or plan
     - run a, third attempt
   * - insertion to the tile clock pins, SS
     - 330 ps (plan share)
     - 361 ps
   * - insertion over the top's registers, SS, min / mean / max
     - 595 ps max
     - 358 / 570 / 647 ps (the minimum is the tile pins)
   * - setup WNS at SS after repair (SS and FF loaded)
     - 0
     - -75.4 ps
   * - hold WNS at FF after repair
     - 0
     - -2.0 ps
   * - hold buffers
     -
     - 6,884

Open: the SRAM clock pins on the register tree reach 652 ps in the flat check, the
top's maximum insertion is over 595 ps, and the skew over every core_clk register
is 140.6 ps at SS before hold repair, against 100 ps.
