Verification
============

The testbench ``chest_tb`` (``tb/chest_tb.sv``) drives ``chest_top`` at its ports and
checks every output beat against the reference model ``chest_model_pkg``
(``tb/chest_model_pkg.sv``). Both were written from :doc:`interface` alone. The model
computes the Gold and Zadoff-Chu references, the despread, the window with its
clamping, the position and row, the filter with its rounding and saturation, the output
order, the trailer and the configuration-set rules in stream 0 order. All stimulus is
generated in the bench from a seed (``+seed=N``, default 1), so the project keeps no
test input files.

The bench drives core_clk from ``+period_ns`` and fft_clk at 1.3563 ns with a phase
that follows the seed. Each run has a watchdog and ends with ``BENCH PASS`` or
``BENCH FAIL``. Besides the beats, every run checks the port rules that it can see:
no transfer while ``tready`` is low, an offered output beat held until taken,
``tready`` low within three fft_clk edges of either reset and ``m_axis_det_tvalid`` low
within three core_clk edges of a core reset.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - run
     - content
     - figure
   * - ``test=full``
     - 273 PRBs with eight layers, then 64 PRBs with four layers and another port map,
       then 5 PRBs with low-PAPR, then 273 PRBs of Zadoff-Chu with five layers, which
       reads every phase word of both reference memories; each next set written and
       committed during the current occasion
     - ``occasion_cycles``, first sample beat on stream 0 to the first occasion's
       trailer, at most 80,000
   * - ``test=virus``
     - the power virus: two back-to-back 64-PRB eight-layer Gold occasions, full-scale
       random samples, alternating-sign full-scale coefficients, and the rows of the
       shadow set rewritten after nearly every sample beat, with no beat dropped or held
     - ``virus_cycles``, at most 40,000; ``virus_start_ns`` and ``virus_end_ns`` give
       the power window; with ``+access`` and the probes of ``make virus-activity``,
       each SRAM's access rate
   * - ``test=small``
     - lone allocations of 1, 2, 4, 5 and 6 PRBs (B = 3, 6, 12, 15, 18)
     -
   * - ``test=reference``
     - Zadoff-Chu occasions with their own steps per symbol, a Gold occasion after
       them, low-PAPR, class changes at given bins for several layers with B of 16 or
       less and above 16, a bare commit back to a rewritten set, and a Zadoff-Chu
       occasion whose phases lie just under rounding boundaries
     -
   * - ``test=core_reset``
     - core reset alone in mid-traffic, a beat offered in the first cycle after the
       reset ends, then a full check
     -
   * - ``test=fft_reset``
     - FFT reset alone in mid-traffic: abort trailer, configuration kept, a beat in
       the first cycle after the reset ends, then a full check
     -
   * - ``test=reset_sweep``
     - forty resets of minimum length, alone and together, swept over successive
       cycles of a transfer between the clocks, with stream 3 held short of its
       ``tlast`` so that the restart marker decides the alignment
     -
   * - ``test=backpressure``
     - detector stalls long enough to fill the estimate memories, then random ready,
       with four layers
     - ``four_layer_cycles`` against the output-limited 64 B
   * - ``test=config``
     - configuration on streams 1 to 7, a second commit while one is pending, writes
       between a commit and the next occasion, writes held while the shadow set is in
       use, ``COEF_LOW`` and ``COEF_HIGH`` out of pairs, a ``COEF_LOW`` whose row field
       names a row that the next occasion reads and that no ``COEF_HIGH`` follows,
       unknown opcodes and addresses, a restart marker outside the discard state
     - drop counts in the trailers

Results
-------

Results of commit 6a16422, built with the same Verilator options as sign-off and run
with seed 1. The figures are cycle counts, so they hold at any corner.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - wall time
     - figure
   * - ``test=full``
     - pass
     - 3.4 s
     - occasion_cycles 79,237
   * - ``test=virus``
     - pass
     - 1.3 s
     - virus_cycles 37,703
   * - ``test=small``
     - pass
     - 0.3 s
     -
   * - ``test=reference``
     - pass
     - 0.5 s
     -
   * - ``test=core_reset``
     - pass
     - 0.3 s
     -
   * - ``test=fft_reset``
     - pass
     - 0.5 s
     -
   * - ``test=reset_sweep``
     - pass
     - 1.7 s
     -
   * - ``test=backpressure``
     - pass
     - 0.7 s
     - four_layer_cycles 6,470 (64 B = 6,144)
   * - ``test=config``
     - pass
     - 0.4 s
     -

``fft_reset`` and ``reset_sweep`` also pass with seeds 2 to 9. With seeds 2 to 8,
``occasion_cycles`` lies between 79,119 and 79,296, about 1% under the limit.

Four-state reset simulation
---------------------------

``make reset-x`` runs ``tests/reset_x/chest_reset_x_tb.sv`` in Icarus, where every
flop starts unknown. Both clocks run, both raw resets are held low for the minimum 18
fft_clk cycles with the inputs at known values, and the test runs 400 core_clk cycles
after the release. Outputs are sampled 1 ps after every edge of either clock.
``m_axis_det_tvalid`` must be 0 from the third core_clk edge after the assertion,
``m_axis_det_tuser`` and ``m_axis_det_tlast`` known from the fifth, every ``tready``
known from the third fft_clk edge and 0 until the release, and 1 within 16 fft_clk
edges after it. The clock gate cell is a four-state model of its own in the test
folder.

At commit 3a12458 it passes, with ``tready`` up five fft_clk edges after the release.
It fails with a reset of three fft_clk cycles (the FIFO sides never overlap in reset, so
``tready`` stays unknown) and on a copy of the RTL whose output valid has no reset.
It covers both resets together only, with no traffic.

Scan shift simulation
---------------------

``make scan-shift`` (``scripts/scan_shift.sh``) writes the gate-level netlists of the
tile and of the top from their databases and simulates them in Icarus with the kit's
cell models, in the shift mode. Run-time copies of the models give every flop output
10 ps of delay, since with none a flop behind a deeper clock tree takes its
neighbour's new value. The clock gates use the four-state model of the reset test.
Every chain shifts a 64-bit pattern and must return it after exactly its length from
the chain report, inverted where the chain holds an odd number of SDFH cells (their
output is QN). Both clocks come from one source.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - length (flops)
   * - tile
     - 0 to 3
     - 1,396, 1,396, 1,396, 1,395
   * - top, through a tile pair
     - 0 to 15
     - 2,792 (2,790 for chains 4t + 3)
   * - top, own core_clk flops
     - 16 to 19
     - 1,166, 1,166, 1,166, 1,165
   * - top, own fft_clk flops
     - 20 and 21
     - 1,686, 1,685

On the placed databases of commit fdad5ac every chain passes, in about 9 minutes. The
first top run failed (chain 16 came out unknown) because a tie net that synthesis had
named after ``scan_out[16]`` kept that name, so the written netlist tied the port; the
stitch script now renames it. The simulation fails on a netlist with one SI connection
cut (``tests/cases/scan_cut_si.sed``), with 64 of 64 bits wrong. It has not run on
the routed databases in this session.

Total static drop
-----------------

The sign-off command holds each level to its own share of the drop, and ``make
check-ir-total`` (``scripts/check_ir_total.py``) adds the two. It reads the sign-off
output folders of both levels (the power and IR checks of each report, the solvers'
pin voltages and segment currents, the top's and the tile's DEF) and the tile's feed
points in ``signoff/chest_tile.sources.toml``. VDD is judged as the drop below 0.70 V
and VSS as the rise above 0 V. Every drop is multiplied by 1.25 for 1.25 times the
virus's average power, since static drop is linear in current, and must then be at most
21 mV at every pin. The check fails on a missing file or column, a line that does not
parse, a power check that did not pass and a power that is not the virus's.

The spine's pins are those of the top's own cells and SRAMs. The tile is analysed once,
at the power of ``u_tile0`` in the top's bench, because the tiles run the same tasks in
lockstep and the top counts every tile at that power too. Where the two runs give the
tile different powers, both levels' drops are scaled to the larger. A tile pin takes
its own drop from the tile's analysis plus the worst drop among its tile's feed points,
the landings of the top's M7 straps on its M6 pins. This is never optimistic: with the
tile's own current counted in its analysis, the top's share at a tile node is a
weighted mean of the shares at the feed points. Grid nodes draw no current, so none has
more drop than the pins that it feeds, and judging every pin judges every node.

The top's solver writes voltages only at pins, so the drop at the feed points is
bounded from the segment currents. The top draws a tile's current at the tile's pin
node, which is fed from the middle of each M6 pin. Walking out from there, the check
finds the direction of each M6 segment's current from Kirchhoff's law and requires
the currents into the pin node to add up to the tile's current within 0.5%. A segment
whose current flows outwards adds I x R to the drop (M6 at the solver's 0.38 ohm a
square, 0.288 um wide), and one whose current flows inwards takes it away, which the
check leaves out. A tile's feed value is its pin node's drop plus the largest such
growth, so no feed point has more. It is pessimistic by the drop along the pins
between the landings and the pin node.

A tile is judged with the tile's analysis only when each of its pins has as many
landings as the analysis is fed at, with no pin end beyond its outermost landing and
no span between landings longer. Otherwise its rail fails as not judged.

The check ran on copies of the sign-off folders of run ``make_signoff_a`` (the top of
run ``top_route_b``, built on the tile of run ``tile_route_a``) and of the tile's
second run in ``tile_eco_c``, in 16 seconds. The top counts each tile at 18.71 mW and
the tile's run gives 18.73 mW.

.. list-table::
   :header-rows: 1

   * - part
     - rail
     - worst pin
     - at 1.25 times
     - result
   * - spine
     - VDD
     - ``clock_sram13`` (327.726, 139.050)
     - 24.99 mV
     - fail, 100 pins over 21 mV
   * - spine
     - VSS
     - ``place6016`` (191.052, 117.180)
     - 16.52 mV
     - pass
   * - every tile
     - VDD
     - ``u_tile0/lane[2].u_lane/place4998`` (96.714, 21.870)
     - 14.53 mV
     - pass
   * - ``u_tile0``, ``u_tile4``
     - VSS
     - ``u_tile4/lane[3].u_lane/place4930`` (97.200, 225.720)
     - 12.37 mV
     - pass
   * - the other six tiles
     - VSS
     - ``u_tile3/lane[3].u_lane/place4930`` (467.760, 22.140)
     - 14.36 mV
     - not judged

The spine's VDD miss is the top's own 2.85% at ``clock_sram13``. The VDD feed values lie
between 6.60 and 9.39 mV, of which 1.44 to 1.85 mV is growth along the pins. On VSS
the top's straps land 20 times on each pin of ``u_tile2``, ``u_tile3``, ``u_tile6`` and
``u_tile7``, where the tile's analysis is fed 21 times, and leave up to 5.010 um of pin
beyond the outermost landing against 2.970 um. On ``u_tile1`` and ``u_tile5`` a pin end
reaches 3.618 um. The figures for these six come from the analysis of ``u_tile0`` and
stand for no judgement.

The check fails as unreadable on a copy of the top's VDD voltages without the row of
``u_tile5`` (``tests/cases/ir_total_drop_tile.sh``). On a copy whose first spine pin has
20 mV on VSS (``tests/cases/ir_total_spine_node.sh``) the spine's VSS fails at that pin,
``FILLER_225_8951``, with 25.03 mV and 1 pin over.

Mutants
-------

The sign-off mutant check passes with three draws, the first two at commit 6a16422 and
the third with the boundary occasion of ``test=reference``. Survivors are listed with
the reason that no test catches them.

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 48

   * - seed
     - mutant
     - caught
     - survivor and reason
   * - 1
     - 28 of 30, control 20 of 20
     - 93%
     - ``u_coef_mem1`` enable stuck at 1 through ``coef_high`` in
       ``chest_cfg_parser``: the write enable keeps its own term, so the mutant only
       adds reads of an idle bank, whose data never reach a tile; despread saturation
       in ``chest_despread``, which no input reaches (below)
   * - 2
     - 29 of 30, control 20 of 20
     - 97%
     - the clock gate of one class register of set 1 inverted: the register then loads
       at the falling edge inside its own write cycle, and writes go only to a set
       that nothing reads
   * - 3
     - 29 of 30, control 20 of 20
     - 97%
     - ``queue_last`` of ``chest_est_pack`` written without a push, which shows only
       with the eight-entry word queue exactly full. No input fills it. A bin's tasks
       start only when the window stands at its position, a bin takes four sample
       beats to enter the window and the writer four cycles to write it, so only the
       bins that share a clamped window at the start and end of a pass run ahead, and
       the queue holds at most five words.

The survivor of the Zadoff-Chu word address in the first draw was caught by the
273-PRB Zadoff-Chu occasion added to ``test=full``. An inverted low bit of the
Zadoff-Chu phase accumulator in the third draw was caught by the boundary occasion of
``test=reference``. Its symbol 0 has ``ZC_QSTEP`` = 0 and ``ZC_ASTEP`` = 2^22 - 4, so
theta(m) lies 4m under a rounding boundary at every odd m.

Functional ECO of release 1.2
-----------------------------

The patched top's bench is ``tb/`` with ``eco/cfg_tag_bench.patch`` applied, which
``make eco-source`` writes under ``build/chest_top_eco/source``. The model keeps each
occasion's set index and that set's ``CFG_TAG`` from its first sample beat, and every
trailer, normal or abort, is compared in full, bits [48:32] included. Every generated
configuration writes a random tag, so the nine runs above check tags as well. Two checks
changed with the specification: a normal trailer already offered when an FFT reset
comes must complete as a normal trailer, and ``test=config`` writes its unknown address
to 0x0D, since 0x03 is now ``CFG_TAG``. Three runs are added:

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - run
     - content
     - reached when
   * - ``test=tag``
     - thirteen back-to-back 1-PRB one-layer occasions, each with its own tag and
       commit; tag writes dropped while a set is pending, on stream 0 and stream 5; a
       tag written to the set that the previous occasion used, after its last task and
       before its trailer; a core reset with non-zero tags in both sets, after which
       an occasion without a commit returns set 0 and tag 0; a commit right behind an
       occasion's first sample beat
     - stream 1's ``tready`` low for at least 8 cycles (back to back); at least 16
       stream-0 beats behind the tag write enter before the earlier trailer; both
       tags non-zero at the core reset
   * - ``test=tag_stall``
     - the same sequence with random ``m_axis_det_tready`` and low stretches of 50 to
       800 cycles, with the output held until three occasions are in flight
     - three occasions in flight at once, counted at the ports
   * - ``test=tag_abort``
     - three rounds of three back-to-back 1-PRB occasions on alternating sets with
       their own tags, the output held on a chosen beat of the oldest, then an FFT
       reset: on a data beat 24 before its end (three abort trailers), on its last
       data beat for 64 cycles so that its trailer is built behind it (three abort
       trailers, the first replacing it), and on its trailer (which completes, then two
       abort trailers)
     - three trailers owed, the youngest occasion in flight, and the planned beat on
       offer before each reset

       It then covers the two reset faults of release 1.1. With three occasions in
       flight and the output held, an FFT reset is followed by restart markers and two
       new occasions while the abort trailers are owed, then by a second FFT reset,
       then by two tagged occasions and the output's release: at most three occasions
       may ever be in flight, the oldest three must get abort trailers and the last two
       normal ones. Eight one-occasion steps then hold the output on the occasion's
       last data beat and take ``fft_rst_n`` low at core_clk offsets 6 to 13 after the
       sixteenth data beat from the end, and each step must end with exactly one abort
       trailer carrying its own tag.
     - for the second reset, no trailer since the first and the same beat held; for the
       sweep, offsets from one that cuts off the last data beat to at least three that
       send it

An occasion counts as in flight at the ports once 24 of its beats have entered every
stream, until its trailer is transferred, and a count above three fails the run.

Sign-off's function checks of ``signoff/chest_top_eco.toml`` at commit 570e3d5 (the
RTL of commit a4c2f10, the bench of commit 008f439) all pass: design, bench (12 runs,
``occasion_cycles`` 79,235, ``virus_cycles`` 37,658, ``four_layer_cycles`` 6,472),
coverage, mutants (28 of 30 and 20 of 20 in control logic, with the two survivors of
seed 1 above) and faults. The faults are deliberate bugs of the tag queue, each planted
in a copy:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault
     - caught by
   * - queue popped when a trailer is built (``tests/faults/tag_pop_on_build.patch``)
     - ``test=tag_abort``: the abort trailer that replaces the discarded normal
       trailer carries the next occasion's set and tag
   * - two-entry queue (``tests/faults/tag_two_entries.patch``)
     - ``test=tag_stall`` and ``test=tag_abort``: the oldest occasion's trailer
       carries the youngest's set and tag
   * - the scheduler starts occasions while abort trailers are owed
       (``tests/faults/abort_start_not_held.patch``, release 1.1's behaviour)
     - ``test=tag_abort``: four, then five occasions in flight, and after the second
       reset one abort trailer with another occasion's tag and none for the others
   * - a trailer that enters the skid register in an abort's first cycle is not
       counted (``tests/faults/abort_skid_trailer_lost.patch``, release 1.1's
       behaviour)
     - ``test=tag_abort``, at the one offset of the sweep that meets the trailer there,
       by the run's timeout

The same bugs were also tried by hand, with other broken versions, against all twelve
runs: the set bit inverted is caught by every run, tags that a core reset does not clear
by ``test=tag`` and ``test=tag_stall``, a tag read when the trailer is built instead of
at the first beat by eight runs, and a tag captured two cycles late by ``test=tag`` and
``test=tag_stall``. A tag captured one cycle late is caught by no run. The set that an
occasion binds takes writes again only once it is the shadow set, and the nearest event
that could change the captured value, a commit right behind the first beat, takes
effect only two cycles after it, so one cycle late gives the same trailers in every
case that the ports can build.

Which sweep offset meets the trailer entering the skid register cannot be seen at the
ports. A build of the bench with monitors inside the design, which is not kept, showed
that it is offset 4 on seed 1 and that no first sample beat is taken while abort
trailers are owed; on every seed the sweep sent 189, 190 and 191 data beats at its first
offsets and 192 at the other five. The reach check relies on the trailer being built one
cycle after the last data beat.

Not checked
-----------

* The drop counts in an abort trailer that replaces a normal trailer discarded from the
  skid register. The merge clears its counts when a trailer is built, so such an abort
  trailer carries the counts since the discarded trailer, and the counts that the
  discarded trailer held are lost. Every abort case of the bench has zero drops.
* For the patched top: the sweep of ``test=tag_abort`` holds the output low, without the
  random stalls of the probe that found the skid fault, and the in-flight count at the
  ports lags an occasion's start by 24 beats.

* Saturation of the drop counters at 65535, which needs too long a run.
* Saturation of the raw estimate, which no input reaches. Samples are at most 2048 and
  reference parts at most 127 in magnitude, so the four terms of a bin sum to at most
  4 x 2 x 2048 x 127 = 2,080,768 in magnitude, which rounds to at most 32,512, below
  the saturation bound of 32,767.
* Reads of a coefficient bank that no occasion uses, because their data reach no
  output.
* ``N_PRB`` outside 1 to 273, and an occasion before the first commit after a core
  reset, whose outcomes the interface leaves open.
* A configuration beat in flight at a reset, and whether a dropped ``COEF_LOW``
  changes the held coefficients (the bench always sends ``COEF_LOW`` again).
* Abort latency is checked with a margin of 24 cycles, not exactly.
* Only four layers among the counts below six is measured for rate.
* The virus does not access every SRAM in every cycle. The coefficient banks reach
  about 48% and the estimate memories 49 to 57%, for the reasons given in
  :doc:`integration` (Power virus).
* ``scan_en`` and ``test_mode`` are held at 0 in the testbench. Scan shift is
  simulated on the netlists (below).
