Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who
were given only the requirements and the plan. They worked concrete cases through it
and reported faults that they could show (R1 to R11). Rows S1 to S6 are later cases in
the same form. Each row gives the failing case, its severity, the fix that the plan or
the specification took, and the test or run that covers it.

Bench runs are named by their plusargs (``test=NAME``) and are defined in
:doc:`verification`. Every one of them passes in the sign-off bench and gatesim checks
of runs ``tile_eco_c`` and ``top_route_b``. The project's own checks are named by their
make targets, and runs by their records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Back-to-back occasions of different size and layer count: the next
       configuration is parsed while the last tasks of the current one still run, so
       they see the wrong allocation and port map. Holding stream 0 instead deadlocks.
     - serious
     - The configuration is double-buffered as a whole and every beat and task
       carries a set tag. A set is bound to an occasion at its first sample beat.
     - ``test=full`` (273 PRBs and eight layers, then 64 PRBs and four layers with
       another port map, each next set committed during the current occasion),
       ``test=virus``
   * - R2
     - One PRB gives three bins: the six-tap window takes the next antenna's bins, and
       a bin below 15 is both among the first seven and the last eight.
     - serious
     - The window never spans two passes, taps are clamped to the band and zero
       where the band has fewer than six bins, and for 16 bins or fewer the position
       is the bin index.
     - ``test=small`` (B = 3, 6, 12, 15 and 18), ``test=full`` (B = 819)
   * - R3
     - A reset of one domain alone in mid-traffic leaves the streams misaligned, and
       after an FFT reset alone the core takes the restarted stream as the rest of the
       old occasion.
     - serious
     - After any reset every stream discards up to a restart marker (see S1). An FFT
       reset alone aborts the occasion in flight and ends it with an abort trailer.
     - ``test=core_reset``, ``test=fft_reset``, each with a full occasion and an access
       in the first cycle after the reset
   * - R4
     - The FIFO sides leave reset at different times, so a Gray pointer can jump by
       several bits while the other side runs, and ``tready`` can be high while the
       logic behind it is in reset.
     - serious
     - A FIFO side clears its pointer only while it sees the other side in reset.
       The port enables come from registered reset synchronizer stages (see S5).
       Minimum reset lengths are derived in the plan.
     - ``test=reset_sweep``, and ``make reset-x`` (commit 3a12458), which fails with a
       reset of three fft_clk cycles. The sign-off crossings check passes (run
       ``make_signoff_a``).
   * - R5
     - The spine sized by the SRAM height carries more horizontal nets at column 1
       than it has tracks.
     - serious
     - Samples flow west to east only, registered at the FIFOs and again in each
       column with the same depth to every tile, and the spine height is set by a
       track count at its worst cross-section, written in the floorplan chapter.
     - The floorplan's track count, 820 nets on 1,253 tracks at column 1, and no
       global-route overflow (runs ``top_place_a`` and ``top_route_b``). No congestion
       map is recorded. The per-column sample register is not built (below).
   * - R6
     - With five layers or fewer the detector stream, at one beat per antenna and
       bin, limits the rate below the lane rate.
     - moderate
     - The interface chapter states the output-limited rate of 64 B cycles.
     - ``test=backpressure``: 6,470 cycles at four layers against 64 B = 6,144
   * - R7
     - With the low-PAPR initialisation, CDM group 1 has a Gold sequence of its own,
       which one value per index cannot give.
     - moderate
     - ``LOW_PAPR`` gives each group its own ``CINIT`` and reference.
     - ``test=reference``, ``test=full`` (5 PRBs with low-PAPR)
   * - R8
     - Taps latched one edge after the coefficients pair tap i with coefficient i + 1.
     - moderate
     - The task reaches the tile with its coefficient row, and taps and coefficients
       are loaded into the lane at the same edge.
     - ``test=reference`` (class changes at given bins for B = 30 and B = 15, every
       tile's beats against the model). No assertion on the four-cycle coefficient
       latency is written.
   * - R9
     - ``scan_en`` registered at the tile pin and then stitched into a chain drops the
       shift enable on thousands of flops.
     - moderate
     - ``scan_en`` is a buffered static net, and stitching skips any flop that drives
       an SE pin.
     - ``make scan-shift`` through every chain of both levels (runs ``top_route_b`` and
       ``make_signoff_a``), which fails on ``tests/cases/scan_cut_si.sed``. No flop
       steers a scan enable in either level's scan report.
   * - R10
     - A 600/400 ps boundary split leaves nothing for the clock offset between levels
       and OCV on the unshared clock paths.
     - moderate
     - 550 ps on the top's side, 380 ps on the tile's side, 70 ps reserved.
     - ``make flat-timing`` in both modes at SS and FF. It passes in release 1.0
       (run ``make_signoff_b``: setup +3.5 ps at SS, hold +0.4 ps at FF) and in
       release 1.1 (run ``make_signoff_c``: setup +1.6 ps at SS, hold +6.7 ps at FF).
   * - R11
     - The tile's IR analysis fed along its whole M6 pins, and the top's seeing no
       resistance inside the tile, count the M6 segments between M7 landings in
       neither level.
     - moderate
     - The tile's analysis is fed at the top's M7 landing points, at most 10.8 um
       apart per net.
     - The tile's sign-off ir check, fed at the 357 landings per rail, gives 0.368%
       (run ``tile_eco_c``). ``make check-ir-total`` gives 13.05 mV at 1.25 times (run
       ``top_route_b``). ``make check-sources`` in CI keeps the landings current.
   * - S1
     - Streams skewed by one occasion when a core reset hits: each stream discards up
       to its own next ``tlast``, so stream 0 restarts one occasion later than
       stream 3 and stays misaligned.
     - serious
     - After a reset each stream discards up to a restart marker (``tuser`` and
       ``tlast`` both 1) that the source sends on every stream after every reset.
     - ``test=reset_sweep``, with stream 3 held short of its ``tlast``
   * - S2
     - Configuration writes after a commit overwrite the pending set, and a commit
       that arrives after the next occasion has started switches that occasion's set
       after its first bin.
     - serious
     - A set is bound at the first sample beat of an occasion. Writes between a
       commit and that beat are dropped and counted; writes while the shadow set is
       still in use are held.
     - ``test=config``, ``test=full``
   * - S3
     - A second commit within one occasion holds stream 0 ahead of samples that the
       swap waits for, and the block deadlocks.
     - serious
     - A configuration beat while a set is pending is dropped and counted, never held.
       Holding happens only after the binding, when the earlier occasion's samples
       are all in.
     - ``test=config``
   * - S4
     - The fft_clk tree has no insertion target, so the FFT block, balanced to the
       core insertion, can see a hold failure on ``tready``.
     - moderate
     - The fft_clk insertion is balanced to the core_clk insertion within 30 ps at SS
       and FF, with 50 ps of skew, and the clock insertion script checks both clocks.
     - ``make check-clock-tree``: fft_clk mean +19.0 ps at SS and -15.8 ps at FF from
       the core_clk mean, skew 28.6 ps (run ``top_route_b``)
   * - S5
     - Raw resets gate ``tready`` and ``tvalid`` asynchronously to the neighbour's
       clock, so its registers can go metastable.
     - serious
     - Each port is gated by a register of its own clock, cleared from the second
       synchronizer stage. No port is driven by a raw reset.
     - ``test=reset_sweep`` and the bench's port rules on ``tready`` and
       ``m_axis_det_tvalid``, and ``make reset-x`` (commit 3a12458)
   * - S6
     - A 16-bit ``tuser`` has no room for an abort flag beside six antenna bits and ten
       bin bits.
     - moderate
     - Bin value 1023 marks a trailer beat, which ends every occasion and carries the
       abort flag in its antenna field.
     - ``test=fft_reset`` (abort trailers), ``test=config`` (drop counts in the
       trailers)

Top clock tree after release 1.0
--------------------------------

After release 1.0 the top's clock tree stage stitches the top's own chains again along
the tree and moves each SRAM clock buffer up its branch (Design plan, Clock trees). The
change was reviewed in the same way, from the requirements, the plan and the change
alone. Rows C1 to C3 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - An SRAM clock pin moved 101 ps earlier at FF, about 140 ps at SS, spreads
       core_clk over the 100 ps skew limit, which counts the SRAM clock pins as
       registers. In release 1.0 the registers spanned 503.2 to 587.0 ps at SS.
     - serious
     - A pin may arrive no earlier than 85 ps before the latest core_clk register at
       SS, the tiles' registers included. The SRAM inputs that this leaves short of
       hold take delay cells.
     - ``make check-clock-tree`` at SS and FF on the next routed build; the tap report
       of the clock tree stage (each pin's arrival). On the build of run
       ``top_signoff_g`` the SRAM clock pins arrive at 510.1 to 544.5 ps at SS, inside
       the registers' 496.9 to 585.9 ps, and the check passes at both corners (skew
       89.0 ps at SS, 64.4 ps at FF). Release 1.1's ``make signoff`` (run
       ``make_signoff_c``), on the same databases, gives the same figures
   * - C2
     - The moves come after the column balance, and a move onto a delay stage's net
       or the tap net would load a balanced branch with an unmeasured wire.
     - moderate
     - The climb stays on the tree builder's nets and the column roots', and the tap
       report gives each column's branches again after the moves.
     - the tap report of the clock tree stage; ``make check-clock-tree``
   * - C3
     - ``make scan-shift`` with no database named simulated the top's placement
       database, whose chains are no longer the ones built.
     - minor
     - The top's database defaults to its latest stage, as the tile's does.
     - ``make scan-shift`` on the clock tree database or later

Functional ECO of release 1.2
-----------------------------

The plan's Functional ECO section was reviewed before the work in the same way (rows
E1 to E5). A probe of the bound on occasions in flight, by simulation of release 1.1's
RTL with monitors inside it, then found rows E6 and E7, and the change with both fixes
was reviewed again from the requirements, the plan and the interface specification
alone (rows F1 to F6). Rows E3 to E5 concern the ECO's patch of the routed top, whose
scripts run at commit f3cab9d. The top with the tag is now built by a new run.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Back-to-back 1-PRB occasions of five layers or fewer, or any detector stall,
       start a third occasion while the oldest still waits for its trailer. A
       two-entry tag queue then loses an entry, and every later trailer carries a
       neighbour's tag until a core reset. The interface specification's two
       occasions in flight is the same error.
     - serious
     - A three-entry queue, and the bound of three derived in the interface
       specification (Occasions in flight), with the abort trailers that follow.
     - ``test=tag_stall`` (back-to-back 1-PRB one-layer occasions with their own
       tags, output held until three are in flight), ``test=tag`` (without stalls),
       ``test=tag_abort`` (an FFT reset with three in flight, three abort trailers);
       the fault ``tag_two_entries`` (a two-entry queue) fails the bench
   * - E2
     - A normal trailer waits in the skid register when an FFT reset discards it. The
       abort trailer that replaces it would read the next occasion's entry if the
       queue were popped when the trailer was built.
     - serious
     - The head is read when a trailer is built, and popped only when a trailer is
       transferred (tvalid, tready and tlast).
     - ``test=tag_abort`` (a reset while a normal trailer waits in the skid
       register, with a different tag on each occasion); the fault
       ``tag_pop_on_build`` fails the bench
   * - E3
     - A new flop on the nearest leaf is often under a clock gate and loses writes; a
       new clock gate for the tag is in no register's data cone, so a cone copy misses
       it; geometric scan stitching joins leaves that hold cannot meet; a flop in a
       tile-pair chain changes a tile input in functional mode.
     - serious
     - Tags, stages and queue take data-side enables. Each new flop is placed in the
       span of an ungated core_clk leaf that has room and joins that leaf, and is
       stitched into chains 16 to 19 after a flop of its own leaf. ``cones.py`` stops
       on a new or changed clock gate.
     - run ``eco_signoff_a``: equivalence and scan shift pass; the clock slew at TT
       (60.5 ps on 5 pins), the core_clk insertion (596.9 ps) and flat hold at FF
       (+2.1 ps) show that the leaves' load was checked by room alone, which is open
   * - E4
     - The 17 bits cross the spine from the parser to the merge. The base's ECO stage
       only swaps thresholds, so a bare 120 um M2 net reads about 365 ps of slew at SS,
       and hold on a bare hop cannot be swapped away. The only earlier routed edit on this top
       ended with 928 markers.
     - serious
     - Three one-cycle stages placed by the patch, repeaters by the repair stage on any
       new net over 150 um, hold buffers on the new nets; one edit routed
       incrementally on the rebuilt base first.
     - run ``top_edit_a`` (one repeater, 0 markers after the second pass); run
       ``eco_route_a`` (0 markers after the sixth pass); run ``eco_signoff_a``: setup
       and hold pass, 9 pins miss the slew limit, which is open
   * - E5
     - Frozen placement counts removed cells, so the removed trailer-mux gates and the
       fillers placed again fail it; a bench locked at release 1.0 compares trailer
       bits above 31 with 0 and fails on tdata[48].
     - serious
     - The patch writes its exceptions (the new flops and the removed cells) for the
       ``[frozen]`` table; the bench changes with the specification, as a patch in
       ``eco/``.
     - the sign-off's frozen check (run ``eco_signoff_a``); the bench runs
       ``test=tag``, ``test=tag_stall`` and ``test=tag_abort``
   * - E6
     - An FFT reset behind a stalled detector returns the scheduler's slots while
       abort trailers are owed. New occasions start, up to five are in flight, the
       merge's two-bit counts wrap, and after a second reset four occasions get no
       trailer (release 1.1's RTL, probe seed 23).
     - serious
     - The merge's ``owed != 0`` goes back to the scheduler through three stages, and
       no first sample beat is taken while it is set.
     - ``test=tag_abort`` (an FFT reset and a second one while abort trailers are
       owed); the fault ``abort_start_not_held`` fails the bench
   * - E7
     - In the first cycle of an abort a normal trailer can enter the skid register
       while the abort clears it, so its occasion gets no trailer (release 1.1's RTL,
       1 of 651 reset positions in the probe).
     - serious
     - A trailer that enters the skid register in an abort cycle is counted back into
       the open occasions.
     - ``test=tag_abort`` (an FFT reset swept over the cycles around the trailer); the
       fault ``abort_skid_trailer_lost`` fails the bench
   * - F1
     - If the last abort trailer could be built while the one before it still waits
       in the output register, ``owed`` would reach 0 with two aborted occasions in
       flight, and two new occasions would make four.
     - none
     - No fault: an abort trailer is built only when the output and skid registers
       are both empty, one at a time, and the plan now says so.
     - ``test=tag_abort``
   * - F2
     - By the same case, the second trailer would read the first one's queue entry.
     - none
     - No fault, for the same reason.
     - ``test=tag_abort``
   * - F3
     - A new flop on a leaf whose flops lie in a tile-pair chain could not be stitched
       beside a flop of its own leaf in chains 16 to 19.
     - none
     - No fault: chains 16 to 19 hold every core_clk flop of the top, so every
       ungated leaf of the top has flops in them. The scan stage stops otherwise.
     - the scan stage of the ECO (``5_scan``), ``make scan-shift``
   * - F4
     - Capturing the binding register at the first beat would take the previous
       occasion's set whenever a set is pending.
     - moderate
     - The stages capture the set that the occasion binds (the pending set if one is
       pending), and the plan now says so.
     - ``test=tag`` (tags in both sets through commits)
   * - F5
     - Two modulo-3 pointers cannot tell a full queue from an empty one, so an
       overflow would pass without a sign.
     - minor
     - Not fixed: the bound of three makes the queue never overflow, and the bench
       checks every trailer's tag and set against the model, so an overwrite shows as
       a mismatch.
     - every bench run
   * - F6
     - Wording: the repeater spacing was cited from no section, and the reset was
       given as 25 core_clk cycles where the synchronized abort can last 24.
     - minor
     - Corrected in the plan.
     -
   * - F7
     - A normal trailer discarded from the skid register by an FFT reset takes its
       drop counts with it, since the merge clears the counts when a trailer is built;
       the abort trailer that replaces it counts only from the discarded one. Found by
       reading the merge while writing the bench, not by the review.
     - minor
     - Fixed (row G3): the discarded trailer's counts go back into the running counts,
       and the interface specification says so in the trailer table.
     - ``test=tag_abort`` (drops before every step of the reset sweep, and the case of
       12 dropped beats); the fault ``abort_counts_lost`` fails the bench

Reference timing and abort trailers
-----------------------------------

Rows G1 to G4 are faults of the top as delivered with the configuration tag, each with a
bench case that failed before its fix. The changed reference generation (Design plan,
Reference generation) and the merge's counts were then reviewed from the requirements,
the plan and the interface specification, and the RTL was read to confirm each case
(rows G5 and G6). No simulation was part of that review.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - An occasion whose set is pending at its first sample beat waits until the whole
       reference is written: about 1,640 cycles for a 273-PRB Zadoff-Chu reference,
       which starts only after the occasion before has taken its last sample beat,
       and about 850 for Gold with ``LOW_PAPR`` and ``REF_OFFSET`` 4095. Eight-layer
       273-PRB occasions took 80,480 to 80,536 cycles against 80,000.
     - serious
     - A Zadoff-Chu occasion takes its first sample beat once the words that it reads
       are written, and later takes stay behind the generator. The Gold groups share
       one skip, which also runs while a Zadoff-Chu occasion samples.
     - ``test=full`` (rate cases A and B and two Zadoff-Chu occasions back to back,
       78,891 to 79,755 cycles); the fault ``reference_read_ahead`` fails the bench
   * - G2
     - With the first sample beat taken before the reference is complete, a commit of
       the next set can meet a busy generator, which started only from IDLE, and would
       be lost.
     - serious
     - Every commit is registered and started once the generator is idle.
     - ``test=full`` (the second Zadoff-Chu occasion's set is committed during the
       first's generation)
   * - G3
     - The merge cleared its counts when a trailer was built, so an abort trailer that
       replaced a built normal trailer reported 0 and 0 where 12 and 15 beats had
       been dropped.
     - moderate
     - The discarded trailer's counts go back into the running counts, in the abort
       cycle from the skid register, or a cycle later for a trailer that entered it
       then.
     - ``test=tag_abort``; the fault ``abort_counts_lost`` fails the bench
   * - G4
     - A normal trailer waiting in the skid register at an abort was sent when the
       output drained in that cycle, and its occasion then got an abort trailer as
       well, so every later trailer carried a neighbour's tag. Found by a probe of the
       G3 fix.
     - serious
     - Such a trailer is discarded even when the output drains in the abort cycle.
     - ``test=tag_abort`` (the output released at each of eight edges after the reset
       with a trailer in the skid register, exactly one trailer each); the fault
       ``skid_trailer_sent`` fails the bench
   * - G5
     - An FFT reset aborts a 273-PRB Zadoff-Chu occasion while its reference is still
       written, after the next set's commit. The commit waits for the rest of the
       1,638 cycles and then for its own reference, so the next eight-layer occasion
       takes about 80,270 to 80,650 cycles (by reading the RTL).
     - moderate
     - A Zadoff-Chu reference whose occasion is no longer sampling is left once a
       commit waits behind it.
     - ``test=full`` (rate case C: the commit 255 cycles into a 273-PRB Zadoff-Chu
       occasion, which an FFT reset aborts, then the Gold occasion in 79,384 cycles);
       the fault ``zadoff_chu_not_abandoned`` fails the bench at 80,726
   * - G6
     - The documents said that a Zadoff-Chu occasion's first beat is taken once the
       values that it reads are written. It also waits for the next word, and a take
       never shares a cycle with a write.
     - minor
     - The plan and the interface specification say so.
     - ``test=full``

Top clock tree of release 1.3
-----------------------------

Release 1.3's first layout missed the clock tree targets at SS (run
``make_signoff_d``): the reference generator's gated flops reached 617.7 ps of core_clk
insertion, the skew was 137.3 ps and the fft_clk mean lay 45.2 ps after core_clk's. The
tree stage then took the gate climb, the refined balance and the two-corner fft_clk
balance of the plan (Design plan, Clock trees), and the change was reviewed from the
requirements, the plan and the change alone, with read-only timing sessions on the tree
stage's databases. Rows H1 to H6 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The climb compares a gate with its root's other flops, and the later step for
       early gates compares it with the column's tiles. The merge's stage gate (952 of
       the root's 1,638 flops) climbs one level, the root's balance follows it, and
       the early step then gives it a delay stage back: its flops end 19.1 ps after
       the root's others, against 21.9 ps before, for one more stage.
     - moderate
     - Not changed. The gate's flops stay inside the spread of the tiles' registers,
       and the check on the routed build measures the result.
     - ``make check-clock-tree`` on run ``make_signoff_e``
   * - H2
     - The gain of each net was read at the outputs of the buffers that drive it,
       which leaves out the new wire to the gate and its load on the upper net: 83.4 ps
       read for the generator's two levels against 66.3 ps at its flops, and the
       root's other flops 9.8 ps later.
     - minor
     - Each candidate net is tried and timed with the gate on it, and the gate's flops
       are compared with the root's others there.
     - the balance report of the tree stage (each gate's offset after its climb)
   * - H3
     - The two-corner fft_clk balance took the tile's FF insertion as its late figure
       times 0.95/1.05 for the early arrivals: 104.1 ps against 99.8 ps measured.
     - minor
     - The stage reports give an early insertion line too, and the tree stage reads
       the tile's from its FF report.
     - the balance report of the tree stage; ``make check-clock-tree``
   * - H4
     - The fft_clk balance is read before its stacked delay stages are legalized and
       moved beside the supplies. On the saved tree the SS offset read +20.9 ps
       against the +16.7 ps that the balance reported.
     - minor
     - Not changed. The limit is 30 ps, and the check on the routed build measures
       the final offset.
     - ``make check-clock-tree`` on run ``make_signoff_e``
   * - H5
     - The top's stage reports timed clock wires with M5's values, unlike the stage,
       so the tree stage's FF report showed hold -2.7 ps where the stage saw +4.0 ps.
     - minor
     - The top's stage reports take the same clock wire values as the stage.
     - ``make top-cts`` (both reports against the stage's own)
   * - H6
     - Two comments named the wrong file for the clock wire values and gave too small
       an error range for the tiles' clock pins.
     - minor
     - The comments give the file and the measured range, 3.8 ps before to 5.6 ps
       after the extracted arrivals.
     - reading ``flow/top/cts.tcl`` and ``flow/top/clock_rc.tcl``

Gold reference reads of release 1.4
-----------------------------------

A 273-PRB eight-layer Gold occasion committed just before its samples, with the next
set's 557 beats written on stream 0 during it, took 80,190 and 80,241 cycles (rate case
D of ``test=full``), since a Gold occasion waited for its whole reference. Commits
bdabd52 and ca49e54 made the skip take steps of up to 1,024 bits and let the occasion
read its memory behind the generator (Design plan, Reference generation). That change
was then reviewed from the requirements, the plan, the interface specification and the
RTL, with each case worked by hand, the skip's counts and matrices checked against a
plain LFSR for all 4,096 values of ``REF_OFFSET`` by a script, and one bench run. Rows
K1 to K4 are its findings. It found no read of an unwritten word and no read and write
of one memory in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - An FFT reset aborts a Gold occasion whose reference is still written. Nothing
       is pending and the set is readable, so while the input is idle the scheduler
       allows a take in every cycle and the generator, which writes only in cycles
       that allow none, writes nothing. A commit of the other set then waits for the
       rest of that reference, up to about 178 cycles, and an occasion right behind
       that commit with the next full set written during it takes about 79,930
       cycles (by hand). Rate case E, whose second set is only its registers, takes
       79,882 cycles before the fix and its first take comes 185 cycles after the
       ``COMMIT``.
     - moderate
     - A Gold reference is left, as a Zadoff-Chu one is, once a commit waits behind
       it and its occasion no longer samples (commit 1bdbb57). The set is read again
       only after its next commit.
     - ``test=full``, rate case E, whose first take must come within 100 cycles of
       its ``COMMIT``; the fault ``gold_not_abandoned`` fails it
   * - K2
     - The longest skip is no longer at ``REF_OFFSET`` 4095 (15 + 18 cycles) but at
       3807 (15 + 24), so rate cases B and D missed the slowest case by about 6
       cycles.
     - minor
     - The plan states the longest skip, and rate case D3 runs it.
     - ``test=full``, rate case D3
   * - K3
     - The plan said that a take could wait for a word only in the window fill. The
       fill reads words 0 and 1, which the first beat already waits for; with few
       layers the takes follow the arrivals after the fill and can wait two to four
       cycles at each new word.
     - minor
     - The plan's text states when a take waits; the input FIFOs absorb the waits.
     - text only
   * - K4
     - A set used again without a commit while its Gold reference is still written,
       after an FFT reset aborts the occasion that read it, had no run.
     - minor
     - None needed in the RTL: the reset clears the read index and the word check
       holds for the new occasion.
     - ``test=fft_reset``, the Gold set used again after an abort

Changes after the review
------------------------

These departures from the reviewed plan came with the implementation. No review of
them is recorded.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - change
     - effect
     - run
   * - the tile synthesizes to 42,380 cells instead of about 28,000, so its die is
       113.616 x 91.260 um instead of about 92 x 73 um
     - the top's die was 484.176 x 247.860 um, and is 470.016 x 247.860 um since the
       columns were set 118.8 um apart
     - ``tile_place_b``, ``top_place_a``, ``top_route_d``
   * - the farthest coefficient pins are 218 um from the coefficient banks instead of
       about 170 um
     - the coefficient path to ``u_tile3`` takes 336 ps of its cycle when placed
     - ``top_place_a``
   * - the broadcast buses have one register stage beside the SRAMs for all tiles,
       without the per-column sample register of R5
     - 45 pins over the slew limit at SS on the buffers that drive the buses into the
       far tiles
     - ``top_route_b``
