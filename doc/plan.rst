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

Sizes
-----

The first estimates were 28,000 cells a tile and 14,000 of the top's own. Synthesis
gives 42,380 cells a tile, 5,327.5 um2 (runs ``tile_place_b`` and ``tile_eco_c``), and
24,060 of the top's own, 3,938 um2 (runs ``top_route_b`` and ``top_route_c``). The
earlier RTL of run ``top_place_a`` gave 23,948 for the top. The specification plans 56,000 cells
for the tile and 28,000 for the top, and sign-off holds the synthesized cells without
buffers and ties to 1.5 times these: 39,302 against 84,000 for the tile (run
``tile_eco_c``) and 22,521 against 42,000 for the top (run ``make_signoff_a``).

The tile's figures are those of its synthesis report, which keeps every unit as a
module of its own:

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 8 10 46

   * - module
     - copies
     - cells
     - flops
     - area (um2)
     - what sets the size
   * - ``chest_despread``
     - 1
     - 11,490
     - 623
     - 1,322.9
     - eight 12 x 8 products a beat (one complex product per symbol) in one cycle,
       four 22-bit four-operand cover sums, and sixteen 23-bit port accumulators with
       their rounding and saturation
   * - ``chest_mac_lane``
     - 4
     - 5,091 each
     - 583 each
     - 640.8 each
     - a 192-bit tap buffer and a 60-bit coefficient buffer, 42 bits of six-way
       operand select, six 16 x 4 partial products, two 26-bit product sums and two
       28-bit accumulators
   * - ``chest_tap_window``
     - 1
     - 4,183
     - 1,792
     - 671.7
     - seven bins (six taps and the staging bin) of eight ports at 32 bits
   * - ``chest_est_pack``
     - 1
     - 3,639
     - 675
     - 476.9
     - a queue of eight 64-bit words with their slots, the held low half and the
       output registers
   * - ``chest_xbar``
     - 1
     - 2,372
     - 0
     - 238.0
     - one 192-bit 8:1 port select, shared by the lanes
   * - ``chest_tile``
     - 1
     - 332
     - 161
     - 54.9
     - the port registers
   * - total
     -
     - 42,380
     - 5,583
     - 5,327.5
     -

The despread and the lanes make three quarters of the tile's cells, and the window
holds a third of its flops. Four MAC lanes are kept. Three would bring the tile to
about 37,300 cells, but an eight-layer 273-PRB occasion would then take
8 x 819 x 48 / 3 = 104,832 cycles, beyond the specification's 80,000.

The top is synthesized flat, so its logic cells carry no unit name. Its 8,034 flops,
a third of its cells, are counted by unit from their register names in the
synthesized netlist of run ``top_route_c``, which is that of run ``top_route_b``:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - unit
     - flops
     - content
   * - ``chest_in_fifo`` (8)
     - 3,585
     - eight entries of 50 bits each, with the Gray pointers and their synchronizers
   * - ``chest_merge``
     - 1,785
     - the 256-bit chain stages along the spine, the realignment at the east end and
       the output skid buffer
   * - ``chest_cfg_parser``
     - 1,436
     - two configuration sets: class segments (736), Gold c_init (248), Zadoff-Chu
       steps (256), port maps, offsets and band limits, and the held coefficients
   * - ``chest_bcast``
     - 517
     - the sample (384), reference, task and coefficient registers beside the SRAMs
   * - ``chest_ref_seq``
     - 430
     - the Gold and Zadoff-Chu generators and the word packing
   * - ``chest_sched``
     - 258
     - sample, window and task issue, the task queue and the credits
   * - resets
     - 23
     - the reset synchronizers and distribution registers, the port enable and the
       abort
   * - total
     - 8,034
     -

The flops and the 160 clock gates take 2,382 um2, 60% of the top's cell area
(synthesis report of run ``top_route_c``), so most of the top is storage.

Tile ports
----------

Every tile input is registered next to its pin and every output comes from a
register, so each boundary path is one flop-to-flop hop. ``scan_en`` is the exception:
it is a static net, buffered and never registered. ``TASK_LANE_W`` is the width of a lane
number, 2 for ``MAC_LANES`` = 4.

A boundary hop has one 1,000 ps cycle, split into 550 ps on the top's side (clock to
output and spine wire), 380 ps on the tile's side and 70 ps held back for the clock
offset between the levels and OCV on the clock paths that the two ends do not share.
The tile's constraints therefore put 620 ps outside each of its ports in func mode. The
tile's clock to output at SS was 374 ps at the smallest load (run ``top_place_b``).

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

Reference generation
~~~~~~~~~~~~~~~~~~~~

``chest_ref_seq`` registers each commit and starts the set's reference in the next
cycle in which the generator is idle, so a commit that meets a generator still busy
with the set before it waits. The two reference memories are single-ported, and a read
and a write of one memory never share a cycle.

* A Gold reference fills the memory of its own set, one word of 16 values for both
  symbols a cycle, after skipping 1600 + 2 ``REF_OFFSET`` bits of the sequence: 2-bit
  steps for ``REF_OFFSET`` mod 16, then steps of 1,024, 64 and 32 bits, each a fixed
  linear map of the 31-bit x1 and x2 registers. With ``LOW_PAPR`` the two CDM groups
  share x1 and the skip, each has its own x2, and their words alternate. At 273 PRBs and
  ``REF_OFFSET`` 4095 this takes 15 + 18 + 2 x 103 cycles. The longest skip, 15 + 24
  cycles, is at ``REF_OFFSET`` 3807. The skip writes no memory, so it runs while a
  Zadoff-Chu occasion still samples, and only the words wait for that occasion's last
  sample beat.
* A Gold occasion takes its first sample beat once the first two words of both groups
  are written, and reads its memory while the rest are written. The generator writes
  only in cycles in which the scheduler allows no take on that memory, a word in one
  such cycle or in two with ``LOW_PAPR``, and each take waits until the word after its
  own is written, decided a cycle ahead. The first beat is decided while the occasion
  before may still read the other set, so it waits for the generator's word count
  alone. The takes read a new word every 32 beats. While they follow the arrivals, with
  few layers until the estimate memories fill, a take can wait two to four cycles at
  each new word, which the input FIFOs absorb.
* A Zadoff-Chu reference fills both memories, seven phases of each symbol a word, one
  word every seven cycles, and starts once the occasion before has taken its last
  sample beat. Its occasion takes the first sample beat once the word that the beat
  reads and the word after it are written. While the generator runs, no take shares a
  cycle with a write, and each take waits until the word after its own is written,
  both decided a cycle ahead. The generator makes a phase a cycle and the takes read
  at most two phases in four cycles, so only the first takes wait for words.
* A reference of either kind whose occasion an FFT reset aborts is left unfinished once
  a commit waits behind it. Its set is read again only after its next commit, which
  writes it anew.

A 273-PRB eight-layer occasion takes the lanes' 78,624 cycles, about 266 more for the
window fill of each pass, and up to about 830 more when the next set is written in one
burst of all its 557 beats on stream 0, since the streams are taken in lockstep and
stream 0's samples wait behind the burst. A Gold occasion whose samples follow its
``COMMIT`` directly waits at most about 45 cycles for its skip and first words, and no
other reference waits, which leaves about 250 cycles against the limit of 80,000
(interface specification, Rate; rate case D of ``test=full``).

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

Insertion and skew budget
~~~~~~~~~~~~~~~~~~~~~~~~~

The 595 ps of insertion and the 100 ps of skew are shared out between the levels:

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 44

   * - part of the tree
     - insertion
     - skew
     - measured at SS
   * - top, from the port to the tile clock pins
     - 330 ps
     - 40 ps over its own registers
     - tile pins at 304.4 to 325.4 ps after routing, on the flow's extraction (run
       ``top_route_i``), own registers at 468.7 to 553.0 ps flat (run
       ``make_signoff_e``)
   * - tile, from its clock pin to its registers
     - 220 ps
     - 40 ps
     - 175.1 to 214.7 ps from the first clock cell, spread 39.5 ps (run ``tile_eco_c``)
   * - between the levels
     -
     - 20 ps
     -
   * - balancing the top's registers to the tiles
     - 45 ps
     -
     -
   * - every core_clk register, flat
     - 595 ps
     - 100 ps
     - 461.0 to 553.0 ps, skew 92.0 ps (``make check-clock-tree``, run
       ``make_signoff_e``, release 1.3); 496.9 to 585.9 ps, skew 89.0 ps in release 1.1
       (run ``make_signoff_c``)

The tile's share holds its deepest branch, the window's gated clock, which has six
stages (five BUFx12 and the gate) of 30 to 45 ps each (run ``tile_cts_a``). The top's
share holds the trunk of five repeaters up to 125 um apart and the column's tile root.
Each 120 um stage took 71 to 79 ps with the platform's wire estimate, and the tile pins
were reached at 361 ps (run ``top_cts_a``). The 45 ps that remain let the top's
registers of a column be delayed to the tiles' mean insertion behind the same tap.

After routing, flat at SS, the registers of release 1.3 arrive between 461.0 and
553.0 ps (mean 509.3 ps), and at FF between 285.8 and 353.9 ps, a skew of 68.2 ps.
The earliest are SRAM clock pins that climbed toward their tap, and the latest are
the top's own flops; the tiles' registers lie between 477.3 and 542.4 ps. The fft_clk
mean is 23.3 ps after the core_clk mean at SS and 7.6 ps before it at FF, with 23.5 ps
and 19.0 ps of skew (run ``make_signoff_e``). In release 1.3's first layout the
generator's gated flops reached 617.7 ps and the fft_clk mean lay 45.2 ps after the
core_clk mean at SS (run ``make_signoff_d``); release 1.1 gave 496.9 to 585.9 ps and
+25.7 ps (run ``make_signoff_c``).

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
The SRAM clock pins are taken off the clock before the tree is built. Each then gets a
buffer of its own beside the nearest leaf of an ungated register tree, on the leaf's
input net, because a 25 fF macro clock pin on the leaf itself put the pin 80 ps after
the registers' mean (runs ``top_cts_a`` and ``top_cts_b``). Once the tree is balanced,
each SRAM clock buffer moves up its branch toward the column tap, a stage at a time,
until the SRAM clock leads the registers that launch into it by enough for the 50 ps
hold check on its inputs. A write clock is judged on the write pins and a read clock on
the read pins. The lead at each stage is read from the early and late clock arrivals,
and the buffer stops where its pins keep 45 ps of hold above the 8 ps of uncertainty
(the 25 ps of SRAM uncertainty and 15 ps of margin that global route repairs to, and
5 ps for the estimate's change between the stages). It stops one stage early where
their setup would fall under 40 ps, or where the pin would arrive more than 85 ps
before the latest core_clk register at SS, since the 100 ps skew limit counts the SRAM
clock pins. It never climbs onto a delay stage's net or the tap, whose branches are
balanced. The SRAM's own clock-to-output of 218 ps keeps the read side clear of
hold. What the skew window leaves short is repaired by the kit's delay cells
(HB1xp67 to HB4xp67), which the platform bars elsewhere and which the hold repair of
the tree stage and of global route may use, one HB4xp67 giving the 40 to 50 ps that
took two to four BUFx2. On the tile's final views the window let ten of the twenty SRAM
clock pins move one stage and held the rest on their leaves (run ``top_route_g``). At the far end of its branch an SRAM was clocked up to 88 ps after the
registers that write it (run ``top_hold_a``), and in release 1.0 hold repair put 1,622
cells on the SRAM inputs (run ``top_hold_b``).

The top's scan chains are stitched a second time once the tree is built. Placement
stitched them along a serpentine before any leaf existed, so a hop could join flops of
two gated subtrees, and hold repair padded almost every SI pin of the top. Each chain
now takes the flops of one leaf in a row, so that most hops share a clock buffer. A
clock's leaves are cut by their centres into as many bands, north to south, as the
clock has chains, and each band is walked east along its northern leaves and back
west along the others, so that every chain starts and ends at its ports on the west
edge. Buffers that fed the old chains are removed, and timing is then repaired in a
stage of its own on the saved tree.

The tree builder meets every clock gate's clock pin at the same time, so a gate with a
deep tree of its own clocks its flops late, and one with a small tree clocks them
early. Before the balance, a gate whose flops' mean lies half a stage (13 ps) or more
after the other flops of its root takes its clock from a net higher up the builder's
tree, the one where the difference comes nearest to zero, each net being timed with the
gate on it. The reference generator's gate drives 423 flops through three levels of its
own. Its flops were the latest core_clk registers of the die, 617.7 ps at SS against
595 ps (run ``make_signoff_d``). Its clock now comes from two levels higher, where its
flops lie 10.1 ps after the root's others instead of 95.5 ps (run ``top_route_i``).

The three branches of a column are then balanced at SS by delay stages (LVT BUFx4,
about 26 ps each) ahead of the early ones: a gated branch arrives about 75 ps after an
ungated one (run ``top_cts_a``), and the tiles add their own mean insertion, which is
read from the tile's clock tree report. The stages are counted from the first one's
step, and a branch then left more than half a step from its target loses or gains a
stage, for up to three rounds. After the balance, each gate whose flops lie a stage or
more ahead of its column's tiles gets delay stages in front of its clock pin.

The fft_clk tree is built in the same way from its own port, and its ungated flops are
balanced to its gated ones. The whole tree is then delayed to the mean arrival at
every core_clk register, the tiles' included, each tile's registers counting at its
clock pin plus the tile's mean insertion, late at SS and early at FF, from the tile's
reports. The delay stages are cells and much of the core_clk trunk is wire, so the
offset of the two means differs between the corners: +45.2 ps at SS and +4.5 ps at FF
in run ``make_signoff_d``, against 30 ps at each. The stages are therefore set where the
sum of the SS offset of the late arrivals and the FF offset of the early ones comes
nearest to zero, where the worse of the two is near its smallest.

The tree is built and balanced on the placement estimate, in which clock wires take a
resistance of 0.0146 kohm/um and M5's capacitance. The trunk routes on M6 and the trees
on M4 to M7. On run ``top_route_h``'s routed top this resistance put the tiles' clock
pins within 4 ps of their extracted arrivals at SS, where M5's put them 17 to 24 ps
late.

The tree builder's leaves can span up to 71 um whatever its cluster diameter, so a
leaf whose loads span more than 40 um (width and height) is cut in two at the widest
gap along its longer side, and the far part gets a buffer of its own on the leaf's
input net. Each leaf buffer then moves to the centre of its loads. Every clock buffer,
clock gate and delay stage of the top is finally moved along its row to a site within
3.2 um of both supplies' straps, since the worst static drops of run ``top_route_b``
were clock buffers that legalization had left at row ends beside the SRAMs.

Floorplan
---------

Tile
~~~~

The tile's outline follows from its synthesized cell area at 54% starting utilization,
a low figure because the crossbar is wire-bound. The 5,327.5 um2 of cells (run
``tile_place_b``) need a core of 5,327.5 / 0.54 = 9,866 um2. At 1.25:1 with the long
side on the spine, the height is the square root of 9,866 / 1.25, 88.84 um, rounded up
to whole row pairs (0.54 um) so that the top can place mirrored copies on the same
tracks: 89.100 um. The width is 1.25 x 89.100 = 111.375 um, rounded up to a multiple of
0.432 um (8 sites and 9 M5 tracks): 111.456 um. The core then starts at 53.6%, and with
1.08 um margins the die is 113.616 x 91.260 um, or 10,368.6 um2 against the
specification's 10,420 um2 (run ``tile_eco_c``). The first estimate, about 3,600 um2 of
cells, had given about 92 x 73 um.

Every signal pin lies on the north edge on M5, west to east in data-flow order:
samples, reference, control, coefficients, clock and reset at the centre, estimates,
scan. The upper row of tiles is mirrored about x, so their pins face south onto the
spine.

Inside, the despread sits behind the sample and reference pins across the west part's
full width, and the window and the crossbar share one region below it. Each 8:1 select
of the crossbar is then placed among the eight tap bits that it takes, and only the
768 lane operands leave the region. With the crossbar in a strip of its own, all 1,536
tap nets crossed the window's edge and overflowed it (95 edges, run ``tile_place_b``,
and none in run ``tile_place_d``). The estimate packing takes a band under the estimate
pins, with the four lanes in exclusive fences below it. Every region is sized at 65%
density with 1.62 um channels between regions, so repair buffers have room. Taps stand
on a 25 um checkerboard, within the kit's 30 um.

After routing, the tile's cells and taps, without fill, must take at most 70% of its
core (the bar of the placed tile), and the top's cells and taps at most 50% of the
spine's free row area, which leaves room for the clock tree and the hold buffers at
the SRAM pins. The routed levels take 59.2% and 24.7% (runs ``tile_signoff_a`` and
``top_route_b``).

The grid uses M1 and M2 rails and M5 and M6 straps in pairs every 5.4 um. The M6
straps are the tile's supply pins, and the top's M7 straps land on them.

Top
~~~

Two rows of four tiles flank a spine along the die's width. Tile t (t = 0 to 3) is in
the lower row at column t in R0, and tile t + 4 above it in MX. The columns are 118.8
um apart, 22 pitches of the M7 supply straps, so the straps land on every tile's M6
pins at the same points, the points that feed the tile's own drop analysis. The
channels between the columns are 5.184 um wide and hold no rows (floorplan report of
run ``top_route_d``). At the 9.9 um channel of earlier runs four tiles took one landing
fewer on each VSS pin than ``u_tile0``. The spine height is set by the horizontal nets that cross it at its
worst cross-section, column 1 over the estimate SRAMs:

.. list-table::
   :header-rows: 1

   * - group
     - nets
   * - samples of six tiles, west to east
     - 306
   * - reference, task and coefficient broadcast
     - 109
   * - merge chain
     - 275
   * - configuration to the SRAMs
     - 74
   * - FIFO heads
     - 32
   * - resets, abort, credits and scan
     - 24
   * - total
     - 820

Each um of spine height carries 22.22 M2 tracks (six a row), of which a quarter are
usable beside the cell pins, and 20.83 M4 tracks, of which three quarters are left
after the global router's adjustment. Together that is o = 21.18 tracks a um, except
over the 37.6 um that the estimate SRAMs and their halos block. M6 passes over the
SRAMs too, with 15.62 tracks a um of which 65% are left after the supply straps and the
adjustment, v = 10.19 tracks a um. At a fill of 70% the 820 nets need 1,171 tracks, so
the height h must meet (h - 37.6) o + h v >= 1,171, which gives h = 62.7 um. The floor
of 65 um is higher and sets the spine: 65.34 um (242 rows, an even count), with 1,253
usable tracks filled to 65% (floorplan reports of runs ``top_place_a`` and
``top_route_b``). After placement 515 nets cross column 1, and global routing has no
overflow (runs ``top_place_a`` and ``top_route_b``).

The reference and coefficient SRAMs sit in the centre of the spine, with their pin
edges toward the sequencer and the broadcast logic. Each column holds the estimate
SRAMs of its two tiles and a merge stage. The FFT pins are on the west edge within the
spine, alternating M4 and M6, with ``core_clk`` on the spine's centre line, and the
detector pins are on the east edge. The die is 470.016 x 247.860 um, or 116,498 um2
against the specification's 120,600 um2 (run ``top_route_d``). Because the tiles are
wider than first planned, the farthest tile's coefficient pins are 218 um from the
coefficient banks instead of about 170 um, and the coefficient path to ``u_tile3``
takes 336 ps of its cycle when placed (run ``top_place_a``).

The broadcast buses have one register stage beside the SRAMs for all tiles. A second
sample register in each column, planned at first, is not built, and the
placement buffers that drive those buses into the far tiles are the top's slew misses
(run ``top_route_b``).

Supply
~~~~~~

Bumps stand at 48 um pitch over the whole outline, VDD and VSS alternating in a
checkerboard, 10 by 5. Each bump feeds its own net's M9 straps under its 16 um pad.
M9 (3 um) and M8 (2 um) straps of both nets interleave every 8 um per net, so every
pad covers two straps of each net. M7 straps of 0.544 um every 5.4 um per net land on
the tiles' M6 pins and on the spine's M6 straps, which meets the limit of 10.8 um
between landings over the tiles. The spine has M1 and M2 rails, M5 straps every
10.8 um and M6 straps every 5.4 um, and the SRAMs' M4 pins are joined by M5 straps.

The limit of 21 mV (3% of 0.70 V) holds at 1.25 times the virus's average power.
Static drop is linear in current, so at the virus's own power, where sign-off measures
it, the limit is 21 / 1.25 = 16.8 mV, or 2.4%. The levels' drops add, and the 2.4% is
shared out as follows:

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - part of the path
     - share
     - measured under the virus
   * - inside the tile, from the M7 landings to its cells
     - 0.4% (2.8 mV)
     - VDD 0.319% (2.23 mV), VSS 0.368% (2.58 mV), in the lanes (runs ``tile_eco_c``,
       ``make_signoff_b`` and ``make_signoff_c``)
   * - bumps to the tile pins and the top's cells
     - 2.0% (14 mV)
     - VDD 1.33% (9.29 mV) at ``u_est_mem7``'s supply pins, VSS 1.28% (8.94 mV) at
       ``u_est_mem2``'s (run ``make_signoff_c``; 9.31 and 8.94 mV in release 1.0, run
       ``make_signoff_b``);
       2.85% (20 mV) at an SRAM clock buffer
       before the SRAM rings (run ``top_route_b``)
   * - each tile's rails, both together, at 1.25 times
     - 21 mV
     - worst 14.63 mV, ``u_tile0`` VDD, and 14.17 mV, ``u_tile6`` VSS
       (``make check-ir-total``, runs ``make_signoff_b`` and ``make_signoff_c``)

Both levels stay within their shares, and every node of the die within the limit. The
top's power is 255.62 mW in run ``make_signoff_c``, the build of release 1.1, and was
255.93 mW in release 1.0 (run ``make_signoff_b``). It
counts each tile at the 19.79 mW of the tile's own sign-off, and the SRAMs only by
their typical-only models and the specification's estimates, so the top's power and
drop are estimates.

Configuration tag and abort trailers
------------------------------------

``CFG_TAG`` (address 0x03) is a 16-bit register of each configuration set. The parser
holds the two tags beside the set registers, written with a data-side enable and a
synchronous reset, with no clock gate of their own. At each occasion's first sample
beat the index of the set that the occasion binds (the pending set if one is pending,
else the set in use) and that set's tag, 17 bits, are taken from the parser and travel
east in three register stages beside ``start_delay``, the merge's three-stage copy of
the first beat. They enter a three-entry queue at the east end in the cycle in which
the merge counts the occasion as open. The trailer mux reads the queue head when a
trailer is built, and an entry is popped only when a trailer is transferred (tvalid,
tready and tlast), so a normal trailer that an FFT reset discards from the skid
register keeps its entry for the abort trailer that replaces it. Reading the head when
the trailer is built is right because a trailer is built only while no other trailer
waits in the output or skid register: normal trailers are at least 192 data beats
apart, and an abort trailer is built only when both registers are empty, one at a time.
The tag path is 138 flops: 32 tags, 51 in the stages, 51 in the queue and 4 of
pointers. The owed count's path back to the scheduler adds 3. Neither path needs a
timing exception.

The queue's depth is the bound of three occasions in flight that the interface
specification derives. Two rules of the merge and the scheduler hold that bound across
an FFT reset:

* An FFT reset behind a stalled detector returns the scheduler's slots while abort
  trailers are still owed. If new occasions started then, up to five would be in
  flight, the merge's two-bit counts would wrap, and after a second reset occasions
  would get no trailer. The merge therefore sends ``owed != 0`` back to the scheduler
  through three register stages, and the scheduler takes no first sample beat while it
  is set. The synchronized abort lasts at least 24 core_clk cycles, and the scheduler
  is held in reset for all of it, so it leaves reset with the count already in view.
  When the count reaches zero the last abort trailer has been built into the empty
  output register, so at most one aborted occasion is still in flight when new ones
  start.
* In the first cycle of an abort, a normal trailer can enter the skid register while
  the abort clears it. The merge counts such a trailer back into its open occasions,
  so its occasion is owed an abort trailer.

An abort trailer that replaces a built normal trailer, one in the skid register or one
entering it in the abort's first cycle, carries that trailer's drop counts. The merge
adds them back into its running counts, saturating at 65535, in the abort cycle from
the skid register, or a cycle later for a trailer that entered it then, which keeps
``m_axis_det_tready`` out of the counters. No trailer is built in either cycle. A
normal trailer that waits in the skid register when an abort arrives is discarded even
if the output drains in that cycle, so its occasion gets exactly one trailer.

Functional ECO
~~~~~~~~~~~~~~

The top is built with the tag from ``rtl/`` by its own run. The functional ECO scripts
(``flow/eco.mk``, ``flow/eco/``, ``eco/``, ``signoff/chest_top_eco.toml``,
``designs/chest_top_eco.json``) patch release 1.1's routed top with the configuration
tag. They are outside the build and CI and run at commit f3cab9d, where ``make
eco-final`` builds the patched top. The integration notes (Functional ECO) give the
recipe.
