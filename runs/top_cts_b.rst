Top clock tree, run b (trial)
=============================

A trial of the top's clock tree script of commit 143a564 on the placed database of
run top_cts_a (commit 6cea15e, tile views of the tile's final stage before its ECO
round), with 6 threads, outside the make flow. Figures are at SS and FF with the
placement's parasitic estimate, each corner in a session of its own.

Two changes, both from the figures of run top_cts_a:

- The SRAM clock pins (0.025 pF each in the macros' Liberty, as much as some fifty
  flop clock pins) hung on leaves of the register tree. Their leaf buffers slowed,
  and the pins arrived 80 ps after the registers' mean (649.6 ps at
  ``u_est_mem3.u_macro/rclk``). Each pin now takes a buffer of its own, of the leaf
  buffer's master, on the leaf buffer's input net, just outside the macro's edge
  nearest to the pin.
- Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the platform
  bars with the other fractional drives. They are barred again after it. A first
  comparison on the tree of run top_cts_a before repair, with 3 threads:

::

   BUFx2 only:  [INFO RSZ-0032] Inserted 7620 hold buffers.
   with HB:     [INFO RSZ-0032] Inserted 3066 hold buffers.
                hold cells: HB4xp67_ASAP7_75t_R 3699 BUFx2_ASAP7_75t_R 9

  Both left hold at +5.0 ps (the margin) and setup at -31.4 ps.

The trial of the whole stage:

::

   tile insertion (mean, from its report) 194.8 ps
   [INFO RSZ-0046] Found 5768 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2223 hold buffers.
   insertion     8062 flops  min 351.0  mean 561.4  max 619.3 ps  spread 268.4 ps
   -569.6 target latency u_est_mem7.u_macro/wclk ^

.. list-table::
   :header-rows: 1

   * - figure
     - run top_cts_a
     - run top_cts_b
   * - latest SRAM clock pin, SS
     - 649.6 ps
     - 569.6 ps
   * - latest register, SS
     - 652 ps (an SRAM clock pin)
     - 622.4 ps (``u_ref_seq.g_symbol[0].pack[38]``, a gated flop)
   * - setup WNS, SS
     - -75.4 ps
     - -23.7 ps (``scan_out[18]``, then a scan input of the merge)
   * - hold WNS, SS / FF
     - -2.0 ps at FF
     - +10.5 / +2.9 ps
   * - hold buffers
     - 6,884
     - 2,223

Open: the latest register is still over 595 ps, and the spread among the top's own
registers (441.9 to 622.4 ps at SS) is set by the gated branches, whose subtrees the
tree builder does not balance against each other; the FIFO entries' gated flops of one
FIFO differ by up to 74 ps. Two max-slew misses at SS (``output7775/A``, 407 ps) are
left to the global route stage's repair.
