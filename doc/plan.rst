Pitcairn-DCR plan
=================

Pitcairn-DCR is the four-channel dual-comb ranging engine of a scanning
profilometer. Each channel takes two 12-bit samples per cycle from its scan
head's front-end, tracks up to two echoes (a surface and one sub-surface
interface), steers the front-end's sample delay line for each echo, and
averages the echo waveforms. Results leave on a 32-bit AXI4-Stream port and
firmware controls the block over AXI4-Lite. The behaviour at the ports and
registers is specified in the interface document, which this plan does not
repeat.

The design is built in IHP SG13G2 at 133 MHz (slow corner, 1.08 V, 125 C) as
two levels: the channel partition ``dcr_channel``, hardened once and placed four
times (``u_ch0`` to ``u_ch3``), and the top ``pitcairn_dcr``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Setup / hold uncertainty (ns)
     - Domain
   * - ``core_clk``
     - 7.5
     - 0.25 / 0.05
     - coarse search, core halves of the crossings, stream output
   * - ``cfg_clk``
     - 15.0
     - 0.45 / 0.05
     - register file, cfg halves of the handshakes
   * - ``ch_clk0`` to ``ch_clk3``
     - 7.499
     - 0.25 / 0.05
     - one partition each, plus its stop controller and ch halves of the crossings at the top

``cfg_clk`` and ``core_clk`` come from the chip clock tree with aligned edges,
so paths between them are timed as synchronous. ``ch_clkN`` is taken at the
fast end of its +/-100 ppm range (7.499 ns) and is asynchronous to everything
else.

There are two modes. ``func`` is normal operation. In ``shift`` every clock runs
at 40 ns (25 MHz), ``scan_en`` and ``test_mode`` are 1, all clock gates are open
and every asynchronous reset is held inactive by ``test_mode``.

Channel partition
-----------------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ch_clk``
     - in
     - 1
     - Gated channel clock from the top's root gate.
   * - ``rst_n``
     - in
     - 1
     - Partition reset from the top's gated-clock synchronizer, asynchronous assertion, release on ``ch_clk``.
   * - ``fe_sample``, ``fe_frame``
     - in
     - 24, 1
     - From the ``feN_`` ports, registered at the partition's input.
   * - ``fe_phase0``, ``fe_phase1``
     - out
     - 10, 10
     - Phase commands, straight from registers.
   * - ``stop_req``
     - in
     - 1
     - Finish work in flight and start nothing new.
   * - ``stat_idle``
     - out
     - 1
     - High when ``stop_req`` is high and nothing is in flight or queued.
   * - ``env_valid``, ``env_first``, ``env_data``
     - out
     - 1, 1, 11
     - Envelope value, one every 8 cycles, ``env_first`` with bin 0.
   * - ``res_valid``, ``res_last``, ``res_data``, ``res_ready``
     - out, out, out, in
     - 1, 1, 32, 1
     - Record words, valid and ready handshake.
   * - ``place_valid``, ``place_en``, ``place_pos0``, ``place_pos1``
     - in
     - 1, 2, 12, 12
     - Placement, a one-cycle pulse. ``place_en[E]`` says that echo E is placed.
   * - ``tmpl_valid``, ``tmpl_echo``, ``tmpl_index``, ``tmpl_data``
     - in
     - 1, 1, 6, 12
     - Template tap write, a one-cycle pulse.
   * - ``set_echo_en``, ``set_dither``, ``set_err_shift``, ``set_kp``, ``set_ki``, ``set_accum``
     - in
     - 2, 3, 4, 8, 8, 13
     - Settings, static while ``ch_clk`` runs.
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - Scan.

Sample path
~~~~~~~~~~~

Samples are registered at the port (cycle 0 of every path below). A frame
counter gives the pair index, 0 to 1,335, and the frame number. A delay line of
14 pairs holds the samples for the early half of each window pass, and one
15-to-1 multiplexer picks the pair ``2d`` cycles old. Both trackers share it,
since the dither offset is a channel setting.

Window tracker
~~~~~~~~~~~~~~

Each tracker holds its 64 taps in flip-flops behind one clock gate that opens
only for a write to that echo, with a hold multiplexer on every tap. A gate per
tap would save the 1,536 multiplexers, but it made the bench run four times
slower (6.0 s against 1.4 s for the workload run), and the bench's runs must
stay well under 40 s together because gate simulation and mutants repeat
them. The template length T stays at 64. The early and
late halves of the pass must each be one 16-cycle half-period of the dither for
a centred symmetric pulse to give zero error, and 64 is the only length from 32
to 96 for which that holds.

The pass is one dither period: the dither counter is loaded at the pass's first
pair, the first 16 cycles are the early half and the last 16 the late half. Per
cycle the tracker selects two taps and the current or delayed pair, multiplies
both samples (two 12 x 12 multipliers, two pipeline stages), adds the two
products to the half's sum, and keeps the early sum when the late half starts.

Steer loop pipeline, counted in edges after the input register has taken the
last pair of the pass:

.. list-table::
   :header-rows: 1

   * - Stage
     - Edges
     - Work
   * - tap select
     - 1
     - taps ``2j``, ``2j+1`` and the current or delayed pair
   * - multiply
     - 2, 3
     - two 12 x 12 products
   * - accumulate
     - 4
     - half sum plus both products
   * - difference
     - 5
     - ``late - early``, shift and clamp to 16 bits
   * - gain multiply
     - 6, 7
     - ``e * kp`` and ``e * ki``
   * - integrator
     - 8
     - clamped 24-bit integrator
   * - sum and saturate
     - 9
     - ``512 + ((integ + e * kp) >> 14)``, clamped to 10 bits
   * - output register
     - 10
     - ``fe_phaseE``

The new command is at the port 10 cycles after the last pair, one cycle inside
the interface's bound of 11 and two inside the requirement of 12.

Span accumulator
~~~~~~~~~~~~~~~~

Each echo has two ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros, one for even and
one for odd bins, so one pair a cycle needs one read and one write in each.
Pair ``S + i`` of the span reads word ``i`` of both macros on port A, and port
B writes the sum back two cycles later. Read data goes straight into flip-flops,
since the macro's read access leaves only about 2 ns of the cycle.

Only two bits of each group's state are in flip-flops: fresh (its next span
stores instead of adding) and complete (it is skipped by the span until its
record is sent). The frame count rides in the spare bits [31:24] of the
group's second word, 8 bits in the even macro and 5 in the odd one, and is
rewritten as 1 or as the count plus one with that word. The first word's spare
bits hold the frame number for the header. The fresh bit keeps the random
contents of the spare bits from being read before the group's first storing
frame has written them. Moving the counts out of flip-flops took the partition
from 5,027 to 3,911 flip-flops, under the 4,800 that 8 scan chains of 600
allow.

The result formatter takes a frame's tracking record as soon as every placed
echo has finished its pass and its loop filter has updated, so a stop written
later in the frame still sends it. The readout reads a complete group
on port A in cycles outside the echo's span, 16 bins in order, and the result
formatter sends the bin record. Because the first span after placement or after
a readout stores, no clear pass is needed, and a stop or reset leaves no stale
sums behind.

Decimator and result formatter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decimator sums the saturated magnitudes of 8 pairs and sends the mean. The
result formatter holds one tracking record of 8 words and a skid buffer of bin
words. It sends the tracking record at the next record boundary, ahead of any
bin record that has not started, and drops and counts a tracking record that
finds the previous one still waiting.

Top
---

Per channel
~~~~~~~~~~~

Each channel has, above its partition:

- a root clock gate (``sg13g2_slgcp_1`` behind a wrapper, test enable from
  ``test_mode``) that makes the gated ``ch_clkN`` for the partition;
- a stop controller on the ungated ``ch_clkN``;
- two reset synchronizers: one on the ungated clock from ``rst_n`` alone, which
  resets the stop controller and the channel's halves of the crossings, and one
  on the gated clock, asserted by ``rst_n`` or by the stop controller, which
  resets the partition;
- an envelope FIFO (ch to core, 8 x 12 bits), a result FIFO (ch to core, 16 x
  33 bits) and a placement FIFO (core to ch, 4 x 26 bits), all with Gray
  pointers and flip-flop storage in the write domain;
- a four-phase template write handshake and a four-phase stop request and
  acknowledge between cfg and ch;
- a coarse search on ``core_clk`` with one ``RM_IHPSG13_2P_256x16_c2_bm_bist``.

Both halves of every crossing are reset by the chip reset alone, never by a
stop. The placement FIFO's ch half reads every entry, and passes it to the
partition only while the stop controller is running and its stop request is
low.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

There are ten: one for ``core_clk``, one for ``cfg_clk``, and two per channel.
Each asserts asynchronously and releases after three flip-flop stages of its
clock. With ``test_mode`` high the output is held inactive.

Stop controller
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Gate
     - Reset request
     - Acknowledge
     - Leaves when
   * - ``RUN``
     - open
     - low
     - 0
     - the synchronized stop request is 1
   * - ``DRAIN``
     - open
     - low
     - 0
     - ``stat_idle``, both ch-to-core FIFOs empty and the template handshake idle
   * - ``GATE_OFF``
     - closed
     - low
     - 0
     - after 2 cycles
   * - ``STOPPED``
     - closed
     - high
     - 1
     - the synchronized stop request is 0
   * - ``OPEN``
     - open
     - high
     - 1
     - after 4 cycles
   * - ``RELEASE``
     - open
     - low
     - 1
     - after 5 cycles, when the gated synchronizer has released

The chip reset puts the controller in ``OPEN``, so every channel runs after
reset. ``stop_req`` to the partition is high in ``DRAIN``. The acknowledge goes
through a synchronizer to cfg, where it is ``STATUS.STOPPED``.

Coarse search
~~~~~~~~~~~~~

The search is armed by the chip reset and by a write of ``CTRL.STOP`` = 0, and
aborted by a write of 1. Armed, it waits for ``env_first`` and then adds each
value into its macro (read on port A, write on port B), storing in the first
frame. After ``N`` frames it scans the 167 bins twice, once for the first peak
and once for the second, and ends within 400 core cycles of the last searched
frame. The placement goes to the placement FIFO and the search goes idle until
it is armed again. With nothing placed it searches again.

Register file and stream output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file is the AXI4-Lite slave on ``cfg_clk``. The settings are
accepted only while a channel is stopped, so they are static whenever its clock
runs. That is the reason for their relaxed bound in the constraints. A template
write waits for the ch half of the handshake to take the tap before it is
answered.

A round-robin arbiter over the four result FIFOs grants one record at a time,
writes the channel into bits [29:28] of the header, and feeds a two-entry skid
buffer at the ports. A stopped or stalled channel never blocks the others.

Scan
----

Chains are stitched by location within each clock domain, at most 600 flops
each, 8 in each partition and 16 at the top. Chains never end on a
synchronizer's first stage. The top's scan ports stand beside their chains
(see Floorplan), and each of the top's own chain ports has a buffer.

Size
----

The template length T is 64. It is the only length from 32 to 96 for which
the early and late halves of the pass are each one 16-cycle half-period of the
dither, so it was kept although the partition came out larger than planned.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized, without ABC buffers
     - With ABC buffers
     - Flip-flops
   * - ``dcr_channel``
     - 18,000
     - 28,580
     - 30,607
     - 3,918
   * - ``pitcairn_dcr`` (without the partitions)
     - 14,000
     - 27,092
     - 29,536
     - 5,311

The partition's template store alone holds 1,536 flip-flops and as many hold
multiplexers, and each IHP flip-flop without a reset costs a tie cell before
the ties are shared. The top carries about 2,900 flip-flops of FIFO storage
(per channel 8 x 12, 16 x 33 and 4 x 26 bits). Neither level is padded, and no
function was cut to reach the estimates. The sign-off limits allow 36,000 and
28,000 cells, with synthesis up to 1.5 times that.

The corrected plan takes each unit at its synthesized size. Two kinds of
logic that the estimates did not count at their real size make up most of the
difference: storage in flip-flops (the template stores, and at the top the
FIFO words) with its write-hold and read multiplexers, and the multipliers
built as partial products in pipeline stages (two per tracker, four per loop
filter).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (synthesized, without ABC buffers)
   * - Template stores, two
     - 8,420 (1,536 flip-flops)
   * - Loop filters, two
     - 7,130
   * - Window trackers, two
     - 6,920
   * - Span accumulators, two
     - 2,650
   * - Result formatter
     - 2,080
   * - Sample delay, decimator, frame counter and the rest
     - 1,350
   * - ``dcr_channel``, corrected plan
     - 28,600
   * - Result FIFOs, four
     - 12,350 (2,184 flip-flops)
   * - Coarse searches, four
     - 6,060
   * - Envelope and placement FIFOs, four each
     - 4,460
   * - Register file
     - 1,850
   * - Slices (stop controller, template bridge, synchronizers), stream
       arbiter, skid buffer and the rest
     - 2,370
   * - ``pitcairn_dcr``, corrected plan
     - 27,100

RTL freeze
----------

The RTL is frozen with T = 64 and the outline in the floorplan below: the
partition at 1,040 x 1,760 um and the die at 4,360 x 2,180 um. The freeze
followed the first routed pass of both levels, which needed no change to the
RTL (one port budget moved, see Constraints).
From here on an RTL change needs a reason from a report, a review finding or a
failing test, and its commit names it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Where
     - Size (um)
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 16
     - 4 per partition
     - 702.83 x 136.97
   * - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 4
     - top, one per channel
     - 419.95 x 136.97

The macros sit behind wrappers. ``A_DLY`` and ``B_DLY`` are tied to 1 and the
BIST inputs are tied inactive.

Resets
------

The chip reset ``rst_n`` is the only reset input. It must be low for at least 4
cycles of ``cfg_clk`` (60 ns), which covers three synchronizer stages of the
slowest clock and one cycle of margin, and it resets every domain. Every domain
but the partitions then leaves reset within 4 cycles of its own clock, so for a
few cycles some domains run while others are still held. The chip reset puts
each stop controller in ``OPEN``, so a partition leaves reset through the
restart sequence. It takes its first pair at the 11th edge of ``ch_clkN`` after
``rst_n`` rises (three stages of the ungated synchronizer, the 4 cycles of
``OPEN`` and three stages of the gated one), or at the 12th when the first stage
misses the release. Nothing is lost in that window, because every port that
accepts transfers belongs to a domain in reset until its own release:

- the AXI4-Lite port holds its ready outputs low until ``cfg_clk`` is released,
  and template writes are answered SLVERR until the channel reads running;
- the stream output holds ``m_axis_tvalid`` low until ``core_clk`` is released;
- a partition ignores samples until its reset is released and its first frame
  marker arrives.

The only reset of one domain alone is a channel stop. It resets the partition
(the gated ``ch_clkN`` domain) and nothing else: the stop controller, the
channel's crossing halves, the register file and the coarse search keep their
state, and the crossings are idle before the reset asserts, so no Gray pointer
or handshake line moves. The partition's reset lasts as long as the channel is
stopped, at least the controller's ``GATE_OFF`` to ``RELEASE`` sequence of 11
cycles, which clears the three-stage synchronizer and every pipeline in the
partition (the longest, the steer loop, is 10 cycles deep and is refilled from
the next window pass).

Floorplan
---------

The outline was fixed at RTL freeze from the measured area of the partition.
After its clock tree and hold repair the partition holds 921,000 um2 of cells
and SRAM, and routing repair and antenna diodes add about 1%, so 52% needs
about 1.79 mm2 of core.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Partition outline (frozen)
     - 1,040 x 1,760 um, core 1,030.1 x 1,750.1 um (1.803 mm2)
   * - Partition contents
     - about 536,000 um2 of cells after the tree and 385,000 um2 of SRAM
   * - Die (frozen)
     - 4,360 x 2,180 um (2:1)
   * - South band
     - 12 rows, y = 7.56 to 52.92 um, for the front-end port buffers
   * - Partitions
     - in a row at y = 58 um, x = 40 + 1,080 N um, with 40 um channels
       between them and 30 um to the west edge of the core
   * - Top strip
     - rows from y = 1,825.74 to 2,169.72 um, 4,340 x 344 um

Inside the partition the trackers, loop filters and decimator fill the south
1,030 um, close to the sample and phase pins. The four SRAMs are stacked on
the west side of the north part as two facing pairs, one pair per echo, 50 um
off the west edge. The lower macro of each pair is mirrored (MX) and the upper
one is R0, so their pin edges face an 80 um channel. A column of about 270 um
on the east side carries the sample bus north and holds the result formatter
and the north-edge pins.

The placer puts each echo's read-modify-write registers south of the stack,
near the trackers and the formatter that they also serve, so the SRAMs' read
and write words leave the channels at both ends and turn south round the
stack. The west corridor, a 40 um strip at the east end of the lower pair and
an apron under both lower corners take only buffers, so that those routes find
free tracks.

In the top strip, above each partition, sit its slice (root clock gate, stop
controller, synchronizers, FIFO halves) and its coarse search, whose macro is
placed R0 with its pins facing south. The register file and the stream arbiter
sit in the middle under the north-edge AXI pins. Clocks and reset enter at
mid-west and run north in the west channel to the strip.

Every switching port of the top has a buffer of its own. The front-end pins
stand on the south edge straight below the partitions' own pins, and the
south band between them holds the 45 buffers of each channel (25 inputs and
20 phase outputs), each one right above its pin. The band's 45 um leaves the
partitions' pins 5 um above its top row. The strip is 7.7 um lower than the
first floorplan's, which leaves it about 44% full with the 555,000 um2 of cells
that the top places.

No cell may stand where the grid doesn't reach. The rows between the band
and the partitions, between the partitions and the strip, and in the 30 um
east margin beside partition 3 are blocked, since the core grid's TopMetal1
straps stop at the partitions and none crosses the east margin. The west
channel takes only buffers, for the clock and reset trunks. The channels
between partitions are blocked: no net needs them, and the tree builder put
trunk repeaters there at its Steiner points, off the real route round
partition 0.

The scan ports are on the north edge, each group beside the flops that its
chains serve, so no chain crosses the die:

.. list-table::
   :header-rows: 1

   * - Ports
     - Centre (x, um)
     - Chains
   * - ``scan_in``/``scan_out`` [8N to 8N+7] and the two ``ch_clkN`` chains
     - 945, 1,870, 2,780 and 3,860 for N = 0 to 3
     - the partition's 8, above its own scan pins or beside the search SRAM
       over them, and the slice's 2
   * - the six ``core_clk`` chains [32 to 37]
     - 500, 1,080, 1,780, 2,536, 3,300 and 3,800
     - cut by x along the strip, one pair near the middle of each sixth
   * - the two ``cfg_clk`` chains [38, 39]
     - 2,435
     - the register file, east of the AXI pins
   * - ``scan_en``, ``test_mode``
     - 1,928
     - west of the AXI pins, buffered into a tree by the flow

No pin stands over a search SRAM, which blocks every routing layer below
Metal5: with the groups of channels 2 and 3 right above their SRAMs, global
routing overflowed on 217 edges around them. Channel 1's group stands west of
its partition's scan pins, since the AXI pins take the middle of the edge.

Power
-----

The partition has Metal1 rails, Metal5 straps across the SRAMs' Metal4 supply
pins, and TopMetal1 straps, which are its supply pins. The top adds TopMetal2
straps over everything. The static drop limit of 3% per rail is shared as 1.5%
in the partition and 1.5% at the top, since the drops of the two levels add.
Signals route on Metal2 to Metal5 at both levels.

Every row where the top can place a cell is fed from a TopMetal1 strap of
each supply within one strap pitch (50.4 um) of every point along it, so its
current never runs far on a Metal1 rail. The rows that can't meet this are
blocked in the floorplan, and the floorplan check in CI holds every placed
database to the rule. In the first top floorplan the row above the partitions
(y = 1,772.8 um) reached a VDD strap only in the channels, up to 554 um away,
and the channel clock's delay buffers that stood in it dropped VDD by 4.2%.

Static drop is computed from real feed points rather than from every strap.
The top is fed at both ends of each TopMetal2 strap, where the chip's supply
ring meets it. The partition is fed where the top's TopMetal2 straps cross its
own TopMetal1 straps. ``scripts/power_sources.py`` writes both sets of points
from the routed databases into the sign-off configuration.

Clock trees and budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Plan
   * - ``ch_clk`` insertion, pin to flop
     - 4.6 ns
     - the top trunk to the partition pin, padded in every channel to the
       farthest partition's and to at least 1.8 ns (2.2 ns in ``top-v5``),
       and 2.15 ns of partition tree
   * - ``core_clk`` and ``cfg_clk`` insertion
     - 2.7 ns
     - 1.4 ns of trunk to the farthest flop, 0.3 ns of clock gate and 0.3 ns
       of leaf levels
   * - Skew
     - 0.5 ns top, 0.6 ns ``ch_clk``
     - 0.4 ns at the top. For ``ch_clk``, the partition's own 0.58 ns, with
       every top sink of ``ch_clkN`` but the root gate balanced to the middle
       of the partition's register latencies.
   * - Channel reset tree
     - one cycle
     - The synchronizer's last stage sits at the partition's ``rst_n`` pin. The
       buffered tree is at most 3.0 ns at the slow corner for recovery and at
       least 0.75 ns at the fast corner for removal.

The trunks run from the mid-west pins up the west channel and along the
strip, so the farthest flops are about 5.4 mm of wire from the pins. They are
routed on Metal4 and Metal5 at double width and spacing, with
``sg13g2_buf_16`` repeaters.

The repeater spacing follows from the slow corner's figures. A
``sg13g2_buf_16`` has about 0.13 ns of intrinsic delay at a 0.1 ns input
slew, a drive of about 0.31 kOhm (0.31 ns per pF of load) and 16 fF of input
capacitance. Metal4 at 0.40 um, twice the minimum width, has about
0.32 Ohm/um, half the platform's 0.63 at minimum width, and with double
spacing about 0.2 fF/um. A repeater driving L um of trunk into the next one
then takes

  d(L) = 0.13 + 0.31 (0.0002 L + 0.016) + 0.00032 L (0.0001 L + 0.016) ns,

which is 1.4 ns per mm at L = 100 um, 0.26 at 800 um and 0.20 at the
optimum of about 2 mm. The wire's own delay is small at every spacing, so
the repeaters' intrinsic delay sets the figure. We take 800 um, which keeps
the slew near 0.1 ns and leaves the tree builder room to branch, for about
30% more delay per mm than the optimum. Over 5.4 mm that is about 1.4 ns of
trunk. The domain's clock gate adds about 0.3 ns and two levels of sink
clusters about 0.3 ns, so the farthest ``core_clk`` and ``cfg_clk`` flops
come to about 2.0 ns, against the 2.7 ns limit. The first top run, with
repeaters every 100 um, had 17 buffers in series on the way to its farthest
``core_clk`` flop and 2.94 ns of insertion.

At the top the tree builder starts from ``sg13g2_buf_16`` roots with
repeaters every 800 um, and clusters of at most 8 sinks so that the library's
fanout limit holds. Clock wires are estimated on Metal4 at minimum width,
which is pessimistic for the trunks. Once the tree is built, every clock net
longer than 300 um gets a rule of double width and spacing on Metal4 and
Metal5, and global routing keeps all top clock nets on those two layers.

The skew of a ``ch_clkN`` domain is the spread of the partition's own
registers plus how far the top's registers of that clock stand outside that
spread. The partition's routed tree (``channel-eco4``) clocks its registers
1.57 to 2.15 ns after its pin at the slow corner, mean 1.79 ns, a spread of
0.58 ns that sits unevenly about the mean (0.22 ns below, 0.36 ns above).
The budget gives the partition those 0.58 ns and requires the top's
registers to fall inside the partition's range, so they are balanced to its
middle, which leaves room for 0.29 ns of their own spread on either side
(0.08 to 0.25 ns in the first top run). Insertion through the partition is
then the top's trunk to the partition pin, about 1.5 ns for channel 3, the
farthest, plus 2.15 ns, against the 4.6 ns limit.

The tree builder gives the root gate and the partition's clock pin trees of
their own, and it delays the top's ``ch_clkN`` register trees with a chain of
``sg13g2_buf_16`` delay buffers towards the partition's latency, which it
reads from the partition's Liberty view. In the first top run those chains
left the top's registers 0.36 to 0.68 ns after the partition's mean. A script
run once the tree is built compares the mean arrival at those registers, and
at the gated reset synchronizer, with the arrival at the partition pin plus
the middle of the partition's register latencies (written with its views). It takes buffers out
of the tree builder's chain while the registers are more than half a
buffer's delay late, and adds ``sg13g2_buf_8`` clock buffers while they are
that much early. Buffers rather than delay cells keep the branch tracking the
partition's tree, which is built of buffers, across corners.

Constraints
-----------

Each level has one constraint file for ``func`` and a short one for
``shift`` that sources it with every clock at 40 ns and 20% of the period on
every port. The flow reads the ``func`` file with ``scan_en`` and
``test_mode`` left free, so that shift paths also get hold repair.

Every path between ``ch_clkN`` and ``core_clk`` or ``cfg_clk`` keeps a bound,
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, because
a hold check between asynchronous clocks has no defined pair of edges. The
reference on false paths («False path», section "Timing exception") allows a
false path only where no input sequence can carry a transition along it. The
raw reset and the stop-held settings qualify, but sign-off requires a bound on
every asynchronous path, so they keep one as well.

.. list-table::
   :header-rows: 1

   * - Paths
     - Bound (ns)
     - Reason
   * - Gray pointers of the envelope, result and placement FIFOs
     - 5.0
     - launch skew (at most 0.6 ns) plus the bound stays under one source
       period, so two pointer steps never overlap
   * - Template ``request`` and ``acknowledge``, ``stop_request``, ``stop_ack``
     - 5.0
     - handshake levels, the same rule
   * - FIFO ``storage`` words into the reading domain
     - 7.5 (core) or 7.499 (channel)
     - one destination period; a word is stable before its pointer arrives
   * - Held template tap ``tap_hold``
     - 7.499
     - held until the acknowledge returns
   * - Raw ``rst_n`` into the ten synchronizers
     - 7.5
     - every domain sees the reset within one cycle
   * - Settings ``setting_*`` to the partitions' ``set_*`` pins
     - 15.0
     - static whenever the partition's clock runs; a restart takes over 50 ns
       before the gate opens

Port delays are written against the mean clock arrival at our own
registers, but the front-end, DMA and host neighbours are balanced to the
insertion limits. At the slow corner their registers are clocked 2.7 ns
(``core_clk``, ``cfg_clk``) or 4.6 ns (``ch_clkN``) after the chip's clock
pins, later than our mean, so each budget counts from that point. An input's
maximum delay grows by the difference and an output's minimum falls by it,
while an input's minimum and an output's maximum keep the specification's
figures. At the fast and typical corners we take a neighbour's tree to run at
0.5 and 0.7 of its slow delay. The kit's buffer chains give 0.44 and 0.65,
and the partition's routed tree 0.48 and 0.67 (``channel-eco10``), so the
rounded figures ask for more hold at the outputs. For example, if our mean
``core_clk`` arrival is 2.2 ns at the slow corner and 1.0 ns at the fast one,
``m_axis_tready`` gets at most 3.75 + 0.5 ns and ``m_axis_tdata`` a minimum
of -(1.35 - 1.0) = -0.35 ns. The flow loads both corners in one session, where an SDC value
cannot differ by corner, so it gives inputs the slow corner's difference and
outputs the fast corner's, each where its check binds. Sign-off reads each
corner alone and gets that corner's figure.

The partition's north-edge ports face the top's own ``ch_clkN`` registers,
which the top balances to the partition's mean, and need no such shift. Its
south ports face the front-end. The top's clock step pads every channel's
root with clock buffers until its partition pin sees the clock as late as
the farthest partition's pin, and at least 1.8 ns after the chip's pin, so
at the slow corner the front-end is clocked at most 2.8 ns after the
partition's pin. Padding also brings the four channels' insertion together,
which leaves the front-end less to make up. The scan ports face the chip's
test access, which the requirements do not balance to these figures, and
keep their budgets from our mean.

The partition's port budgets follow from the top's:

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Budget (ns)
     - Derivation
   * - ``fe_sample``, ``fe_frame``
     - input 3.2, plus the difference to 2.8 ns after the pin
     - the top's 3.0 plus 0.2 for the port buffer and the short wire to the
       partition pin
   * - ``fe_phase0``, ``fe_phase1``
     - output 3.6, minimum less the same difference
     - the top's 3.4 plus the same 0.2
   * - North-edge ports
     - 4.0 in and out
     - leaves the partition 3.5 ns, 47% of the period, on each side of a
       boundary path
   * - ``res_ready``
     - input 3.0
     - the result FIFO's ready is a compare of two registered Gray pointers
       in the slice right above the pin and arrives within 2.0 ns, so the
       partition gets the rest for its readout logic
   * - ``rst_n``
     - input 1.0 (minimum -0.2)
     - the synchronizer's last stage sits at the pin, clocked within 0.3 ns of
       the partition's mean latency
   * - Every port in ``shift``
     - 10.5
     - the top's 8.0 (20% of 40 ns) plus 2.5 for the longest route across the
       top

The partition's constraints drive every input with ``sg13g2_buf_4``. At the
top, every buffer or inverter that drives a partition pin has at least that
drive: the front-end's port buffers and placement's repeaters on the
register file's nets are sized up at the resize step, and the top's ECO
round does the same for buffers that repair added later
(``flow/pitcairn_dcr/drivers.mk``). With a ``buf_1`` there, the port
buffer took 0.54 ns of the 0.2 ns that the table gives it, and the flat chip
missed setup from ``feN_frame`` into the frame number. Registers and gates
of the top that drive partition pins keep their own sizes and are timed with
them against the partition's views.
