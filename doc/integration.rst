Pitcairn-DCR integration
========================

Pitcairn-DCR is a hard block of 4,360 x 2,180 um in IHP SG13G2 that the
chip places whole. It takes a pair of 12-bit samples every cycle from each of
four scan-head front-ends, tracks up to two echoes per channel, steers each
front-end's sample delay line with two 10-bit phase commands, and sends its
tracking and bin records on a 32-bit AXI4-Stream master. Firmware controls it
through a 32-bit AXI4-Lite slave. Inside, four copies of the channel partition
``dcr_channel`` stand in a row along the south edge over a band of port
buffers, and a strip along the north edge holds the clock crossings, the
coarse searches, the register file and the stream arbiter. What the ports and
registers do is specified in the interface document. This note covers what
the chip needs in order to place, clock, supply and drive the block.

The figures come from the routed partition ``channel-p8-eco10``, the routed
top ``top-v7-eco1`` and their sign-off runs ``signoff-channel-12`` and
``signoff-top-18``, all from one ``make signoff`` of ``c187140`` from a clean
checkout. A clean ``make signoff`` of ``b03fd77`` rebuilt that layout byte
for byte, and its sign-off at ``ce5f13a``, which changes only the bench
(``signoff-channel-14``, ``signoff-top-19``), gives the same figures with
SIGNOFF PASS at both levels. Figures of other runs name them.

Outline and pins
----------------

The LEF obstructs every layer that the block uses over its whole outline,
Metal1 to TopMetal2, so the chip routes nothing across it. Signals use
Metal2 to Metal5 at both levels. Positions below are those of the floorplan
that ``top-v7-eco1`` was built from, with the origin at the lower left corner. The
LEF is the reference for every pin.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position (um)
     - Pitch (um)
   * - ``core_clk``, ``cfg_clk``, ``ch_clk0`` to ``ch_clk3``, ``rst_n``, in that order
     - west
     - Metal3
     - y = 1,059.66 to 1,120.14
     - 10.08
   * - ``feN_sample[0:23]``, ``feN_frame``, ``feN_phase0[0:9]``, ``feN_phase1[0:9]``, in that order
     - south
     - Metal4
     - x = 454.24 + 1,080 N to 665.44 + 1,080 N, right below partition N
     - 4.8
   * - ``s_axil_*``, in the order of the interface document
     - north
     - Metal4
     - x = 2,012.16 to 2,264.16
     - 2.4
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - north
     - Metal4
     - x = 2,266.56 to 2,348.16
     - 2.4
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - north
     - Metal4
     - groups beside their chains, x = 498.72 to 3,882.72 (plan, Floorplan)
     - 2.4

Clocks and reset
----------------

Every clock and the reset enter at mid-west and run north in the west
channel, so the chip's clock tree should end at those pins. The constraints
assume that each clock pin is driven by an ``sg13g2_buf_8``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Period, func (ns)
     - Setup / hold uncertainty (ns)
     - Source
   * - ``core_clk``
     - 7.5 (133.3 MHz)
     - 0.25 / 0.05
     - chip clock tree
   * - ``cfg_clk``
     - 15.0 (66.7 MHz)
     - 0.45 / 0.05
     - chip clock tree, rising edges aligned with ``core_clk``
   * - ``ch_clk0`` to ``ch_clk3``
     - 7.499 (133.3 MHz at +100 ppm)
     - 0.25 / 0.05
     - the channel's ADC, asynchronous to every other clock

Paths between ``core_clk`` and ``cfg_clk`` are timed as synchronous, with
the larger uncertainty of ``cfg_clk``. In ``shift`` every clock runs at
40 ns (25 MHz). Timing takes 5% on-chip variation on cells and nets.

``rst_n`` is the only reset. It is asynchronous and active low, and reaches
nothing but the ten reset synchronizers, over a route bounded at 7.5 ns from
the pin. It must be low for at least 60 ns (four ``cfg_clk`` cycles), and the
clocks must run while it is low and afterwards, because each domain is
released by three stages of its own clock. Every domain but the partitions
is out of reset within four cycles of its own clock after ``rst_n`` rises.
A partition goes through its stop controller's restart sequence and takes
its first pair at the 11th or 12th edge of ``ch_clkN`` (interface document,
Frames and samples).

Insertion delay
~~~~~~~~~~~~~~~

The specification has the front-end and DMA neighbours balanced to
2.7 ns of insertion on ``core_clk`` and ``cfg_clk`` and 4.6 ns on ``ch_clkN``
through the partition. We measured the flat chip with both levels'
parasitics at the slow corner (own ``insertion_delay_skew`` on ``top-v7-eco1``
with ``channel-p8-eco10``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Neighbour
     - Limit (ns)
     - Mean (ns)
     - Insertion (ns)
     - Skew (ns)
   * - ``core_clk``
     - DMA on AXI4-Stream
     - 2.7
     - 2.245
     - 2.416
     - 0.363
   * - ``cfg_clk``
     - host on AXI4-Lite
     - 2.7
     - 1.607
     - 1.686
     - 0.207
   * - ``ch_clkN``
     - front-end N
     - 4.6
     - 3.796 to 3.965 over the four channels
     - 4.110 to 4.307
     - 0.450 in every channel

Insertion is the latest register or SRAM clock pin, and skew the spread from
the earliest, both from late arrivals with the 5% derate, so these means lie
above sign-off's midway figures in Port timing. The top pads each channel's
clock root until its partition pin sees the clock as late as the farthest
one, which brings the four channels within 0.20 ns of each other. The neighbours are taken to be balanced to the limits, so at
the slow corner their registers are clocked 2.7 ns or 4.6 ns after our clock
pins, later than our own mean arrival. The port budgets below count from that
point (see Port timing). A neighbour clocked earlier than the limit takes the
difference from its own hold margin at our outputs and from our setup margin
at our inputs.

Port timing
-----------

Each budget is the delay outside the block, counted from the neighbour's
clock edge, 2.7 ns (``core_clk``, ``cfg_clk``) or 4.6 ns (``ch_clkN``) after
our clock pin at the slow corner. At the fast and typical corners the
neighbour's tree is taken to run at 0.5 and 0.7 of that delay. The
constraints are written against our own mean register arrival, so they add
the difference to each input's maximum and take it from each output's
minimum, which the specification gives as zero. An input may therefore change
right at the neighbour's edge, and an output holds until that edge. The
scan ports face the chip's test access, which the specification does not
balance, and count from our mean arrival. On the signed-off layout
(``signoff-top-18``) the differences are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Our mean arrival, slow / fast (ns)
     - Neighbour later by, slow / fast (ns)
   * - ``core_clk``
     - 2.138 / 1.007
     - 0.562 / 0.343
   * - ``cfg_clk``
     - 1.530 / 0.729
     - 1.170 / 0.621
   * - ``ch_clk0``
     - 3.860 / 1.772
     - 0.740 / 0.528
   * - ``ch_clk1``
     - 3.888 / 1.799
     - 0.712 / 0.501
   * - ``ch_clk2``
     - 3.843 / 1.795
     - 0.757 / 0.505
   * - ``ch_clk3``
     - 3.839 / 1.810
     - 0.761 / 0.490

The hand-off constraints carry each clock's mean at both corners, measured on
sign-off's extraction, so they need no script of the project.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input, max (ns)
     - Output, max (ns)
     - Driver and load assumed
   * - Front-end N
     - ``feN_sample``, ``feN_frame`` in, ``feN_phase0``, ``feN_phase1`` out
     - ``ch_clkN``
     - 3.0
     - 3.4
     - ``sg13g2_buf_4``, 10 fF
   * - AXI4-Stream
     - ``m_axis_tready`` in, ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast`` out
     - ``core_clk``
     - 3.75
     - 3.75
     - ``sg13g2_buf_4``, 10 fF
   * - AXI4-Lite
     - ``s_axil_*``
     - ``cfg_clk``
     - 8.25
     - 8.25
     - ``sg13g2_buf_4``, 10 fF
   * - Scan chains
     - ``scan_in[i]``, ``scan_out[i]``
     - the chain's clock
     - 20% of the period (1.5, or 3.0 on ``cfg_clk``)
     - the same
     - ``sg13g2_buf_4``, 10 fF
   * - Test controls
     - ``scan_en``, ``test_mode``
     - ``core_clk``
     - 1.5
     -
     - ``sg13g2_buf_4``

In ``shift`` every port has 8.0 ns (20% of 40 ns). Every switching port has a
buffer of its own, and every buffer or inverter of the top that drives a
partition pin has at least the partition's assumed drive, ``sg13g2_buf_4``.
At these budgets the top meets setup by +0.068 ns and hold by +0.040 ns on
the partition's views (``signoff-top-18``). Flat across both levels, setup
is met by +0.068 ns and hold by +0.040 ns, and paths through a partition pin
by +0.230 ns (``feN_frame`` into the frame number, slow) and +0.096 ns (hold,
fast) (own ``flat_timing``, ``top-v7-eco1`` with ``channel-p8-eco10``). The
port buffer on ``feN_frame`` takes 0.24 ns into the partition's 0.1 pF at
the slow corner, where the partition allows 0.2 ns for it. Slack per
interface is not in the records.

Scan has 48 chains, each in one clock domain. Bits [31:0] are the
partitions' (8 per channel, channel 0 in [7:0]), [37:32] the top's
``core_clk`` chains, [39:38] its ``cfg_clk`` chains and [41:40] to [47:46]
two per channel clock. The partition's chains hold 496 or 497 flops and the
top's 230 to 497 (own ``scan_shift``, ``channel-p8-eco10`` and
``top-v7-eco1``).
``scan_en`` and ``test_mode`` must be tied low in normal operation, and
``scan_out`` is low while ``test_mode`` is low.

The partition as the top sees it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was built against the partition's Liberty views, which carry the
clock latency from the ``ch_clk`` pin to the partition's registers as clock
tree arcs and the port timing of its own constraints, written without the
constraints' driving cells, since the top drives the pins with its own. Each
corner's view is written from sign-off's extraction of the routed partition
at that corner, so the top is built and signed off on the partition's
timing as sign-off reads it. The latency is that of ``channel-p8-eco10``
(``dcr_channel_latency_CORNER.txt`` beside the views):

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean (ns)
     - Earliest (ns)
     - Latest (ns)
   * - slow
     - 1.751
     - 1.660
     - 2.110
   * - typical
     - 1.166
     - 1.111
     - 1.444
   * - fast
     - 0.835
     - 0.790
     - 1.061

The top brings its own ``ch_clkN`` registers to the middle of the slow range
after the partition's pin. The partition's constraints give each port a
budget outside it, counted from its mean register arrival:

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Outside the partition, max (ns)
     - Reason
   * - ``fe_sample``, ``fe_frame`` in
     - 3.2, plus the front-end's offset
     - the chip's 3.0 ns plus the top's port buffer and the pin-to-pin wire
   * - ``fe_phase0``, ``fe_phase1`` out
     - 3.6, minimum less the front-end's offset
     - the chip's 3.4 ns plus the same
   * - north inputs and outputs (``stop_req``, ``stat_idle``, ``res_*``,
       ``env_*``, ``place_*``, ``tmpl_*``, scan and test pins)
     - 4.0
     - about half of each path across the north edge
   * - ``res_ready`` in
     - 3.0
     - a compare of two registered Gray pointers right above the edge
   * - ``rst_n`` in
     - 1.0, min -0.2
     - the top's synchronizer stands at the pin, clocked within 0.3 ns of
       the mean
   * - ``set_*`` in
     - 4.0, bounded by ``set_max_delay`` 15.0 with no hold check, which
       leaves 11.0 inside
     - static while the partition is clocked (False path, Timing exception)

The front-end's offset is how much later than the partition's mean its
registers are clocked. The partition takes them as 2.8 ns after its clock pin
at the slow corner (4.6 ns less at least 1.8 ns of top trunk, which the top's
clock step pads every channel to). In ``shift`` every partition port has 10.5 ns
outside it. The other minimum delays are zero except on ``rst_n``.

Reset and channel control
-------------------------

Channel N's registers lie at ``ch = 0x100 + 0x20 * N``. Firmware brings the
block up as follows.

1. Start every clock, hold ``rst_n`` low for at least 60 ns and release it.
   The AXI4-Lite readies stay low until ``cfg_clk`` leaves reset.
2. Poll ``STOPPED`` (0x004) until it reads 0x0. Every channel runs after the
   chip reset, with both echoes disabled, and this takes at most 60
   ``cfg_clk`` cycles.
3. After power-up only, load the templates. Each of the 64 taps of echo E
   goes to ``0x800 + 0x200 * N + 0x100 * E + 4 * k`` in ``wdata[11:0]``, and
   each write is answered once the tap is in the partition. Templates have no
   reset and survive stops and chip resets.
4. Stop the channel with ``CTRL`` (``ch + 0x00``) = 1, and poll ``STATUS``
   (``ch + 0x04``) until bit 0 reads 1. A stop takes at most 1,500
   ``ch_clkN`` cycles plus any time that the stream is stalled.
5. Write ``ECHO``, ``GAIN``, ``ACCUM``, ``SEARCH`` and ``SEARCH_THRESHOLD``
   (``ch + 0x08`` to ``ch + 0x18``) with the echo enables set.
6. Restart with ``CTRL`` = 0, and poll ``STATUS`` until bit 0 reads 0, within
   40 ``cfg_clk`` cycles. The channel searches from its next full frame, and
   ``STATUS`` bits 1 and 2 are set for the echoes that the search places, when
   the search ends and up to one frame before tracking starts.

New settings take steps 4 to 6, and the other channels never pause. A
template is changed by clearing its echo's enable through steps 4 to 6, writing
the taps while the channel runs, and enabling the echo again the same way.

The register file refuses, with SLVERR, a ``CTRL`` write that changes
``STOP`` while ``STOP`` and ``STATUS.STOPPED`` differ, a settings write
unless the channel is stopped, and a template write to a running channel's
enabled echo or to a channel that is not running. Firmware therefore waits
for ``STOPPED`` to follow each ``CTRL`` write before the next one. While a
channel is stopped its partition is held in reset with its clock gated, both
phase commands are 512 and it starts no records.

Supply
------

The block has one supply, VDD and VSS. Its supply pins are the top's
TopMetal2 straps, which run east to west across the whole core, 4.0 um wide,
one VSS and one VDD strap every 50.4 um (43 of each, VSS at y = 20.16 +
50.4 k um and VDD at y = 45.36 + 50.4 k um). The chip's grid must connect to
both ends of every strap, at the west and east edges. That is where sign-off
feeds the top's static drop analysis (x = 11.08 and 4,348.76 um), and no
other feed is counted.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Fed from
     - Limit
     - Static drop, VDD / VSS
     - Run
   * - Top
     - Metal1 rails, TopMetal1 straps 2.2 um wide at 50.4 um, TopMetal2 straps over everything
     - both ends of every TopMetal2 strap
     - 1.5%
     - 0.82% / 0.83%
     - ``signoff-top-18``
   * - Partition
     - Metal1 rails, Metal5 straps over the SRAMs, TopMetal1 straps 2.2 um wide at 50.4 um
     - 1,435 points where the top's TopMetal2 straps cross its TopMetal1
     - 1.5%
     - 0.09% / 0.09%
     - ``signoff-channel-12``

The specification's 3% per rail is shared as 1.5% for each level, because
the drops of the two levels add. Together they come to 0.91% on VDD and
0.92% on VSS. The drop in the chip's own grid up to the strap ends is not
part of either figure. Rows that no TopMetal1 strap reaches are blocked, so
no cell draws current far along a Metal1 rail.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
     - Run
   * - Whole block (``pitcairn_dcr``), each partition at its own figure
     - 175.9
     - ``signoff-top-18``
   * - One partition (``dcr_channel``)
     - 30.76
     - ``signoff-channel-12``

Both figures are sign-off's, at the typical corner, with the activity of the
gate-level bench run ``test=workload``. That run loads templates for both
echoes of every channel and then has all four channels tracking two echoes
with A = 4 for 13 frames on a free stream, 29,132 core cycles. The top's
figure counts each partition with the 30.31 mW of the partition's own run,
so the top's own logic, clock tree and SRAMs take about 52 mW of it.

Hand-off views
--------------

``make -f flow/flow.mk handoff`` writes the views of each level into
``build/handoff/dcr_channel/`` and ``build/handoff/pitcairn_dcr/`` once
``signoff`` has run on both levels (``make signoff`` runs it in that order).
The chip needs only the top's. The partition's are there for a rebuild of the
top.

.. list-table::
   :header-rows: 1

   * - File
     - Contents and source
   * - ``LEVEL.gds``
     - Layout of the routed database. The top's holds the four partitions
       and the search SRAMs, so it stands alone.
   * - ``LEVEL.lef``
     - Abstract with the pins and an obstruction on every layer used,
       written from the routed database.
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing models written from the routed database and sign-off's
       extraction of the same corner (the SPEFs below), one corner a
       session, on the kit's slow (1.08 V, 125 C),
       typical (1.20 V, 25 C) and fast (1.32 V, -40 C, SRAM -55 C)
       libraries. Arcs start from an ideal input edge with no source
       latency. The top's sign-off times the partitions by these views.
   * - ``LEVEL_latency_CORNER.txt``
     - Mean, count, earliest and latest register clock latency. The
       partition's is what the top balances its ``ch_clkN`` registers to.
   * - ``LEVEL.v``
     - Sign-off's gate netlist of the routed database, without supply pins.
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - Sign-off's extraction of the routed layout with the kit's OpenRCX
       rules: nominal at typical, capacitance times 1.12 at slow and 0.88 at
       fast.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode, stand-alone, with every exception's reason
       beside it. Port budgets count from the register whose clock arrival
       is nearest the mean at both corners of sign-off's extraction, and the
       file names that register, so it needs no script of the project. The
       test controls are held at the mode's value. Each file is read back in
       OpenSTA on the netlist and SPEF at both corners, with no unmatched
       name and no unconstrained endpoint (``check_*.txt`` beside it).

Sign-off reads the constraints once for each corner and picks the reference
register at that corner alone, so its pick can differ from the hand-off's by
one register whose arrival is equally near the mean. The Liberty views and
the SPEFs of one level come from the same extraction, and the partition's
hand-off views are checked to equal, byte for byte, those that the top was
built and signed off on. Paths across the boundary are also timed flat by
the own ``flat_timing`` script, on sign-off's netlists and SPEFs of both
levels.

What the block assumes of its neighbours
----------------------------------------

- Front-end N sends one sample pair every ``ch_clkN`` cycle, with no valid
  and no stall, and ``feN_frame`` every 1,336 pairs. It is clocked by the
  same ``ch_clkN`` that it gives the block, and launches and captures within
  the budgets above. Phase commands are 512 after reset and while the
  channel is stopped.
- The stream sink may hold ``m_axis_tready`` low for any time. Samples
  never stall, and tracking records that find the previous one still waiting
  are dropped and counted in the next record.
- The host issues whole-word accesses (``wstrb`` = 0xF). The port serves one
  request at a time and writes first.
- ``core_clk`` and ``cfg_clk`` come from the chip clock tree with rising
  edges aligned, and every clock runs through reset.
- The chip's grid connects at both ends of every TopMetal2 strap, and the
  chip routes nothing over the block.
- ``scan_en`` and ``test_mode`` are tied low outside test.
