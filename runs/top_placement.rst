Top placement
=============

The top is placed with the four partitions as placed abstracts (LEF and one
Liberty view per corner, each written in a session of its own) and the four
search memories in the strip above them.

top-p6: flow-only paths and scan routes
---------------------------------------

The first run with views that matched the partition missed by -1.483 ns. Every
partition interface path met (``u_chN/fe_frame`` +0.95 ns), and every miss
started at ``test_mode``, which the flow leaves free and sign-off holds at 0
in ``func``: through the ``scan_out`` gates, which sat at the chain ends 2 mm
from their ports (-1.48 ns), through the reset bypass into ``u_ch3/rst_n``
(-0.43 ns) and into ``u_regs`` (-0.14 ns). The ``scan_out`` gates now sit at
their ports.

Global routing overflowed by 685 on Metal3, all on five scan nets that were
pushed straight across ``u_ch0``: the 40 um west channel cannot take 96 scan
routes beside the clocks. The scan ports moved up the west edge, level with the
strip (y = 1,760 to 2,004 um), still north of the clocks. One chain also ended
on a synchronizer's first stage, because the stitcher cut chains by count;
chains are now cut between units, and the floorplan check caught it.

The partition views of that run also carried 3.6 to 13.8 ns of clock tree from
the unbuffered ``ch_clk`` of the placed partition, which showed
``u_chN/fe_frame`` at -2.69 ns. Views written before the clock tree now leave
those arcs out.

top-p8: a merged pointer bit
----------------------------

Setup was -0.961 ns on exactly eight endpoints::

    u_sliceN/u_{env,result}_fifo/write_binary[MSB] -> g_gray_sync[MSB]...stage[0]   -0.92 to -0.96

The top bit of a Gray pointer equals the top bit of its binary count, so
synthesis kept one register for both, named after the binary count. The
pointer's 5.0 ns bound named only ``write_gray`` registers, so the merged bit
was timed as a synchronous path between unrelated clocks. The pointer
exceptions now name both registers.

top-p9: result
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-p8
     - top-p9
   * - Setup WNS / TNS slow (ns)
     - -0.961 / -7.49
     - +0.229 / 0
   * - Setup WNS fast (ns)
     - -0.536
     - +2.187
   * - Hold WNS slow / fast, before repair (ns)
     - -0.454 / -0.201
     - -0.459 / -0.198
   * - Placed cells (buffers, ties, flops)
     - 32,323
     - 32,330 (6,300, 576, 5,311)
   * - Global-route overflow
     - 0
     - 0 (Metal2 41%, Metal3 41%, Metal4 7%, Metal5 21%)

The worst setup paths now are in the coarse search's scan (+0.23 ns, core),
the AXI4-Lite response registers (+0.28 ns, cfg) and the FIFO words (+1.83
ns, channel). Hold is repaired with the clock tree, which has not been built
yet. The excerpt of the report is in ``pitcairn_dcr_place_excerpt.txt``.
