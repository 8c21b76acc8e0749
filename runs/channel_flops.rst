Channel flip-flops against the scan plan
========================================

The first placement of the full partition (run ``channel_run1``, 1,000 x
1,700 um) stopped in scan stitching::

    [ERROR FLW-0903] ch_clk has 5034 scan flops, more than 8 chains of 600.

The plan allows 8 chains of at most 600 flops, so 4,800. The synthesis report
put 1,536 flops in the templates, about 960 in the per-group state of the span
accumulators (of which about 830 were frame counts), 336 in the delay line and
178 in the record hold registers.

The frame count of each group of 16 bins moved into the spare bits [31:24] of
the group's second SRAM word, which the read-modify-write already passes once
a frame. Only a fresh bit and a complete bit per group stay in flip-flops. Two
duplicate sample copies and the copied placement registers were removed too.

.. list-table::
   :header-rows: 1

   * - Figure (same synthesis script)
     - Before
     - After
   * - Flip-flops
     - 5,027
     - 3,911
   * - Cells
     - 28,481
     - 23,562
   * - Area with the four SRAMs (um2)
     - 875,296
     - 769,479
   * - Scan chains of 600 needed
     - 9
     - 7

A smoke simulation of the partition checked every bin record against the sum
of exactly ``A`` frames, with the SRAMs starting from random contents, with
``A`` = 260 so that the count uses the odd macro's bits, and with the stream
held for two frames so that complete groups wait and skip frames. The project's
bench passed all eight runs on the changed RTL.
