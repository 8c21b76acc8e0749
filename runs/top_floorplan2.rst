Top floorplan, second design (top-r2)
=====================================

The first routed top (``top-r1``) left four classes open that all came from
its floorplan: 294 ports without a buffer, since the front-end pins stood
10 um under the partitions with no row between; hold at ``scan_in[32]`` and,
once buffered in the ECO, 1.03 ns of setup on scan inputs that crossed the die
from the west edge; 4.2% of VDD drop at the channel clock's delay buffers in
the row above the partitions; and 2.94 ns of ``core_clk`` insertion. The
second floorplan changes all four together (``doc/plan.rst``, Floorplan,
Power, Clock trees and budgets). The trial runs below were judged at
placement, after the tree and at global route before detailed routing.

What changed
------------

- A south band of 12 rows (y = 7.56 to 52.92 um) under the first VSS and VDD
  TopMetal2 straps; the partitions moved north to y = 58 um and the strip
  starts at 1,825.74 um. The flow buffers every port before global placement
  (``DONT_BUFFER_PORTS = 0``): 181 input and 176 output buffers, the
  front-end ones in the band right above their pins.
- Rows that no TopMetal1 strap feeds are blocked: between band and
  partitions, between partitions and strip, the east margin. The floorplan
  check (CI) now fails any row segment more than one strap pitch (50.4 um)
  from a strap of each supply. Run on ``top-r1``'s floorplan it fails the row
  at y = 1,772.82 um, 554.4 um from a VDD strap, where the channel clock's
  delay buffers stood; on the new floorplan it passes.
- Scan ports on the north edge beside their chains, and the top's own chains
  stitched in columns along the strip, each with port buffers.
- Trunk repeaters every 800 um instead of 100 um; the top's ``ch_clkN``
  registers brought to the partition's latency by taking buffers out of the
  tree builder's delay chain (or adding ``sg13g2_buf_8``), not delay cells.

Trials
------

The first placement (with the scan groups of channels 2 and 3 over their
search SRAMs and buffers allowed in the channels between partitions) showed
two faults:

- The stitching script's band was in database units, so the top's chains ran
  as a serpentine of 28 um rows across the whole 4.3 mm strip (chain 32 from
  x = 637 to 3,965 um). The top now stitches in columns
  (``SCAN_STITCH_BY_X``); total global-route wire length fell from 3.12 to
  2.81 m.
- Global routing overflowed on 217 edges, every one on the scan nets of
  channels 2 and 3 over their SRAMs (``scan_in[20]`` 25 edges, ``scan_out[17]``
  23, and so on)::

      Metal2   169939  57309  33.72%  0 / 1 / 50
      Metal4   424229  41945   9.89%  0 / 1 / 114
      Total   1431853 295426  20.63%  2 / 2 / 217

- After the tree, every trunk went through a repeater in the channel between
  partitions 0 and 1 (``wire16182`` at 1,082, 1,281 um for ``ch_clk3``), the
  tree builder's Steiner point, half a millimetre off the real route round
  partition 0.

The scan groups moved off the SRAMs, and the channels between partitions are
blocked. Second trial:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r1
     - top-r2
   * - Global-route overflow
     - 0
     - 0
   * - Setup / hold after global-route repair (flow, ns)
     - 
     - +0.55 / +0.079
   * - ``core_clk`` insertion after the tree, estimated (ns)
     - 2.94 (routed, own script)
     - 2.58
   * - Top ``ch_clkN`` registers against the partition's mean (ns)
     - +0.36 to +0.68
     - -0.05 to +0.02 (means of each branch)
   * - ``u_ch3/ch_clk`` arrival after the tree, estimated (ns)
     - 
     - 2.23

The tree builder's chains gave way 2 to 5 buffers each, for example::

    [INFO FLW-0004] ch0_free_clock: 3 delay buffers removed, 0 clock buffers added, 747 registers at 3.307 ns against 3.302 ns
    [INFO FLW-0004] ch3_free_clock: 4 delay buffers removed, 0 clock buffers added, 751 registers at 4.143 ns against 4.123 ns

These trial runs read the partition's ``channel-eco4`` views, whose latency
file has only the mean, so the top's registers were balanced to the mean and
not yet to the middle of the partition's range (review row T2).

The ``core_clk`` register tree still goes through six of the tree builder's
delay buffers (``delaybuf_32`` to ``delaybuf_37``, 0.75 ns), which balance it
against the search SRAMs' clock pins. They were left in: taking them out
would clock those registers 0.75 ns earlier against the SRAMs, and the SRAM
read and write paths were not checked for that.
