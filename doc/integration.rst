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
