Verification
============

The testbench ``chest_tb`` (``tb/chest_tb.sv``) drives ``chest_top`` at its ports and
checks every output beat against the reference model ``chest_model_pkg``
(``tb/chest_model_pkg.sv``). Both were written from :doc:`interface` alone. The model
computes the Gold and Zadoff-Chu references, the despread, the window with its
clamping, the position and row, the filter with its rounding and saturation, the output
order, the trailer and the configuration-set rules in stream 0 order. It keeps each
occasion's set index and that set's ``CFG_TAG`` from the occasion's first sample beat,
and every trailer, normal or abort, is compared in full, bits [48:32] included. Every
generated configuration writes a random tag. The testbench credits each dropped
configuration beat to the next trailer that reaches the output, and the model builds
the trailer from the counts that it is given. All stimulus is generated in the bench
from a seed (``+seed=N``, default 1), so the project keeps no test input files.

The bench drives core_clk from ``+period_ns`` and fft_clk at 1.356 ns (a half period of
0.678 ns) with a phase that follows the seed. Each run ends with ``BENCH PASS`` or
``BENCH FAIL``, and a watchdog fails it after 1,000 us (``test=full``), 150 us
(``test=virus``) or 200 us (the others). Besides the beats, every run checks the port
rules that it can see: no transfer while ``tready`` is low, an offered output beat held
until taken, ``tready`` low within three fft_clk edges of either reset,
``m_axis_det_tvalid`` low within three core_clk edges of a core reset, and at most three
occasions in flight. An occasion counts as in flight at the ports once 24 of its beats
have entered every stream, since the input FIFOs hold 8, and until its trailer is
transferred.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - run
     - content
     - figure
   * - ``test=full``
     - rate case A: a 273-PRB eight-layer Zadoff-Chu occasion (``OCC`` 0x7311) whose
       samples start 50 cycles after its ``COMMIT``, then a second one right behind it,
       its set written during the first. Then 273 PRBs with eight layers of Gold behind
       its full set of all 256 coefficient rows, 64 PRBs with four layers and another
       port map, 5 PRBs with low-PAPR, and 273 PRBs of Zadoff-Chu with five layers,
       which reads every phase word of both reference memories, each next set written
       and committed during the current occasion. After a core reset, rate case B: 273
       PRBs with eight layers of Gold (``OCC`` 0x7511, ``LOW_PAPR`` 1, ``REF_OFFSET``
       4095), 50 cycles after its ``COMMIT``, with the next set (237 or 269 beats,
       ending with ``COMMIT``) written on stream 0 in one burst after the 1,000th
       sample beat and used by a 4-PRB occasion. Then rate case C: a 273-PRB
       Zadoff-Chu occasion starts, a Gold set (``OCC`` 0x7511, ``REF_OFFSET`` 4095, 109
       beats) is committed within its first 400 cycles, a minimum FFT reset aborts it,
       and the Gold occasion then runs at the full rate. Then rate case D, three times
       after a core reset: a Gold occasion set up as in case B, its samples 50 cycles
       after its ``COMMIT`` (D1) or queued right behind it on stream 0, so that the
       first sample beat follows at the next fft_clk edge (D2), and D2 again with
       ``REF_OFFSET`` 3807, the longest skip (D3). Each time the next set, with every
       register and all 256 rows (557 beats, ending with ``COMMIT``), is written in one
       burst after the 1,000th sample beat and used by a 4-PRB occasion.

       Rate case E, after a core reset: a Gold occasion (``OCC`` 0x7511) right behind
       its ``COMMIT`` is aborted by a minimum FFT reset 12 cycles after its ninth sample
       beat enters, while its reference is still written. The input then stays idle for
       300 cycles, and case D2 follows on the other set, whose registers alone are
       written (45 beats), on the 256 rows that case D3's next set left in its bank.
       The first sample beat of D2, D3 and E must be taken within 100 cycles of the
       ``COMMIT``. The bench sees the take at the ports as the transfer of the ninth
       sample beat, because the core takes beats from the heads of the eight-entry
       FIFOs
     - ``occasion_cycles``, the slowest of the nine 273-PRB eight-layer occasions, each
       from the transfer of its first sample beat on stream 0 to the transfer of its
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
       reset ends, and an occasion on the coefficient bank written before the reset,
       then a second core reset while a committed set's reference is generated, and a
       full check
     -
   * - ``test=fft_reset``
     - FFT reset alone in mid-traffic: abort trailer, a pending commit kept, a beat in
       the first cycle after the reset ends. Then an FFT reset with no occasion in
       flight while a committed set's reference is generated (no trailer, the set kept),
       and one with two occasions in flight. Last, a 273-PRB four-layer low-PAPR Gold
       occasion right behind its ``COMMIT`` is aborted as in rate case E, and an
       occasion follows on the same set with no commit while its reference is still
       written, then a full check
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
       unknown opcodes and an unknown address (0x0D), a restart marker outside the
       discard state
     - drop counts in the trailers
   * - ``test=tag``
     - thirteen back-to-back 1-PRB one-layer occasions, each with its own tag and
       commit; tag writes dropped while a set is pending, on stream 0 and stream 5; a
       tag written to the set that the previous occasion used, after its last task and
       before its trailer; a core reset with non-zero tags in both sets, after which
       an occasion without a commit returns set 0 and tag 0; a commit right behind an
       occasion's first sample beat
     -
   * - ``test=tag_stall``
     - the sequence of ``test=tag`` with random ``m_axis_det_tready`` and low stretches
       of 50 to 800 cycles, with the output held until three occasions are in flight
     -
   * - ``test=tag_abort``
     - three rounds of three back-to-back 1-PRB occasions on alternating sets with
       their own tags, the output held on a chosen beat of the oldest, then an FFT
       reset: on a data beat 24 before its end (three abort trailers), on its last
       data beat for 64 cycles so that its trailer is built behind it (three abort
       trailers, the first replacing it), and on its trailer (which completes, then two
       abort trailers).

       Then an FFT reset with three occasions in flight and the output held, followed
       by restart markers and two new occasions while the abort trailers are owed, a
       second FFT reset, two tagged occasions and the output's release. The oldest
       three must get abort trailers, the two withdrawn occasions none and the last two
       normal ones.

       Then the drop-count sweep: eight one-occasion steps, each a tag write and
       ``COMMIT``, 1 to 12 dropped ``REG_WRITE`` beats on stream 0 and 1 to 3 dropped
       beats on each of streams 1 to 7, with the output held on the occasion's last
       data beat and ``fft_rst_n`` taken low at core_clk offsets 6 to 13 after the
       sixteenth data beat from the end. Each step must end with exactly one abort
       trailer, with its own tag and every beat dropped since the previous trailer on
       the output, a discarded normal trailer's included. An occasion without drops
       follows.

       Last, the exact case: a 1-PRB one-layer set, ``COMMIT``, 12 dropped writes on
       stream 0 and drops on streams 1 to 7, the output held on the occasion's last
       data beat until its trailer is built, and an FFT reset of exactly 18 fft_clk
       cycles. The abort trailer must carry all these drops, and the occasion after it
       0 and 0.

       Then the drain sweep: eight 1-PRB occasions, each with its trailer built in the
       skid register behind its held last data beat, and ``m_axis_det_tready`` released
       so that the beat drains at core_clk edge 2 to 9 after the FFT reset's
       assertion. Each occasion must end with exactly one trailer, an abort trailer
       wherever the output drains in or after the abort's first cycle.
     -

A run also fails when its cases are not reached:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - reached when
   * - ``test=full``
     - each rate case has a set pending at its first sample beat and ends with a normal
       trailer; the first sample beat of cases A, B and D1 follows the ``COMMIT`` by 49
       to 51 cycles, and that of cases D2 and D3 is transferred at the fft_clk edge
       after the ``COMMIT``'s; the second Zadoff-Chu occasion starts before the first
       one's trailer; case B's next set is 210 to 300 beats and case D's 557, none of
       them dropped, and each ``COMMIT`` goes before its case's trailer; case C's
       ``COMMIT`` comes within 400 cycles of the Zadoff-Chu occasion's first sample
       beat, and that occasion is aborted. In case E the first sample beat of the
       occasion to abort is taken before the FFT reset, that occasion ends with an
       abort trailer, and the first sample beat of the occasion after it follows at the
       fft_clk edge after the ``COMMIT``'s, as in D2 and D3
   * - ``test=fft_reset``
     - the occasion aborted before its set is used again has its first sample beat
       taken before the FFT reset, and it ends with an abort trailer
   * - ``test=tag``
     - stream 1's ``tready`` low for at least 8 cycles (back to back); at least 16
       stream-0 beats behind the tag write enter before the earlier trailer; both
       tags non-zero at the core reset
   * - ``test=tag_stall``
     - as ``test=tag``, and three occasions in flight at once, counted at the ports
   * - ``test=tag_abort``
     - in each round, three trailers owed, the youngest occasion in flight and the
       planned beat on offer before the reset; for the second reset, no trailer since
       the first and the same beat held; for the sweep, offsets from one that cuts off
       the last data beat to at least three that send it; for the exact case, two
       beats left with the last data beat on offer, counts of 12 and at least 7, and 0
       and 0 expected for the occasion after it; for the drain sweep, a step that ends
       with an abort trailer right after one that ends normally

Which sweep offset meets the trailer entering the skid register cannot be seen at the
ports. A build of the bench with monitors inside the design, which is not kept, showed
that it is offset 4 on seed 1 and that no first sample beat is taken while abort
trailers are owed. The sweep sends 189, 190 and 191 data beats at its first three
offsets and 192 at the other five. The reach check relies on the trailer being built one
cycle after the last data beat.

Results
-------

Results of commit 08f3758, run with seed 1 by the tile's sign-off in run
``make_signoff_f`` (the first nine runs) and the top's (all twelve). Every check passes:
design 14 of 14 items, bench 16 of 16, coverage, mutants (below) and the eleven faults.
The figures are cycle counts, so they hold at any corner. The twelve runs took 22.2 s of
simulation in the tile's sign-off, on a machine shared with the top's build.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - figure
   * - ``test=full``
     - pass
     - occasion_cycles 79,755
   * - ``test=virus``
     - pass
     - virus_cycles 37,377 (896 to 38,273 ns)
   * - ``test=small``
     - pass
     -
   * - ``test=reference``
     - pass
     -
   * - ``test=core_reset``
     - pass
     -
   * - ``test=fft_reset``
     - pass
     -
   * - ``test=reset_sweep``
     - pass
     -
   * - ``test=backpressure``
     - pass
     - four_layer_cycles 6,245 (64 B = 6,144)
   * - ``test=config``
     - pass
     -
   * - ``test=tag``
     - pass
     -
   * - ``test=tag_stall``
     - pass
     -
   * - ``test=tag_abort``
     - pass
     -

``test=full`` runs 794 us of simulated time. Its rate cases on the RTL of release 1.3
(commit 6081650) and at commit 08f3758:

.. list-table::
   :header-rows: 1

   * - 273-PRB eight-layer occasion
     - release 1.3
     - at commit 08f3758
   * - rate case A, Zadoff-Chu 50 cycles after its ``COMMIT``
     - 78,891
     - 78,891
   * - Zadoff-Chu right behind Zadoff-Chu
     - 78,951
     - 78,951
   * - Gold behind its full set of all 256 rows
     - 79,241
     - 78,917
   * - rate case B, Gold with ``LOW_PAPR`` and ``REF_OFFSET`` 4095
     - 79,755
     - 79,228
   * - rate case C, Gold after an aborted Zadoff-Chu occasion
     - 79,384
     - 78,891
   * - rate case D1, Gold 50 cycles after its ``COMMIT``, next set during it
     - 80,190 (fails)
     - 79,714
   * - rate case D2, Gold right behind its ``COMMIT``, next set during it
     - 80,241 (fails)
     - 79,751
   * - rate case D3, as D2 with ``REF_OFFSET`` 3807
     - not run
     - 79,755
   * - rate case E, as D2 after an aborted Gold occasion
     - not run
     - 79,749, first take within 53 cycles of the ``COMMIT``

Seeds 2 and 3 gave 80,191 and 80,194 for D1 and 80,239 and 80,237 for D2 on release
1.3's RTL, and 79,756 and 79,757 for the slowest case at commit 08f3758. On the RTL of
commit f784b98, before the repair of row K1 of the design review, rate case E takes
79,882 cycles and fails its check with its first take 185 cycles after the ``COMMIT``.

Deliberate faults
-----------------

Each fault is a patch in ``tests/faults/`` that the sign-off faults check applies to a
copy of the RTL, and the bench must fail on it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault
     - caught by
   * - queue popped when a trailer is built (``tag_pop_on_build.patch``)
     - ``test=tag_abort``: the abort trailer that replaces the discarded normal
       trailer carries the next occasion's set and tag
   * - two-entry queue (``tag_two_entries.patch``)
     - ``test=tag_stall`` and ``test=tag_abort``: the oldest occasion's trailer
       carries the youngest's set and tag
   * - the scheduler starts occasions while abort trailers are owed
       (``abort_start_not_held.patch``)
     - ``test=tag_abort``: four, then five occasions in flight, and after the second
       reset one abort trailer with another occasion's tag and none for the others
   * - a trailer that enters the skid register in an abort's first cycle is not
       counted as owed (``abort_skid_trailer_lost.patch``)
     - ``test=tag_abort``, at the one offset of the sweep that meets the trailer there,
       by the run's timeout
   * - while a Zadoff-Chu generator runs, a take waits only for a cycle without a
       write, not for its word (``reference_read_ahead.patch``)
     - ``test=full``: rate case A's first beats read words that are not yet written,
       and its estimates differ from the model
   * - a discarded normal trailer takes its drop counts with it
       (``abort_counts_lost.patch``)
     - ``test=tag_abort``: a sweep step's abort trailer reports 0 and 0 where 12 and
       13 beats were dropped
   * - a normal trailer in the skid register at an abort is still sent when the output
       drains in that cycle, so its occasion gets two trailers
       (``skid_trailer_sent.patch``)
     - ``test=tag_abort``: the drain sweep's step that drains the output in the abort's
       first cycle ends with two trailers
   * - a Zadoff-Chu reference whose occasion an FFT reset aborted is written to its
       end, so a held commit waits up to 1,638 cycles
       (``zadoff_chu_not_abandoned.patch``)
     - ``test=full``: rate case C takes 80,726 cycles (80,234 at commit ca49e54)
   * - the Gold generator writes in cycles in which the scheduler allows a take on
       the memory that it writes (``gold_write_over_take.patch``)
     - ``test=full``: the Gold occasion behind its full set, whose reference is still
       written at its first beat, gets estimates that differ from the model
   * - a Gold set is opened to its first sample beat while the generator still skips,
       so the beat's word check is made on the occasion before's set
       (``gold_open_in_skip.patch``)
     - ``test=reference``: the Gold occasion whose set was committed during a
       Zadoff-Chu occasion reads words that are not yet written
   * - a Gold reference whose occasion an FFT reset aborted is written to its end, and
       the generator writes nothing while the idle input leaves a take allowed
       (``gold_not_abandoned.patch``)
     - ``test=full``: rate case E's first sample beat is taken 185 cycles after its
       ``COMMIT``, against 100

Other broken versions, not kept as patches, were tried by hand against the twelve runs
of the functional ECO's bench: the set bit inverted is caught by every run, tags that a
core reset does not clear by ``test=tag`` and ``test=tag_stall``, a tag read when the
trailer is built instead of at the first beat by eight runs, and a tag captured two
cycles late by ``test=tag`` and ``test=tag_stall``. A tag captured one cycle late is
caught by no run. The set that an occasion binds takes writes again only once it is the
shadow set, and the nearest event that could change the captured value, a commit right
behind the first beat, takes effect only two cycles after it, so one cycle late gives
the same trailers in every case that the ports can build.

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

At commit 9923c14 it passes, with ``tready`` up five fft_clk edges after the release.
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
     - 1,218, 1,218, 1,218, 1,216
   * - top, own fft_clk flops
     - 20 and 21
     - 1,686, 1,685

The simulation has not yet run on the top built with the configuration tag. The
results of this section are of release 1.1's top, whose chains 16 to 19 held 1,166,
1,166, 1,166 and 1,165 flops, the last of them inverted.

On the placed databases of commit fdad5ac every chain passes, in about 9 minutes. A tie
net that synthesis names after ``scan_out[16]`` would tie that port in the written
netlist, so the stitch script renames it. The simulation fails on a netlist with one SI
connection cut (``tests/cases/scan_cut_si.sed``), with 64 of 64 bits wrong. It has not
run on the routed databases.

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
the reason that no test catches them. At commit 2690bdc, with the configuration tag and
the reference and count repairs, the first draw catches 28 of 30, with the two
survivors of seed 1 below, and 19 of 20 in control logic. The control survivor inverts
the reset value of ``zc_write`` in ``chest_ref_seq``, so both reference memories take
one write in the first cycle after a core reset. Every reference is written again after
its commit before an occasion reads it, and an occasion before the first commit after a
core reset is left open by the interface specification, so no test can see it. At
commit ca49e54, where a Gold occasion reads its reference while it is written, the first
draw again catches 28 of 30 and 19 of 20 in control logic, with the same three
survivors (coverage and mutant checks of that commit).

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

Not checked
-----------

* In ``test=tag_abort``, the sweep holds the output low, without random stalls, and
  which sweep step meets which trailer position is inferred from how many data beats
  were sent, not seen. The in-flight count at the ports lags an occasion's start by 24
  beats.
* Drop counts of an occasion that is withdrawn. If an occasion that has drops counted
  against it is withdrawn, the testbench does not pass those drops on to the next
  trailer. No run does this.
* A configuration beat dropped after an occasion's last sample beat and before its
  trailer is transferred, where the interface leaves open which trailer counts it. The
  bench offers a beat that is to be dropped only once every occasion before the one that
  counts it has ended.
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
