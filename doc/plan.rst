Design plan
===========

Senica-CHEST is the uplink DMRS channel estimator of a 64-antenna base-station
baseband chip, built in ASAP7 at 1.0 GHz. It has two levels: ``chest_tile``, a hardened
partition placed eight times, and ``chest_top``, which holds the tiles, twelve SRAMs
and the shared logic. What is seen at the ports is specified in :doc:`interface`; this
chapter covers how the block is built.

Data flow
---------

The eight input streams cross from fft_clk to core_clk in ``chest_in_fifo``. Stream 0
also carries configuration, which ``chest_cfg_parser`` executes into two configuration
sets. ``chest_ref_seq`` generates the reference of a committed set into the reference
memory of that set (both memories for Zadoff-Chu) and converts reads to I/Q.
``chest_sched`` takes one sample beat from every stream at once, reads its reference,
and issues window and task commands. ``chest_bcast`` registers the sample, reference,
task and coefficient buses with the same depth to every tile.

Every tile runs the same commands on its own stream. ``chest_despread`` multiplies each
symbol by the conjugate reference and removes the time and frequency covers into eight
port accumulators, which give one raw estimate per port and bin. ``chest_tap_window``
keeps six bins of raw estimates and one staging bin. A task takes one lane, which
latches the six taps of the layer's port through ``chest_xbar`` together with the
coefficient row, and steps through the taps in six cycles. ``chest_est_pack`` packs
two estimates into each word of the tile's estimate memory. ``chest_merge`` reads the
estimate memories along the spine and sends one beat per antenna and bin.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - level
     - module
     - function
   * - top
     - ``chest_top``
     - ports, instances, reset distribution
   * - top
     - ``chest_in_fifo``
     - eight entries of 50 bits, Gray pointers, fft_clk to core_clk
   * - top
     - ``chest_cfg_parser``
     - configuration beats, two register sets, coefficient writes, commit and set binding
   * - top
     - ``chest_ref_seq``
     - Gold and Zadoff-Chu generation into the reference memories, reads to I/Q
   * - top
     - ``chest_sched``
     - lockstep sample issue, window advance, task issue, estimate memory credits
   * - top
     - ``chest_bcast``
     - pipeline registers of the broadcast buses
   * - top
     - ``chest_merge``
     - estimate memory reads, output beats, trailer, output skid buffer
   * - tile
     - ``chest_tile``
     - ports and port registers
   * - tile
     - ``chest_despread``
     - conjugate reference multiply, TD-OCC and FD-OCC removal
   * - tile
     - ``chest_tap_window``
     - six bins by eight ports of raw estimates and a staging bin
   * - tile
     - ``chest_xbar``
     - port selection into each lane's operand buffer
   * - tile
     - ``chest_mac_lane``
     - operand and coefficient buffers, multiplier, accumulator, rounding
   * - tile
     - ``chest_est_pack``
     - two estimates to a word, write address
   * - both
     - ``chest_sram_256x64``, ``chest_sram_128x64_1r1w``, ``chest_clock_gate``,
       ``chest_sync``, ``chest_reset_sync``
     - wrappers of the macros, the ICG cell and the synchronizer flops

Tile ports
----------

Every tile input is registered next to its pin and every output comes from a
register, so each boundary path is one flop-to-flop hop. ``scan_en`` is the exception:
it is a static net, buffered and never registered. ``TASK_LANE_W`` is the width of a lane
number, 2 for ``MAC_LANES`` = 4.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - function
   * - ``core_clk``
     - in
     - core clock
   * - ``core_rst_n``
     - in
     - synchronous reset, active low, registered at the pin
   * - ``re_valid``
     - in
     - a sample beat is present
   * - ``re_sub[1:0]``
     - in
     - subcarrier s of the beat within its bin
   * - ``re_data[47:0]``
     - in
     - the sample beat, as at the stream
   * - ``ref_data[31:0]``
     - in
     - the beat's reference: [7:0] symbol 0 I, [15:8] symbol 0 Q, [23:16] symbol 1 I,
       [31:24] symbol 1 Q
   * - ``ctl_advance``
     - in
     - shift the window by one bin, taking the staging bin
   * - ``ctl_zero``
     - in
     - with ``ctl_advance``: take a bin of zeros instead of the staging bin
   * - ``ctl_task_valid``
     - in
     - a task starts
   * - ``ctl_task_lane[TASK_LANE_W-1:0]``
     - in
     - the lane that takes it
   * - ``ctl_task_port[2:0]``
     - in
     - the port whose taps it latches
   * - ``ctl_task_layer[2:0]``
     - in
     - its layer
   * - ``ctl_task_last``
     - in
     - it is the last task of its bin
   * - ``ctl_task_slot[4:0]``
     - in
     - the estimate memory slot of its bin
   * - ``coef_data[59:0]``
     - in
     - the task's coefficient row, w_i at [10i+9:10i]
   * - ``est_wdata[63:0]``
     - out
     - estimate word: [31:0] layer 2j, [63:32] layer 2j + 1, each Q in the upper half
   * - ``est_waddr[6:0]``
     - out
     - 4 x slot + j
   * - ``est_wen``
     - out
     - write
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan chains

Tile command timing
~~~~~~~~~~~~~~~~~~~

Times below are pin cycles: the cycle in which a command is present at the tile's
input pins. The tile aligns its internal pipelines so that these rules hold.

* A task in pin cycle T latches the window as left by every advance in pin cycles
  before T. An advance in the same cycle as a task does not affect it.
* A task's coefficient row is at ``coef_data`` in the same pin cycle as
  ``ctl_task_valid``. At most one task starts per cycle.
* A lane takes a new task no earlier than six cycles after its previous one.
* A bin whose last beat (``re_sub`` = 3) is in pin cycle t can be taken by an advance
  in pin cycle t + 4 or later. The last beat of the next bin may come no earlier than
  the pin cycle of that advance minus 3, so that the staging bin is never overwritten
  before it is taken.
* A bin's first beat (``re_sub`` = 0) clears the port accumulators.
* The tile writes four words for every bin that has tasks, j = 0 to 3 in order, once
  both of their layers are known or known to be absent; words and halves of layers at
  or above the bin's last task are 0. The words of one bin are written before any word
  of the next. The write of word 3 shows that the bin is complete in every tile,
  because all tiles run in lockstep.

Inside the tile a bin's last beat in pin cycle t writes the staging bin at the edge
that ends cycle t + 4, and an advance in pin cycle A shifts the window at the edge that
ends A + 1. A task in pin cycle T loads its lane's buffers at the edge that ends T + 1.
An estimate word appears at ``est_*`` in pin cycle T + 14, where T is the pin cycle of
the task that completes it, and further words of the bin follow in consecutive cycles.
``chest_est_pack`` queues up to eight finished words, because a bin with one or two
layers can finish faster than four words a bin are written, and an assertion guards the
queue against overflow. A command is taken only when ``core_rst_n`` is high in the same
pin cycle.

Coefficient path
~~~~~~~~~~~~~~~~

The path is fixed at four cycles and never stalls. Edge 0 registers the row address
into the coefficient SRAM. Edge 1 registers the row in the broadcast register beside
the SRAM. Edge 2 registers it in the tile's input register, together with the task
command. Edge 3 loads the lane's coefficient buffer, and the crossbar, selected by the
registered task port, loads the operand buffer at the same edge, so tap i always meets
coefficient i. Edge 4 puts coefficient 0 and tap 0 into the multiplier's operand
registers. The multiplier has two stages, and the accumulator is one 28-bit adder with
its clear mux between two registers.

Resets
------

Each raw reset passes a three-stage ``chest_reset_sync`` in each clock domain, so both
domains see both resets. Every flop is reset synchronously, because ASAP7 has no scan
flop with an asynchronous reset. The core reset reaches the tiles through two
distribution registers and the tile's pin register.

* The write side of each FIFO is in reset while either synchronized reset is seen in
  fft_clk, and the read side while either is seen in core_clk. A side clears its
  pointer only while it also sees the other side in reset, so neither side ever sees
  the other's Gray pointer jump.
* ``s_axis_fft<t>_tready`` is the AND of the FIFO's not-full flag and a port enable
  register in fft_clk, which the second stage of either fft_clk synchronizer clears.
  ``m_axis_det_tvalid`` comes from the output register, which the second stage of the
  core_clk synchronizer clears. Neither port is driven by a raw reset.
* A reset of the FFT domain alone reaches the core through its core_clk synchronizer
  as an abort: the scheduler and the tiles are reset, the merge completes an offered
  beat and sends the trailer with abort = 1, and the configuration is kept.
* Every stream discards beats up to its restart marker after either reset.

Minimum reset length: the assertion needs three stages of the slower clock in each
domain (4.1 ns), then two distribution registers and the tile pin register before the
last tile flop sees it, three core_clk cycles (3 ns). The two FIFO sides must then
overlap in reset for the pointer handshake, which needs a further three stages of
fft_clk (4.1 ns), and the abort must clear the lanes' six-cycle task pipeline (6 ns).
That is 17.2 ns, and the specified 18 fft_clk cycles (24.4 ns) leave 7 ns of margin.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - ``core_clk``
     - ``core_clk``, mid-west
     - 1.000 ns
     - 10 ns
   * - ``fft_clk``
     - ``fft_clk``, west
     - 1.3563 ns (737.28 MHz), asynchronous
     - 10 ns

Setup uncertainty is 30 ps and hold 8 ps in every mode, and OCV is 5%. The modes are
``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (both 1, both clocks at
100 MHz from their own ports). The core_clk insertion from the port is at most 595 ps
at SS with at most 100 ps of skew over every core_clk register. The fft_clk tree is
balanced to the core_clk insertion, within 30 ps of the core_clk mean at SS and FF,
with at most 50 ps of skew over its own registers, because the FFT block that drives
the streams balances its own clock to the same insertion and a shorter fft_clk tree
would turn into a hold failure at the FFT block.

Clock trees
~~~~~~~~~~~

The tile's tree is built by the tree builder from its clock pin at the centre of the
spine edge, in LVT BUFx12 with clusters of up to 30 flops. Its clock gates are ICGx3.

The top's core_clk tree is built by the flow's own script. A root buffer at the
mid-west port drives repeaters along the spine's centre line to the middle of the die,
then two equal branches to the middles of columns 0 and 1 and of columns 2 and 3, and
from each two equal branches to the column taps, so every tap is behind five buffers
and 428 um of wire. Each tap drives three root buffers: the clock pins of the column's
two tiles, the tree of the top's ungated flops nearest to it and the tree of its clock
gates. The tree builder builds the trees below those roots and below each clock gate.
The SRAM clock pins are taken off the clock before the tree is built and hang on the
nearest leaf of an ungated register tree afterwards.

The three branches of a column are then balanced at SS by delay stages (LVT BUFx4,
about 26 ps each) ahead of the early ones: a gated branch arrives about 75 ps after an
ungated one, and the tiles add their own mean insertion, which is read from the tile's
clock tree report. The fft_clk tree is built in the same way from its own port, its
ungated flops are balanced to its gated ones, and the whole tree is then delayed to
the mean arrival at the core_clk registers.

Floorplan
---------

Tile
~~~~

The tile's outline follows from its synthesized cell area at 54% utilization, because
the crossbar is wire-bound. Synthesis gives 5,327.5 um2 of cells, so the core needs
9,866 um2; at 1.25:1 with the long side on the spine this is 111.456 x 89.100 um of
core and, with the rows' margins, a die of 113.616 x 91.260 um. Every signal pin lies
on the north edge on M5, west to east in data-flow order: samples, reference, control,
coefficients, clock and reset at the centre, estimates, scan. The upper row of tiles is
mirrored about x, so their pins face south onto the spine.

Inside, the despread sits behind the sample and reference pins across the west part's
full width, and the window and the crossbar share one region below it. Each 8:1 select
of the crossbar is then placed among the eight tap bits that it takes, and only the
768 lane operands leave the region; with the crossbar in a strip of its own, all 1,536
tap nets crossed the window's edge and overflowed it. The estimate packing takes a
band under the estimate pins, with the four lanes in exclusive fences below it. Every
region is sized at 65% density with 1.62 um channels between regions, so repair
buffers have room. Taps stand on a 25 um checkerboard, within the kit's 30 um.

After routing, the tile's cells and taps, without fill, must take at most 70% of its
core (the bar of the placed tile), and the top's cells and taps at most 50% of the
spine's free row area, which leaves room for the clock tree and the hold buffers at
the SRAM pins.

The grid uses M1 and M2 rails and M5 and M6 straps in pairs every 5.4 um. The M6
straps are the tile's supply pins, and the top's M7 straps land on them.

Top
~~~

Two rows of four tiles flank a spine along the die's width. Tile t (t = 0 to 3) is in
the lower row at column t in R0, and tile t + 4 above it in MX. The columns are 9.936 um
apart, which leaves channels without rows. The spine height is set by the horizontal
nets that cross it at its worst cross-section, column 1 over the estimate SRAMs:

.. list-table::
   :header-rows: 1

   * - group
     - nets
   * - samples, west to east
     - 306
   * - reference, task and coefficient broadcast
     - 109
   * - merge chain
     - 275
   * - configuration to the SRAMs
     - 74
   * - FIFO heads
     - 32
   * - other
     - 24
   * - total
     - 820

Per um of height the spine offers 22.2 M2 and 20.8 M4 tracks, of which a quarter and
three quarters are usable past the cell rows, outside the 37.6 um that the SRAMs block,
and 15.6 M6 tracks at 65% past the grid. At a fill of 70% the 820 nets need 62.7 um, so
the plan's floor of 65 um sets the height: 65.34 um, or 242 rows, with 1,253 usable
tracks filled to 65%. Placement leaves 515 nets across column 1.

The reference and coefficient SRAMs sit in the centre of the spine, with their pin
edges toward the sequencer and the broadcast logic. Each column holds the estimate
SRAMs of its two tiles and a merge stage. The FFT pins are on the west edge within the
spine, alternating M4 and M6, with ``core_clk`` on the spine's centre line; the
detector pins are on the east edge. The die is 484.176 x 247.860 um. Because the tiles
are wider than planned, the farthest tile's coefficient pins are 218 um from the
coefficient banks, against the 170 um that the plan assumed; the coefficient path to
``u_tile3`` takes 336 ps of its cycle when placed.

Supply
~~~~~~

Bumps stand at 48 um pitch over the whole outline, VDD and VSS alternating in a
checkerboard, 10 by 5. Each bump feeds its own net's M9 straps under its pad. M9 (3 um)
and M8 (2 um) straps of both nets interleave every 8 um per net. M7 straps of 0.544 um
every 5.4 um per net land on the tiles' M6 pins and on the spine's M6 straps, which
meets the limit of 10.8 um between landings over the tiles. The spine has M1 and M2
rails, M5 straps every 10.8 um and M6 straps every 5.4 um, and the SRAMs' M4 pins are
joined by M5 straps.

The limit of 21 mV (3% of 0.70 V) holds at 1.25 times the virus's average power.
Static drop is linear in current, so at the virus's own power it is 2.4%. The levels'
drops add, and the 2.4% is shared out as 0.4% (2.8 mV) inside the tile and 2.0% (14 mV)
from the bumps to the tile pins and the top's cells.
