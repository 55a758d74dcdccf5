Interface
=========

Senica-CHEST takes the frequency-domain samples of one uplink DMRS occasion on eight
AXI4-Stream inputs, one for each group of eight antennas, and returns one channel
estimate per antenna, bin and layer on a single AXI4-Stream output. This chapter gives
everything that is seen at the ports: the beat formats, the configuration packets and
their registers, the arithmetic, the order of the output and the behaviour under reset.
It is the reference for the testbench and for the reference model.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 1.0 GHz
   * - ``fft_clk``
     - in
     -
     - FFT stream clock, 737.28 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - async
     - core domain reset, active low
   * - ``fft_rst_n``
     - in
     - async
     - FFT domain reset, active low
   * - ``s_axis_fft<t>_tdata[47:0]``
     - in
     - fft_clk
     - stream t (t = 0 to 7): sample or configuration word
   * - ``s_axis_fft<t>_tvalid``
     - in
     - fft_clk
     - stream t beat valid
   * - ``s_axis_fft<t>_tready``
     - out
     - fft_clk
     - stream t ready
   * - ``s_axis_fft<t>_tuser``
     - in
     - fft_clk
     - 1 marks a configuration beat or, with ``tlast``, a restart marker
   * - ``s_axis_fft<t>_tlast``
     - in
     - fft_clk
     - last sample beat of an occasion, or part of a restart marker
   * - ``m_axis_det_tdata[255:0]``
     - out
     - core_clk
     - eight layer estimates of one antenna and bin, or a trailer
   * - ``m_axis_det_tvalid``
     - out
     - core_clk
     - output beat valid
   * - ``m_axis_det_tready``
     - in
     - core_clk
     - output ready
   * - ``m_axis_det_tuser[15:0]``
     - out
     - core_clk
     - antenna and bin, or the trailer code
   * - ``m_axis_det_tlast``
     - out
     - core_clk
     - 1 on the trailer that ends an occasion
   * - ``scan_en``
     - in
     - static
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - static
     - test mode, 0 in functional mode
   * - ``scan_in[21:0]``
     - in
     - shift
     - scan chain inputs
   * - ``scan_out[21:0]``
     - out
     - shift
     - scan chain outputs

All streams follow AXI4-Stream: a beat is transferred on a rising clock edge at which
``tvalid`` and ``tready`` are both 1, and ``tvalid`` and the payload of an offered beat
are held until it is transferred. The block never lowers ``m_axis_det_tvalid`` or
changes the beat once it has offered it, except by a reset of the core domain.

Occasions
---------

An occasion is one double-symbol DMRS occasion of configuration type 1 over
``N_PRB`` (1 to 273) contiguous PRBs. Its subcarriers are numbered k = 0 to
12 ``N_PRB`` - 1 from the first allocated subcarrier. Four subcarriers form a bin, so
the occasion has B = 3 ``N_PRB`` bins, n = 0 to B - 1. In bin n, subcarrier 4n + s
(s = 0 to 3) belongs to CDM group g = s mod 2 and has the reference index
m = 2n + (s div 2).

Stream t carries antennas 8t to 8t + 7. For each antenna pass p = 0 to 7 (antenna
8t + p) it carries one sample beat per subcarrier, k = 0 upwards, so a stream carries
96 ``N_PRB`` sample beats per occasion. The last of them has ``tlast`` = 1 on every
stream. The block counts the beats, so ``tlast`` on a sample beat has no further
effect.

Sample beat
~~~~~~~~~~~

A beat with ``tuser`` = 0 is a sample beat. It holds subcarrier k of both symbols,
12-bit two's complement.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [11:0]
     - symbol 0, I
   * - [23:12]
     - symbol 0, Q
   * - [35:24]
     - symbol 1, I
   * - [47:36]
     - symbol 1, Q

Configuration beat
~~~~~~~~~~~~~~~~~~

A beat with ``tuser`` = 1 and ``tlast`` = 0 is a configuration beat. On stream 0 it is
executed, in stream order with the sample beats around it. On streams 1 to 7 it is
dropped and counted.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [47:40]
     - opcode
   * - [39:32]
     - register address or coefficient row
   * - [31:0]
     - data

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - opcode
     - name
     - action
   * - 0x01
     - ``REG_WRITE``
     - writes data to the register at the address, in the shadow set
   * - 0x02
     - ``COEF_LOW``
     - holds data[29:0] as coefficients w0 (bits 9:0), w1 (19:10) and w2 (29:20)
   * - 0x03
     - ``COEF_HIGH``
     - writes the row of the shadow coefficient bank with the held w0 to w2 and with
       w3 (data bits 9:0), w4 (19:10) and w5 (29:20)
   * - 0x04
     - ``COMMIT``
     - marks the shadow set pending; its address and data are ignored
   * - others
     -
     - no effect

A write to an address that the register table does not list has no effect. The
coefficients held by ``COEF_LOW`` stay until the next ``COEF_LOW``, so a row written by
``COEF_HIGH`` alone takes the last held w0 to w2. A core reset clears the held w0 to w2
to 0, and an FFT reset keeps them.

Restart marker
~~~~~~~~~~~~~~

A beat with ``tuser`` = 1 and ``tlast`` = 1 is a restart marker; its data are ignored.
After any reset the block discards every beat of each stream up to and including that
stream's first restart marker. The source must send a marker on all eight streams after
every reset of either domain, ahead of the first beat of the next occasion and of any
configuration for it, so that all streams restart with the same occasion however they
were skewed when the reset came. A marker that arrives outside this discard state is
dropped and has no effect.

Configuration sets
------------------

The registers and the coefficient bank form a configuration set. There are two sets,
and every occasion uses one of them from its first sample beat to its last estimate.
Writes always go to the shadow set, which is the set that no running occasion uses.

1. ``COMMIT`` marks the shadow set pending.
2. The first sample beat of an occasion is taken in lockstep on all streams. If a set
   is pending at that moment, the occasion uses it and the set is no longer pending.
   Otherwise the occasion uses the same set as the occasion before it.
3. Once the last task of the earlier occasion has been issued, its set becomes the
   shadow set.

Requests that meet on one set have these outcomes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - configuration beat while a set is pending (a second ``COMMIT``, or a write after
       the commit and before the next occasion starts)
     - dropped and counted, so the pending set stays as committed and stream 0 never
       stalls ahead of samples that the running occasion still needs
   * - configuration beat while the shadow set is still used by the last tasks of the
       earlier occasion
     - held: stream 0 stalls until that occasion's last task has been issued. All of
       that occasion's samples are then already in, so the stall always ends
   * - coefficient write to the bank of a running occasion
     - cannot occur: coefficient writes go to the shadow bank, and are held as above
       while it is in use
   * - configuration beat on streams 1 to 7
     - dropped and counted
   * - configuration beat on stream 0 with nothing pending and the shadow set free
     - executed at once
   * - ``REG_WRITE`` to ``CFG_TAG`` of the shadow set after the last task of the
       earlier occasion and before that occasion's trailer
     - executed; the earlier occasion's trailer still carries the tag that its set held
       at that occasion's first sample beat, and the new tag is returned by the next
       occasion that uses the set

After a reset of the core domain both sets hold the reset values below and set 0 is
the one in use, so set 1 is the shadow set. The coefficient banks are not cleared by
any reset and must be written before they are used, so an occasion that starts before
the first ``COMMIT`` after a core reset gives estimates that are not specified.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 60

   * - address
     - name
     - reset
     - fields
   * - 0x00
     - ``OCC``
     - 0x0000_0001
     - [8:0] ``N_PRB``, 1 to 273; [9] ``ZC``, 1 for a Zadoff-Chu reference; [10]
       ``LOW_PAPR``, 1 for a Gold sequence of its own in each CDM group; [14:12]
       ``LAYERS`` - 1
   * - 0x01
     - ``PORT_MAP``
     - 0x00FA_C688
     - [3l+2:3l] the port of layer l, l = 0 to 7
   * - 0x02
     - ``REF_OFFSET``
     - 0
     - [11:0] index of the allocation's first reference value in the Gold sequence
   * - 0x03
     - ``CFG_TAG``
     - 0
     - [15:0] tag of the set, returned in the trailer of each occasion that uses it
   * - 0x04 + 2g + l
     - ``CINIT``
     - 0
     - [30:0] Gold c_init of symbol l (and, with ``LOW_PAPR``, of CDM group g)
   * - 0x08 + l
     - ``ZC_QSTEP``
     - 0
     - [31:0] q / N_ZC of symbol l, in turns times 2^32
   * - 0x0A + l
     - ``ZC_ASTEP``
     - 0
     - [31:0] cyclic shift of symbol l per reference index, in turns times 2^32
   * - 0x10 + 4l + j
     - ``CLASS_SEG``
     - 0x0000_03FF
     - segment j (0 to 3) of layer l: [9:0] first bin, [19:16] class

``N_PRB`` outside 1 to 273 is reserved and its outcome is not specified. Without
``LOW_PAPR`` both CDM groups use ``CINIT`` of group 0.

Class of a layer at bin n: the class of the highest segment j of 1 to 3 whose first bin
is at most n, and the class of segment 0 where there is none. The first bin of
segment 0 is not used. A segment is unused while its first bin is above the last bin,
as the reset value 1023 is.

Reference
---------

Every reference value is a complex number of two 8-bit two's complement parts. With
``ZC`` = 0 it is the QPSK Gold reference of symbol l and group g at index m:

* c is the Gold sequence of length-31 registers x1 and x2 with N_C = 1600, x1 started
  at 1 and x2 at c_init = ``CINIT[2g+l]`` (``CINIT[l]`` without ``LOW_PAPR``);
* i = m + ``REF_OFFSET``;
* real part 90 (1 - 2 c(2i)), imaginary part 90 (1 - 2 c(2i + 1)).

With ``ZC`` = 1 both groups use the phase sequence of symbol l, in turns times 2^32
and modulo 2^32:

* theta(0) = 0 and step(0) = ``ZC_QSTEP[l]``;
* theta(m + 1) = theta(m) - step(m) + ``ZC_ASTEP[l]`` and
  step(m + 1) = step(m) + ``ZC_QSTEP[l]``;
* phase(m) = ((theta(m) + 2^22) >> 23) mod 512;
* real part round(127 cos(2 pi phase / 512)), imaginary part
  round(127 sin(2 pi phase / 512)), rounded to the nearest integer.

A Zadoff-Chu occasion fills both reference memories, so it does not overlap the
occasions before and after it. Its reference is generated once the occasion before it
has taken its last sample beat, and its first sample beat is taken once the reference
word that the beat reads and the word after it are written, without waiting for the
whole reference.

Estimates
---------

Raw estimate
~~~~~~~~~~~~

For sample x (symbol l, subcarrier 4n + s) and its reference r:

* z_I = x_I r_I + x_Q r_Q and z_Q = x_Q r_I - x_I r_Q.

Port q of CDM group g has frequency cover wf and time cover wt:

.. list-table::
   :header-rows: 1

   * - port
     - group
     - wf(0), wf(1)
     - wt(0), wt(1)
   * - 0
     - 0
     - +1, +1
     - +1, +1
   * - 1
     - 0
     - +1, -1
     - +1, +1
   * - 2
     - 1
     - +1, +1
     - +1, +1
   * - 3
     - 1
     - +1, -1
     - +1, +1
   * - 4
     - 0
     - +1, +1
     - +1, -1
   * - 5
     - 0
     - +1, -1
     - +1, -1
   * - 6
     - 1
     - +1, +1
     - +1, -1
   * - 7
     - 1
     - +1, -1
     - +1, -1

The raw estimate of port q in bin n is the sum over k' = 0, 1 (s = 2k' + g) and symbols
l = 0, 1 of wf(k') wt(l) z, for I and Q, then sat16((sum + 32) >> 6): an arithmetic
shift after adding 32, and saturation to -32768 and 32767.

Taps, rows and filter
~~~~~~~~~~~~~~~~~~~~~

A task is one antenna, bin n and layer l; it uses port q = ``PORT_MAP[l]``.

* Window start: w0 = 0 for B of 6 or less, else the nearest of 0 and B - 6 to n - 2
  (n - 2 clamped to 0 ... B - 6).
* Tap i (i = 0 to 5) is the raw estimate of port q in bin w0 + i of the same antenna,
  and 0 where w0 + i is B or more.
* Position: n for B of 16 or less; for larger B, n for n below 7, 8 + n - (B - 8)
  for n of B - 8 or more, and 7 between.
* Row = 16 x class + position, with the class of layer l at bin n. The row holds six
  10-bit two's complement coefficients, w_i at bits [10i+9:10i].
* acc = sum over i of w_i x tap_i, for I and Q, and the estimate is
  sat16((acc + 256) >> 9).

Output
------

Data beat
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - ``tdata`` layer l (l = 0 to 7)
     - [32l+15:32l] estimate I, [32l+31:32l+16] estimate Q; 0 for l of ``LAYERS`` or
       more
   * - ``tuser``
     - [5:0] antenna, [15:6] bin
   * - ``tlast``
     - 0

Beats come in this order: antenna pass p = 0 to 7, within it bin n = 0 to B - 1, and
within it stream t = 0 to 7, so a beat holds antenna 8t + p.

Trailer
~~~~~~~

Every occasion ends with one trailer beat, which follows its last data beat.

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - ``tuser``
     - [15:6] = 1023, [5:1] = 0, [0] abort
   * - ``tdata``
     - [15:0] configuration beats dropped on stream 0, [31:16] configuration beats
       dropped on streams 1 to 7, both since the previous trailer or core reset
       and saturating at 65535. The counts close when the trailer is built, so a
       beat dropped after the occasion's last sample beat and before its trailer is
       transferred is counted in its trailer or the next, or, for an occasion of one
       PRB, also in the trailer before it. An abort trailer that replaces a built
       normal trailer also counts the beats that trailer counted. [47:32]
       ``CFG_TAG`` and [48] index of the set that the occasion used; other bits 0
   * - ``tlast``
     - 1

Bin value 1023 never occurs in a data beat, because no occasion has more than 819
bins.

The tag in bits [47:32] is the value that ``CFG_TAG`` of the occasion's set held when
the occasion took its first sample beat. A later write to that register, once the set
has become the shadow set again, does not change the trailer. An abort trailer carries
its own occasion's tag and set index in the same way. Because configuration beats that
meet a pending set are dropped and only counted, the tag is the way to tell which
configuration an occasion's estimates came from.

Rate
----

Each tile has ``MAC_LANES`` = 4 lanes, and a task takes one lane for six cycles. With
six or more layers the lanes set the rate, at 6 x ``LAYERS`` / ``MAC_LANES`` cycles a
bin and 8 B x ``LAYERS`` x 6 / ``MAC_LANES`` cycles an occasion (78,624 at 273 PRBs and
eight layers). With five layers or fewer the output sets it, at 64 B cycles an occasion.
Each pass adds a window fill of about six bins. A 273-PRB eight-layer occasion must
finish within 80,000 core_clk cycles from the transfer of its first sample beat on
stream 0 to the transfer of its trailer, with the streams running at the full fft_clk
rate and ``m_axis_det_tready`` held at 1. The rates hold for every reference,
``REF_OFFSET`` and ``LOW_PAPR``, however shortly before the first sample beat the set
was committed.

When the output stalls, the estimate memories fill (32 bins of every tile), task
issue stops, the inputs fill, and ``s_axis_fft<t>_tready`` falls. No beat is lost or
reordered.

Occasions in flight
-------------------

At most three occasions are in flight at once. The bound follows from the order in which
an occasion's work is done.

* An occasion takes its first sample beat only after the occasion before it has taken
  its last one.
* The last sample beat of an occasion waits until the window has taken the bin before
  it, which happens only in that occasion's eighth pass, after the tasks of its first
  seven passes have been issued. The window serves one occasion at a time, so the
  occasion before that one has issued all of its tasks.
* Each bin holds one of the 32 slots of the estimate memories from its first task until
  the merge has read it. The merge reads bins in order and sends an occasion's trailer
  before it reads any bin of the next occasion.
* A fourth, older occasion could only still be in flight if its trailer waited at the
  output while at least 8 x 3 + 7 x 3 - 32 = 13 bins behind it had been read. No more
  than one bin fits between the merge's read stage and the output register.

Three occasions are in flight only when the middle one has one PRB, since seven passes
of a larger occasion need 42 or more slots. With back-to-back 1-PRB occasions this
happens with ``m_axis_det_tready`` held at 1, and more often when the output stalls.

An FFT reset clears the scheduler and returns its slots, but the occasions in flight
still owe their trailers. The first sample beat of the next occasion is therefore not
taken until the merge has built every abort trailer that the reset left owed. The last
abort trailer can then still wait at the output while two new occasions start, so the
bound of three holds across resets too. While the first beat waits, the inputs fill and
``s_axis_fft<t>_tready`` falls, as under any output stall.

Resets
------

Each raw reset passes a three-stage synchronizer in each domain. The port that a
domain's logic serves refuses transfers while that logic is in reset, driven by a
registered enable of its own clock, so it never changes asynchronously to a
neighbour's clock.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - event
     - outcome
   * - ``core_rst_n`` alone
     - the occasion in flight is dropped with no trailer; ``m_axis_det_tvalid`` is 0
       from the third core_clk edge after the assertion until reset ends, and
       ``m_axis_det_tuser`` and ``m_axis_det_tlast`` are 0 from the fifth; both sets
       return to their reset values; the input FIFOs are cleared; ``tready`` of every
       stream is 0 from the third fft_clk edge after the assertion; every stream then
       discards up to its restart marker
   * - ``fft_rst_n`` alone
     - ``tready`` of every stream is 0 from the third fft_clk edge after the
       assertion; the FIFOs are cleared; an occasion in flight is aborted: its
       remaining data beats are not sent (a beat already offered is completed, and no
       data beat is offered for the first time after the fifth core_clk edge after the
       assertion) and a trailer with abort = 1 ends it; the abort trailers are offered
       as soon as they are built, also while ``fft_rst_n`` is still low; the
       configuration sets, including a pending commit, are kept; every stream then
       discards up to its restart marker, and the next occasion's first sample beat
       waits until every abort trailer has been built
   * - both together
     - as ``core_rst_n`` alone

An occasion is in flight from its first sample beat until its trailer has been
transferred. Up to three occasions can be in flight at once (see Occasions in flight).
An FFT reset gives every occasion in flight one trailer: a normal trailer that is
already offered completes, and every other occasion in flight, including one whose
normal trailer was built but not yet offered, gets an abort trailer instead. The abort
trailers follow any beat on offer, in the order in which their occasions started, and
each carries its own occasion's tag and set index. Beats discarded before a restart
marker are not counted as dropped configuration beats.

Beats that reach the core before the reset acts there are taken, executed, or dropped
and counted as usual. Those still in the FIFOs when the reset clears them, which can
include beats transferred at the first three fft_clk edges after the assertion, are
neither executed nor counted as dropped.

Each raw reset must be held low for at least 18 fft_clk cycles (24.4 ns). After the
release, ``tready`` rises within 16 fft_clk cycles and the first beat that is then
transferred is taken normally. The derivation is in the plan.
