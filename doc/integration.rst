Integration notes
=================

Senica-CHEST sits between the FFT block, which drives its eight input streams, and the
detector, which takes its output stream into channel memory. These notes give what the
chip around it must provide and what it can rely on. Every measured figure names the
run that gave it. Runs ``top_route_d`` to ``top_route_f`` are built on the signed-off
tile, earlier runs of the top on the tile before its ECO round.

Neighbours
----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - neighbour
     - obligation
   * - FFT block
     - Drives ``s_axis_fft<t>_*`` from fft_clk within the port budgets below, with
       its registers clocked at this block's fft_clk insertion. Sends a restart marker
       on all eight streams after every reset of either domain, ahead of the next
       occasion. Sends ``tlast`` on the last sample beat of every occasion on every
       stream, and configuration on stream 0 only.
   * - detector
     - Takes ``m_axis_det_*`` from core_clk within the port budgets below, with its
       registers clocked at this block's core_clk insertion. Accepts the trailer beat
       (bin value 1023) that ends every occasion, and reads the abort flag in it.
   * - clock generation
     - Gives core_clk at 1.0 GHz and fft_clk at 737.28 MHz, asynchronous to each
       other, and both at 100 MHz in scan shift.
   * - reset control
     - Holds each raw reset low for at least 18 fft_clk cycles. Either reset may come
       alone and at any time.
   * - supply
     - Gives VDD and VSS on every bump of the block's outline, and nothing else feeds
       its grid.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 22 10 28

   * - clock
     - port
     - func
     - shift
     - mean arrival at the top's own registers, SS / TT / FF
   * - ``core_clk``
     - ``core_clk``, west edge, on the spine's centre line
     - 1.000 ns
     - 10 ns
     - 506.7 / 387.9 / 319.1 ps
   * - ``fft_clk``
     - ``fft_clk``, west edge
     - 1.3563 ns (737.28 MHz)
     - 10 ns
     - 496.2 / 367.3 / 291.7 ps

The arrivals are the mean clock arrival over the top's own registers, midway between
early and late, that the constraints take as the ports' reference. They were read with
the sign-off command's ``mean_clock_arrival`` from the top sign-off's layout, parasitics
and constraints of run ``make_signoff_f``, the build of release 1.4, one session a
corner. The core_clk insertion from the port is at most 595 ps at SS, and the FFT block
and the detector balance their own clocks to it. Every port budget
counts from the mean clock arrival at this block's port registers, so a neighbour
whose registers are clocked at that mean needs no latency term. A neighbour's register
clocked later than the mean loses the difference from the budget of the data that it
launches and from the hold margin of the data that it captures, and one clocked
earlier loses it the other way round. In release 1.0 the port registers of each clock
lay within 37.9 ps (core_clk, 282 registers) and 19.5 ps (fft_clk, 3,265 registers) of
their mean at SS, against 5% of the period (run ``make_signoff_b``); this figure has not
been measured again.

The fft_clk tree of this block is balanced to the core_clk insertion as well, so the
FFT block sees ``tready`` change at the same time as its own registers' clock. Flat
over every register after routing, the fft_clk mean is 4.7 ps before the core_clk mean
at SS and 28.3 ps before it at FF, against 30 ps. The core_clk insertion from the port
is 577.9 ps at SS against 595 ps, with 75.9 ps of skew at SS and 50.1 ps at FF against
100 ps (``make check-clock-tree``, run ``make_signoff_f``).

Resets
------

Both raw resets, ``core_rst_n`` and ``fft_rst_n``, are asynchronous and active low.
Either may be asserted and released at any time, alone or together, with no relation
to either clock, because each passes a three-stage synchronizer in each clock domain.
Inside the block the path from each reset port to its synchronizers is bounded to
1,000 ps and has no hold check.

* Each raw reset must stay low for at least 18 fft_clk cycles (24.4 ns). The plan
  derives this from the synchronizers, the reset distribution, the pointer handshake
  of the input FIFOs and the lanes' task pipeline, which need 17.2 ns.
* While either reset is low no stream accepts a beat (``tready`` is 0 from the third
  fft_clk edge), and while the core reset is low no output beat is offered
  (``m_axis_det_tvalid`` is 0 from the third core_clk edge).
* After the release ``tready`` rises within 16 fft_clk cycles. In the four-state reset
  simulation (``make reset-x``, commit 3a12458) it rose five fft_clk edges after the
  release.
* After every reset of either domain the FFT block must send a restart marker
  (``tuser`` and ``tlast`` both 1) on all eight streams before the next occasion and
  its configuration. Each stream discards everything up to its marker.
* A core reset drops the occasion in flight with no trailer and returns both
  configuration sets to their reset values. The coefficient banks keep their contents
  but must be written again before they are used.
* An FFT reset alone aborts the occasion in flight, which ends with a trailer whose
  abort flag is 1, and keeps the configuration, a pending commit included.

The outcome of each reset at the ports is specified in :doc:`interface` (Resets). The
bench covers each reset alone in mid-traffic with an access in the first cycle after
it (``test=core_reset``, ``test=fft_reset``) and forty resets of the minimum length,
alone and together, over successive cycles of a transfer between the clocks
(``test=reset_sweep``).

Port timing
-----------

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF. Delays
are outside the block and count from the mean clock arrival at its port registers.
Each minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 36 12 26 26

   * - ports
     - clock
     - func, maximum delay
     - shift, maximum delay
   * - ``s_axis_fft<t>_tdata``, ``_tvalid``, ``_tuser``, ``_tlast``
     - fft_clk
     - 610 ps input
     - 2,000 ps input
   * - ``s_axis_fft<t>_tready``
     - fft_clk
     - 610 ps output
     - 2,000 ps output
   * - ``m_axis_det_tready``
     - core_clk
     - 500 ps input
     - 2,000 ps input
   * - ``m_axis_det_tdata``, ``_tvalid``, ``_tuser``, ``_tlast``
     - core_clk
     - 500 ps output
     - 2,000 ps output
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - core_clk
     - 500 ps
     - 2,000 ps
   * - ``scan_in[21:20]``, ``scan_out[21:20]``
     - fft_clk
     - 500 ps
     - 2,000 ps
   * - ``core_rst_n``, ``fft_rst_n``
     - none
     - 1,000 ps to the synchronizers, no hold check
     - as in func
   * - ``scan_en``, ``test_mode``
     - static
     - held at 0
     - held at 1

Setup and hold at every port are met at SS, TT and FF in both modes (top sign-off in
run ``make_signoff_b``, the build of release 1.0). The worst of these paths, read from
the sign-off's list of each endpoint's worst path, are:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - check
     - slack
     - path
   * - input setup, func, SS
     - +16.4 ps
     - ``m_axis_det_tready`` to the enable of the merge's output clock gate
   * - input hold, FF (both modes)
     - +11.6 ps
     - ``s_axis_fft6_tdata[42]`` to its input FIFO entry
   * - output setup, func, SS
     - +34.9 ps
     - ``u_tile5/scan_out[1]`` to ``scan_out[5]``
   * - output hold, FF (both modes)
     - +40.8 ps
     - ``m_axis_det_tdata[101]`` register to its port

The SDC that the flow writes with the final database is the func mode's, with each
port's mean arrival resolved to a reference register pin. The constraint files of both
modes are under ``constraints/``.

Software
--------

Software writes a configuration set through stream 0 and commits it before the first
sample beat of the occasion that uses it. The sequence for each occasion is: the
occasion register, the port map, the reference parameters, the class segments of each
layer, the coefficient rows that the layers' classes use, then ``COMMIT``. One commit
per occasion is taken. Configuration beats that come after a commit and before the
next occasion's first sample beat are dropped, and their count is reported in the next
trailer. After a core reset the coefficient banks must be written again.

Power
-----

The block has one supply, VDD at 0.70 V nominal (0.63 V at SS), and VSS. Both are fed
only by the bumps over the block's outline: 10 by 5 bumps at 48 um pitch with 16 um
pads, VDD and VSS in a checkerboard, 25 of each. Each bump feeds its own net's M9
straps under its pad, and M8 and M9 carry nothing but VDD and VSS. The grid stage
writes the bump feed points (``make sources`` copies them under ``signoff/``), and the
IR analysis holds every bump at the ideal supply, so any drop ahead of the bumps is
outside the block's budget.

Under the power virus at TT the top draws 255.93 mW, with each of the eight tiles
counted at the 19.79 mW of the signed-off tile (run ``make_signoff_b``, the build of
release 1.0; the same in runs ``top_route_f`` and ``tile_signoff_c``).

The static drop is at most 21 mV per rail at 1.25 times the virus's average power,
which is 2.4% of 0.70 V at the virus's own power. The plan shares this out as 0.4%
inside the tile and 2.0% from the bumps to the tile pins and the top's cells.

Hot spots
~~~~~~~~~

The tables give the worst static drop of each part of a level under the virus and at
1.25 times its power, from the sign-off command's node voltages
(``scripts/ir_hot_spots.py`` on the runs' sign-off folders). Cells that draw no current (fillers and taps) are left
out.

In the tile the MAC lanes are the hot spot, as the specification expects, with the
estimate packing and the port registers close behind. The crossbar, the most congested
area, is not among the worst. The tile's grid was not changed for it, since its worst
drop, 2.58 mV on VSS, is within the tile's share of 2.8 mV (run ``tile_signoff_c``,
with setup +3.5 ps at SS and hold +6.2 ps at FF):

.. list-table::
   :header-rows: 1

   * - hot spot
     - VDD, tile_signoff_c (mV, x1 / x1.25)
     - VSS, tile_signoff_c (mV, x1 / x1.25)
     - worst node, last run
   * - lane[3].u_lane
     - 2.20 / 2.76
     - 2.58 / 3.23
     - ``lane[3].u_lane/place4925`` (VSS)
   * - lane[1].u_lane
     - 2.21 / 2.76
     - 2.35 / 2.94
     - ``lane[1].u_lane/place5051`` (VSS)
   * - lane[2].u_lane
     - 2.23 / 2.79
     - 2.26 / 2.83
     - ``lane[2].u_lane/place4988`` (VSS)
   * - clock tree
     - 2.16 / 2.70
     - 2.23 / 2.79
     - ``clkbuf_leaf_92_core_clk_regs`` (VSS)
   * - port registers and buffers
     - 2.05 / 2.56
     - 2.22 / 2.78
     - ``_231_`` (VSS)
   * - u_est_pack
     - 2.13 / 2.67
     - 2.22 / 2.78
     - ``u_est_pack/place4077`` (VSS)
   * - u_despread
     - 1.76 / 2.20
     - 1.97 / 2.46
     - ``u_despread/place3964`` (VSS)
   * - lane[0].u_lane
     - 1.80 / 2.25
     - 1.87 / 2.34
     - ``lane[0].u_lane/_9059_`` (VSS)
   * - u_xbar
     - 1.51 / 1.89
     - 1.80 / 2.25
     - ``u_xbar/place4048`` (VSS)
   * - u_window
     - 1.23 / 1.54
     - 1.37 / 1.71
     - ``u_window/_4450_`` (VSS)

In the top the hot spot was the spine's cells beside the SRAMs. Rows end at an SRAM's
halo, where the core grid's M5 straps stop, and a cell there drew its current along
up to 10 um of rail. The fix is a ring of both nets around each SRAM, which puts an M5
pair over the first 0.8 um of every such row (run ``top_route_d``). It takes two M5
tracks at each such row end and none in the tiles, and the router reached 0 markers
as before. The same run also changed the clock tree, so the fix's own effect on the
clock insertion was not measured apart. Setup and hold after the fix are those of
the run's sign-off in the table below, and of run ``top_route_e``, which kept the grid.

.. list-table::
   :header-rows: 1

   * - hot spot
     - VDD, top_route_b (mV, x1 / x1.25)
     - VSS, top_route_b (mV, x1 / x1.25)
     - VDD, top_route_d (mV, x1 / x1.25)
     - VSS, top_route_d (mV, x1 / x1.25)
     - VDD, top_route_e (mV, x1 / x1.25)
     - VSS, top_route_e (mV, x1 / x1.25)
     - worst node, last run
   * - SRAM supply pins
     - 9.54 / 11.93
     - 8.63 / 10.79
     - 9.30 / 11.62
     - 8.94 / 11.17
     - 9.31 / 11.64
     - 8.94 / 11.17
     - ``u_est_mem7.u_macro`` (VDD)
   * - spine cells within 10 um of an SRAM
     - 19.96 / 24.95
     - 13.20 / 16.50
     - 8.60 / 10.75
     - 6.28 / 7.85
     - 8.16 / 10.20
     - 6.29 / 7.86
     - ``clkbuf_leaf_14_clock_gated71`` (VDD)
   * - tile supply pins
     - 7.77 / 9.72
     - 7.87 / 9.83
     - 7.65 / 9.56
     - 7.10 / 8.88
     - 7.65 / 9.57
     - 7.11 / 8.88
     - ``u_tile1`` (VDD)
   * - spine cells farther from the SRAMs
     - 9.74 / 12.18
     - 7.13 / 8.92
     - 6.84 / 8.55
     - 6.79 / 8.48
     - 6.84 / 8.55
     - 6.80 / 8.50
     - ``clkbuf_leaf_4_clock_gated69`` (VDD)

Setup and hold after the fix, as the sign-off command measures them at SS and FF in
both modes:

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS
     - hold at FF
   * - ``top_route_d`` (the fix)
     - +8.8 ps
     - -16.6 ps at the coefficient banks' inputs, from the global-route estimate that
       timed M2 to M6 without resistance
   * - ``top_route_e`` (the same grid)
     - +2.8 ps
     - +0.8 ps
   * - ``top_route_f`` (the same grid, repeaters on long M2 runs)
     - +16.0 ps
     - +0.4 ps

The total drop of each tile's rails, the top's drop at the tile's feed points plus the
tile's own drop, is judged over every node of the die by ``make check-ir-total`` at 1.25
times the virus power: at most 14.63 mV on VDD (``u_tile0``) and 14.17 mV on VSS
(``u_tile6``), and 11.64 mV on the spine's own VDD, against 21 mV (runs ``top_route_e``
and ``top_route_f``, and the same figures in run ``make_signoff_b``, the build of release
1.0).

Power virus
-----------

The power virus is the testbench run ``test=virus``. It drives two back-to-back 64-PRB
eight-layer Gold occasions of 192 bins each on all eight streams at the full fft_clk rate,
with full-scale random samples and with coefficients of 511 and -512 whose sign
alternates from tap to tap and from row to row. ``m_axis_det_tready`` is held at 1. After
the 24th sample beat of each antenna pass, every sample beat but each fiftieth is
followed on stream 0 by a configuration beat, nearly all of them ``COEF_HIGH`` beats that
rewrite the shadow coefficient bank. The second occasion runs on a set that is committed
during the first.

The power window runs from the first sample beat of the first occasion to the trailer of
the second, and the testbench prints its ends as ``virus_start_ns`` and ``virus_end_ns``.
With seed 1 and core_clk at 1.0 ns it runs from 894 ns to 38,554 ns, which is 37,660
cycles, under the specification's limit of 40,000.

An SRAM is counted as accessed in a cycle in which its macro's ``ce_in`` (256x64) or
``wen_in`` or ``ren_in`` (128x64) is 1. The rates below are from ``make virus-activity``
with seed 1. Seeds 2 and 3 give rates within 0.3 points of them.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - SRAM
     - access
     - reads and writes in the window
   * - ``u_ref_mem0``, ``u_ref_mem1``
     - 100.0%
     - enabled in every cycle, 24 writes each
   * - ``u_coef_mem0``
     - 47.5%
     - 12,288 reads, 5,588 writes
   * - ``u_coef_mem1``
     - 47.8%
     - 12,288 reads, 5,706 writes
   * - ``u_est_mem0``, ``u_est_mem2`` to ``u_est_mem5``, ``u_est_mem7``
     - 57.1%
     - 12,288 reads, 12,288 writes, 3,056 cycles with both
   * - ``u_est_mem1``, ``u_est_mem6``
     - 49.0%
     - 12,288 reads, 12,288 writes, 6,112 cycles with both

The reference sequencer enables both reference memories in every cycle in which it does
not write them, so they are accessed in every cycle.

The coefficient banks cannot be accessed in every cycle. The bank in use is read once per
task, when the task is issued, and each of the four MAC lanes holds a task for six
cycles, so it is read in at most two cycles of three. The shadow bank is written only by
``COEF_HIGH`` beats, which share stream 0 with the samples. Stream 0 delivers at most one
beat per fft_clk cycle, 0.74 per core_clk cycle, and an eight-layer occasion takes a third
of a sample beat per core_clk cycle, so at most about 40% of the cycles can write the
bank. No write is taken while a commit is pending or while the earlier occasion's last
tasks still use the set, and more configuration beats slow the lanes (one after every
sample beat costs about 240 cycles). The banks change roles at the occasion boundary, so
each is read during one occasion and written during the other.

The estimate memories cannot be accessed in every cycle either. Each tile writes four
words for every antenna and bin into its memory, and the merge reads the same four words
out of it. An eight-layer bin takes 12 cycles at four lanes, so writes and reads together
can fill at most 8 cycles of 12 (66.7%). The 1R1W macro serves a read and a write in the
same cycle, and where the reads fall against the writes is fixed by the merge chain, so
the rate of each memory is set by the RTL.

Sign-off adds each SRAM's estimated power (3.0 mW per 256x64 and 2.0 mW per 128x64) to
the power of the design whatever its activity, so its power and IR drop count every SRAM
as if it were accessed in every cycle.

The activity of the virus is made with ``make virus-activity``. It builds the testbench
twice with Verilator, once with VCD and once with SAIF tracing, together with
``tb/chest_activity.sv``, which binds the access counters into the SRAM macros and
starts the dump. The first run prints the window and the access rates, and each format
then comes from a second run with the same seed that dumps the window alone and ends the
simulation at its end. The results are in ``build/virus``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - content
   * - ``virus.log``
     - the virus run with its window, ``virus_cycles`` and the access rates
       (``virus_access_ref_mem0_pct`` and so on)
   * - ``virus.vcd``
     - every signal of ``chest_tb.dut`` at RTL over the window, about 2.0 GB
   * - ``virus.saif``
     - toggle counts and times of the same signals over the window, time unit 1 ps,
       about 12 MB

``VIRUS_SEED`` sets the seed (1 by default) and ``THREADS`` the compile jobs of each
build. Each build takes about 13 minutes. Verilator starts a SAIF count at time 0 from a
low state, so the make target takes the time before the window out of the duration and
of every T0, and a net that is 1 at the start of the window still carries one toggle too
many. The files are at RTL, while the sign-off power check simulates the same testbench
run on the final netlist and counts its own activity over the same window.

Scan
----

``scan_en`` and ``test_mode`` are static: both 1 in scan shift and both 0 in functional
operation. ``scan_en`` drives the SE pins of every flop, buffered and never registered,
and the clock gates' test enables inside the tiles. ``test_mode`` drives the test
enables of the top's clock gates. Every flop of both levels is an SDFH cell on a chain,
and no flop steers a scan enable (scan reports of both levels). Chains never mix
clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 10 46 16 14

   * - chains
     - clock
     - path from ``scan_in[n]`` to ``scan_out[n]``
     - flops
     - inverted
   * - 4t + c, t and c = 0 to 3
     - core_clk
     - chain c of ``u_tile<t>``, then chain c of ``u_tile<t+4>``
     - 2,792 (2,790 for c = 3)
     - no
   * - 16 to 18
     - core_clk
     - the top's own flops
     - 1,218
     - no
   * - 19
     - core_clk
     - the top's own flops
     - 1,216
     - no
   * - 20
     - fft_clk
     - the top's own flops
     - 1,686
     - no
   * - 21
     - fft_clk
     - the top's own flops
     - 1,685
     - yes

In the tile alone chains 0 to 2 hold 1,396 flops and chain 3 holds 1,395, inverted.

To shift, hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at 100 MHz. A bit
applied at ``scan_in[n]`` before a shift edge appears at ``scan_out[n]`` after exactly
the chain's length in further edges, inverted where the chain holds an odd number of
SDFH cells, whose output is QN. A full load of the longest chains takes 2,792 edges,
27.9 us. The shift simulation (``make scan-shift``) holds both raw resets high and the
stream and detector inputs idle, drives both clocks from one source, and shifts a
64-bit pattern through every chain. It passes on every chain of both levels (runs
``top_route_b``, ``make_signoff_a`` and ``make_signoff_b``).

Estimates from the SRAM models
------------------------------

The kit ships no usable model for its SRAM macros, so the project's behavioural models
carry the LEF's pins and the Liberty is typical-only. These figures rest on it and
are estimates:

* every timing path into or out of an SRAM at SS and FF, which carries a 10% derate
  on the typical arcs. This includes the coefficient path and the hold delay at the
  SRAM data pins.
* the clock loads of the SRAM clock pins (25 fF each), which set their clock buffers
  and the top's insertion and skew figures
* the SRAMs' power, which the specification estimates at 3.0 mW per 256x64 and 2.0 mW
  per 128x64, and so the top's power of 255.93 mW (run ``make_signoff_b``)
* the top's static IR drop and the total drop per tile, which follow from that power

The tile holds no SRAM, so its own timing, power and drop do not rest on these models.

Checks in CI
------------

``make ci`` runs the sign-off command's lock, design, bench, coverage and mutant checks
on both levels and the four-state reset simulation beside the flow. The tile is taken
through global placement, and its views are written from that stage, the first in which
its scan chains are stitched and its port buffers are in. On those views the top is
taken through synthesis, floorplan, power grid and scan flop swap, and is not placed.
Steps that do not depend on each other run in parallel, and the run ends with a line
``N passed, N open, N failed``.

``signoff run --early`` judges the tile's global placement and the top's database from
the scan stage (``4_scan.odb``) rather than its netlist, because that database holds the
taps and the scan flops. The rows are therefore checked for taps, and the scan pins are
timed in both modes. An unconstrained endpoint or a constraint that matches nothing
fails CI here. The distance of the top's cells from their taps is not judged, since they
are not placed.

``scripts/check_floorplan.tcl`` holds the tile's global placement and the unplaced top to
their floorplan and scan targets, and an illegal macro or an open supply pin fails CI
here. It walks each ``scan_in[n]`` through SI and Q or QN, and through buffers, inverters
and lockup latches, to ``scan_out[n]``, and compares each chain's end, length, inversion
and tiles with the chain table under Scan, which it reads from these notes. Every scan
flop and every tile chain must lie on exactly one chain. On the unplaced top only the
chains through the tiles are walked, since its own flops are stitched in global placement.
``make check-floorplan-fault`` runs the same check on a copy of the tile whose chains a
test case breaks (``tests/cases/scan_chain_broken.tcl``), and passes only where the
check fails on exactly those chains. The top's spine utilization, legal placement and
own chains are judged only by ``make signoff`` (``check-utilization``, the sign-off
command's placement check, ``check-floorplan`` and ``scan-shift``). CI also checks that
the power feed points under ``signoff/`` match the top's grid stage
(``make check-sources``).

Open items
----------

Release 1.4 (Gold reference reads behind the generator, on a new layout of the top) is
signed off on ``make signoff`` from a clean checkout of commit 08f3758 (run
``make_signoff_f``): SIGNOFF PASS on both levels and every project check passed, then
``signoff run --release`` on both. Releases 1.0 (commit 4718ef4, run
``make_signoff_b``), 1.1 (commit 625ff10, run ``make_signoff_c``) and 1.3 (commit
6bda61f, run ``make_signoff_e``) stay buildable from their commits. The repository keeps no tags, and the README's release table names each
release by its commit. What remains open:

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - item
     - figure
     - run
   * - setup margin at SS
     - release 1.4: +13.7 ps in the sign-off's slack check, on the scan output path
       ``u_tile5/scan_out[0]`` to ``scan_out[4]``, +18.1 ps inside (release 1.3: +20.7
       ps). The worst slew is 315.8 ps at SS of 320 ps
     - ``make_signoff_f``
   * - port paths in the flow's reports
     - the final report and the hand-off views read the constraints before the SPEF, so
       their port budgets count from a mean clock arrival up to about 27 ps early; the
       ECO stage reads them again after it
     - ``top_route_h``
   * - hold margin at FF
     - release 1.4: +6.5 ps in the sign-off's slack check and flat, in both modes at FF
       (release 1.3: +4.3 ps, +4.2 ps flat and +1.5 ps at SS in shift mode flat)
     - ``make_signoff_f``
   * - clock tree margins
     - fft_clk mean -28.3 ps from the core_clk mean of 30 ps at FF, fft_clk skew 42.2
       ps of 50 ps and core_clk insertion 577.9 ps of 595 ps at SS; the tiles' clock
       pins at 332.3 to 350.3 ps at SS against the plan's share of 330 ps
     - ``make_signoff_f``
   * - global route's hold margins
     - 15 ps, and 25 ps more at the SRAM clock pins, from release 1.0's correlation.
       Release 1.1's correlation by class puts the tile pins' worst loss at 31.3 ps
       and the SI pins' 99th percentile at 5.1 ps; no class missed at sign-off, but the
       margins are not set by class
     - ``top_route_g``
   * - SRAM activity in the virus
     - the coefficient banks and estimate memories are not active every cycle
       (``signoff/pending``)
     - ``make virus-activity``
   * - top build time
     - 3 h 13 min in release 1.1 against 2 h 25 min in release 1.0, on a shared
       machine; release 1.3's took 70 minutes on another, and 62 minutes from the clock
       tree stage, and release 1.4's 68 minutes, not traced
     - ``make_signoff_c``, ``top_route_h``, ``top_route_i``, ``top_route_j``
   * - metal ECO on a routed level
     - an incremental route with no edit ends at 0 markers on both levels once the
       clock tree's non-default rule is off the kept wires (Metal ECO); no ECO with an
       edit has been routed
     - ``top_markers_b``
   * - DRC windows
     - the sign-off's deck runs on 240 of the top's 1,200 windows and 36 of the tile's
       120. A second draw (``--seed 2``) found no judged violation either; the two
       draws together checked about 285 and 61 of them, and the rest are unchecked
     - ``make_signoff_c``, ``drc_seed_a``
   * - release 1.0's hand-off
     - its mode files source the sign-off command's procedures, its SPEF ``*DATE``
       lines hold the time of writing, and its top has ``clock_gates0``, a BUFx12 of
       the core_clk tree that drives no load: the clock tree stage made a gated-branch
       root for every column, and column 0 has no clock gate. Release 1.1 has none of
       these (Hand-off views)
     - ``make_signoff_b``, ``top_hold_a``

Hand-off views
--------------

``make handoff`` builds both levels to their final databases and gathers each level's
files under ``build/handoff/<level>/``, where ``<level>`` is ``chest_tile`` or
``chest_top``. The files are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``<level>.gds``
     - layout, with the kit's cells and, in the top, the tile's layout. The SRAM cells
       are empty, since the kit has only an abstract of them.
   * - ``<level>.lef``
     - abstract with the signal and supply pins and every used layer blocked elsewhere
   * - ``<level>_ss.lib``, ``<level>_tt.lib``, ``<level>_ff.lib``
     - timing model at each corner
   * - ``<level>.v``
     - final netlist, without supply pins
   * - ``<level>.spef``
     - parasitics extracted from the final database
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - the constraint files of the two modes
   * - ``SHA256SUMS``
     - checksums of the files above

Each Liberty file is a timing model of the routed and extracted block, written from
its final database and SPEF with propagated clocks, one corner to a session, so that
the fast view is never given the slow corner's delays. It holds setup and hold at
the clocked inputs, clock to output at every output and the insertion range of each
clock, all from the func mode's constraints. The port driver of those constraints is left
out, so the driver of the block that uses the view is counted once.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - corner
     - supply
     - temperature
   * - SS
     - 0.63 V
     - 100 C
   * - TT
     - 0.70 V
     - 25 C
   * - FF
     - 0.77 V
     - 0 C

The top's views read the tiles through the tile's own views and the SRAMs through
their Liberty, which is typical-only and carries a 10% derate at every corner. Where
an SRAM is involved, such as the clock loads of its clock pins and the insertion that
they set, the top's views rest on estimates. The tile holds no SRAM.

The constraints under ``constraints/`` read the sign-off command's SDC procedures,
which set each port delay from the mean clock arrival at the port registers. The
hand-off mode files are written from them by ``scripts/handoff_sdc.tcl`` on the level's
final netlist and SPEF with SS, TT and FF loaded: the procedures' source line is
dropped, every clock is set propagated, and each ``at_mean_arrival`` call is replaced by
the clock and reference pin that it returned, the register whose clock pin is nearest
the mean arrival at every corner. Each written file is then read by
``scripts/check_handoff_sdc.tcl`` in a plain OpenSTA session on the hand-off netlist,
which fails on any error or on any object that is not found or matches nothing (seen
failing on ``tests/cases/tile_unknown_port.sdc``, which names a port that the tile
lacks). ``make check-handoff-sdc`` reads the gathered files again. In release 1.1's
``make signoff`` (run ``make_signoff_c``) the gather read all four mode files at SS on
the final netlists of both levels with no error and no unmatched object.

The view writers and the GDS stream give the same files from the same databases, the
GDS with its dates cleared. Written twice from the top of run ``top_route_b`` and the
tile of run ``tile_eco_c``, the files of both levels had the same checksums. That top
was built on the tile of run ``tile_route_a``, so those files served as a test of
the writers and not as a hand-off. On run ``top_route_f`` the hand-off files were
written once, and the test of two writes was not repeated. Run ``make_signoff_b``
built both levels again from a clean checkout of commit 4718ef4 with an empty build
folder. Both came out byte for byte equal to the build of runs ``tile_eco_c`` and
``top_route_f``: every stage's database, the final netlist, DEF and GDS, and the LEF and
Liberty views. Only the SPEF files differ, in the ``*DATE`` line, which holds the time
of writing, so the hand-off checksums of the two builds differ in the ``.spef`` line of
each level and nowhere else.

After release 1.0, ``make handoff`` first copied each level's SPEF with its ``*DATE``
line set to a fixed date (``flow/spef_date.py``, which stops and leaves the file when
the header holds no such line or more than one, as it did on a header without one).
Gathered that way from the build of run ``make_signoff_b``, every hand-off file of both
levels has the checksum of the same file gathered from the stage-by-stage build, the
SPEF files included. Since commit 0b5441d the extraction stages run the script on the
SPEF where they write it, as the GDS stage clears its dates, and the hand-off gather
copies the file with the SPEF and the script among its prerequisites. The tile's copy reads back into OpenROAD with every driver annotated,
and the top's with the same nine drivers unannotated as the unaltered file: the
coefficient banks' unused ``rd_out[63:60]`` and ``clock_gates0/Y``, a BUFx12 of the
core_clk tree whose output net has no load: release 1.0's clock tree stage made a
gated-branch root for every column, and column 0 has no clock gate, so release 1.1
makes none there. Release 1.0's own hand-off, gathered by ``make signoff`` at commit
4718ef4, keeps the time of writing.

``make views-vs-flat`` checks the tile's views against flat timing. On the sign-off
folders of both levels it times each tile's boundary paths, into the tile through its
input pins and out of it through its output pins (clock and scan enable left out), once
with the tile's Liberty view and once flat with the tile's netlist and parasitics, in
func mode at SS and FF. On run ``top_route_f`` the views agree on hold to within 13.0 ps
either way and on setup out of the tile at FF to within 5.0 ps, but give setup into the
tile 23.9 to 59.1 ps more slack at SS than flat timing does (15.0 to 35.6 ps at FF), and
out of the tile up to 29.1 ps more at SS.

Two causes of the gap into the tiles were found on run ``top_route_e``, in sessions whose
scripts are not part of the repository, by timing both sides again at SS with the
derates removed and by reading the worst path into ``u_tile2`` on each side. The
flat run applies the 5% derate to the tile's own cells, while a setup value of the view
is a timing check and is not derated. This accounts for 10.5 to 15.2 ps of the gap,
depending on the tile. The rest, 10.5 to 53.0 ps, comes from the input transition.
The views are written without a port driver, so each setup and hold value is one
number taken at an ideal edge, while the top drives some tile pins slowly. On the worst
path the scan input net reaches ``u_tile2/scan_in[3]`` with a 280.8 ps transition,
and the first buffer inside the tile takes 71.3 ps on that edge, so the pin's setup
value is -14.1 ps flat against -62.1 ps in the view. The same slow edges make hold into
the tiles up to 25.7 ps better flat than with the views once the derates are removed.
The gap out of the tiles was traced on run ``top_route_f`` in the same way, at SS, by
splitting each tile's worst output path by its endpoint and timing it with and without
the derates. Removing the derates moves that gap by less than 1 ps, so the derate is not
its cause. Three parts were found. The clock-to-output arcs of the view are 4.4 to 5.5 ps
shorter than the same paths timed flat (``u_tile1/est_wdata[24]`` and
``u_tile5/scan_out[1]``), which accounts for the whole gap of 4.8 to 5.5 ps on paths to
the top's own registers and SRAMs. Paths from the lower tiles to the top's ``scan_out``
ports get a further 6.2 ps, because the output delay of a port is counted from the clock
pin of a register that the constraints' procedure picks: flat timing picks a flop
inside ``u_tile1``, while with the views it picks ``u_merge.skid_data[128]`` at the top,
whose clock arrives 6.2 ps later. Paths from an upper tile's scan output into a lower
tile's scan input end at that tile's input, so they carry the input gap described
above, which gives the largest figure out of a tile (29.1 ps for ``u_tile1``, whose
worst path flat ends in ``u_tile5``). Why the clock-to-output arcs are shorter was not
traced further. On run ``top_route_f`` every boundary path keeps at least 23.4 ps of setup and 24.9 ps of
hold flat, so no boundary path is near its limit, but a top built on these views should
leave that margin on the tile's inputs or be judged flat (``make flat-timing``).

.. list-table::
   :header-rows: 1

   * - check, corner, direction
     - worst slack with the views
     - worst slack flat
     - flat minus views, over the eight tiles
   * - setup SS, into the tiles
     - 78.4 ps
     - 50.6 ps
     - -59.1 to -23.9 ps
   * - setup SS, out of the tiles
     - 34.6 ps
     - 23.4 ps
     - -29.1 to -5.0 ps
   * - setup FF, into the tiles
     - 226.9 ps
     - 205.7 ps
     - -35.6 to -15.0 ps
   * - setup FF, out of the tiles
     - 201.9 ps
     - 197.9 ps
     - -5.0 to -2.0 ps
   * - hold SS, into the tiles
     - 47.8 ps
     - 36.1 ps
     - -12.0 to +4.7 ps
   * - hold SS, out of the tiles
     - 117.8 ps
     - 107.4 ps
     - -13.0 to -10.4 ps
   * - hold FF, into the tiles
     - 24.7 ps
     - 24.9 ps
     - -6.2 to +5.5 ps
   * - hold FF, out of the tiles
     - 35.2 ps
     - 28.7 ps
     - -7.1 to -5.6 ps

Metal ECO
---------

The tile's ECO stage repairs timing and then routes every signal net again, and the
top's swaps thresholds only, which changes no wire (``flow/tile/eco.tcl``,
``flow/top/eco.tcl``). A fix after hand-off that adds or moves cells wants an
incremental route on the saved routed database instead, and two of the router's own
readings of a saved database mislead there.

- **The router's standalone rule check** (``drt::check_drc`` over the die, ``make
  route-markers``) reads the saved top with 419 markers, though the detailed route ended
  at 0. Every one lies within 50 nm of an edge of the check's own tiles, which are seven
  global-route cells wide (3.99 um on the top), where the check cuts shapes. The
  sign-off's routing check, which leaves those out, finds none on the same database.
  An ECO is judged by that check, or by the router's passes, not by a bare
  ``check_drc``.
- **The clock tree's non-default rule** doubles the spacing of 338 nets of the top and 14
  of the tile. Read back from the database, a rule net's access shapes at the cell pins
  are plain wires held to the doubled spacing against rails and pins that no route can
  move, so an incremental route on the unchanged top found 922 markers and its passes
  removed none. ``scripts/route_markers.tcl`` takes the rule off every net whose saved
  wires the route keeps, which holds those wires to the LEF's spacing as the sign-off
  does. A net whose wires an ECO destroys keeps its rule and is routed with it.

With that, the incremental route with no edit (``make route-incremental``: fillers out,
the saved wires and guides kept) ends at 0 markers after its first pass on both levels
and changes no wire shape: on the top in 26 minutes at 6 threads, on the tile in 24
minutes at 4 (run ``top_markers_b``). An ECO with an edit follows the same steps: take the fillers out,
make the edit, legalize, destroy the wires of each net whose pins changed or moved,
take the rule off the kept wires, route, and put the fillers back. One repeater on the
top's worst-slew net, routed so (``make route-edit``, run ``top_edit_a``), ended at 8
markers after the first pass and 0 after the second, in 45 minutes at 6 threads, and
changed only its two nets. Taking the rule off lets the ECO's new wires pass a clock
net at the LEF's spacing rather than the doubled one; the sign-off judges only the
LEF's.

Functional ECO
--------------

The top of the current release is built by a new run from ``rtl/``, which holds the
configuration tag. The functional ECO that made the tag on release 1.1's routed top is
kept in the tree, outside the build and CI, and runs from a checkout of commit
f3cab9d. Its recipe there:

1. The change is a pair of patches of ``rtl/`` and ``tb/`` against the base release
   (``eco/cfg_tag_rtl.patch``, ``eco/cfg_tag_bench.patch``), and ``eco/cfg_tag.changed``
   lists, as regular expressions, the registers of the base whose next state changes.
   New registers are found by name.
2. ``make handoff`` builds the base from ``rtl/``, and ``make eco-base`` compares the
   top's final database and DEF with release 1.1's checksums (``eco/base.sha256``).
3. ``make eco-final eco-gds`` applies the patches to a copy under
   ``build/chest_top_eco/source``, synthesizes the new RTL and runs the patch stages of
   ``flow/eco/`` on the base's final database. ``make eco-frozen`` writes the patch's
   new and removed cells into ``signoff/chest_top_eco.frozen.toml``.
4. ``signoff run signoff/chest_top_eco.toml`` compares the patched top with the base
   under ``[frozen]`` and judges equivalence and the RTL check against the new netlist
   and RTL.

Its first attempt routed clean but missed the slew limit on 9 pins and the core_clk
insertion by 1.9 ps (run ``eco_signoff_a``).
