Integration notes
=================

Senica-CHEST sits between the FFT block, which drives its eight input streams, and the
detector, which takes its output stream into channel memory. These notes list what the
chip around it must provide and what it can rely on.

Neighbours
----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - neighbour
     - obligation
   * - FFT block
     - drives ``s_axis_fft<t>_*`` from fft_clk with at most 610 ps of output delay and
       takes ``tready`` with 610 ps of input delay, both counted from the mean clock
       arrival at this block's registers; sends a restart marker on all eight streams
       after every reset of either domain, ahead of the next occasion; sends ``tlast``
       on the last sample beat of every occasion on every stream; sends configuration
       on stream 0 only
   * - detector
     - takes ``m_axis_det_*`` from core_clk with 500 ps in each direction; accepts the
       trailer beat (bin value 1023) that ends every occasion, and reads the abort
       flag in it
   * - clock generation
     - core_clk at 1.0 GHz and fft_clk at 737.28 MHz, asynchronous; both at 100 MHz in
       scan shift
   * - reset control
     - holds each raw reset low for at least 18 fft_clk cycles; either reset may come
       alone and at any time

Clock balancing
---------------

The core_clk tree has at most 595 ps of insertion from the port at SS. The FFT block
and the detector balance their own clocks to that insertion, so the port budgets need
no latency terms. The fft_clk tree of this block is balanced to the core_clk insertion
as well, so the FFT block sees ``tready`` change at the same time as its own
registers' clock.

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
only by the bumps over the block's outline, at 48 um pitch in a VDD and VSS
checkerboard on M9.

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

``scan_en`` and ``test_mode`` are both 1 in scan shift and both 0 in functional
operation. The block has 22 scan chains, each of one clock: sixteen through pairs of
tiles, four of core_clk in the top and two of fft_clk.

Views
-----

``make tile-views`` writes the tile's abstract LEF and its Liberty at SS, TT and FF
under ``build/chest_tile/views``, each from the clocked tile in a session of its own.
The block's hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) are written once
the block is routed; that step does not exist yet.
