Design review
=============

The plan was reviewed twice against the requirements before design work, by
working concrete cases through it, and once more when the top's floorplan,
pins, grid and clock trunks were designed again after the first full sign-off
pass. Each row gives the failing case, its
severity, the fix that the plan and the interface now carry, and the bench run
or script that covers it. Bench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A free-running dither counter meets the window at a different phase in
       each frame, so late minus early swings with the frame and depends on when
       reset was released.
     - serious
     - The dither counter is loaded at the pass's first pair, and the 64-tap
       pass is exactly one dither period. T stays at 64, the only length from 32
       to 96 with equal halves.
     - ``test=tracking``: a centred symmetric pulse gives zero error, a pulse
       one sample later gives a positive error, both against the model.
   * - R2
     - Readouts of whole echoes need about three times the stream at A = 1, so
       tracking records wait and drop, and records carry no channel or frame.
     - serious
     - Readouts go in records of 16 bins with a header naming channel, echo,
       group and frame. A is at least 4. Tracking records go ahead of bin
       records. Each group starts again right after its own record (see S2).
     - ``test=stalls``: all channels read out in one frame, every tracking
       record matched by frame number, drops only under a stalled stream and
       counted. ``test=workload``: bin records keep coming for every group.
   * - R3
     - A template update takes hundreds of cycles of handshakes and overlaps the
       echo's window, so a frame mixes old and new taps.
     - serious
     - Template writes are accepted only while the echo is disabled (see S3).
     - ``test=templates``: a write to an enabled echo gets SLVERR and the
       correlations do not change.
   * - R4
     - A clear pass after restart meets envelope writes when the first frame
       marker comes early, and span bins keep stale sums across a stop.
     - serious
     - The first frame of every accumulation stores instead of adding. There is
       no clear pass.
     - ``test=restarts``: frame markers 1 to 200 cycles after release, against
       the model from the first full frame. Sign-off's gate simulation of the
       routed partition fails when it starts from all ones, at the first window
       pass (``phase changed 512 -> 511``), a fault of the bench settled in row U6.
   * - R5
     - A settings write a few cfg cycles after a run write, before the status
       is synchronized, is accepted while the channel clock runs.
     - serious
     - Stop is a four-phase request and acknowledge. Settings need the request
       set and the acknowledge stopped. A write that changes the request while
       the two differ gets SLVERR.
     - ``test=registers``: a settings write in every cfg cycle 0 to 20 after a
       run write, and a stop at each cycle of a restart.
   * - R6
     - Six synchronizers cannot reset the stop controller and the crossing
       halves from the chip reset alone.
     - serious
     - Ten synchronizers: per channel one on the ungated clock from ``rst_n``
       alone and one on the gated clock from that reset or a stop.
     - ``test=reset``: minimum-length chip resets during transfers. Sign-off
       ``crossings`` and recovery and removal at both corners.
   * - R7
     - ``set_false_path -hold`` on crossings may be read as declaring live
       paths false.
     - serious
     - No change. The setup side stays bounded by ``set_max_delay
       -ignore_clock_latency``. A hold check between asynchronous clocks has no
       defined edge pair. Each such line carries its reason.
     - Sign-off ``exceptions`` and ``constrained`` in both modes.
   * - R8
     - Windows and spans of echoes near either end of the frame leave it.
     - serious
     - Window and span starts are clamped into the frame.
     - ``test=tracking``: echoes in bins 1, 15, 151 and 166.
   * - R9
     - Top sinks of ``ch_clkN`` near the root gate are clocked about 2 ns before
       the partition's flops, against the 0.6 ns skew limit.
     - serious
     - Every top sink of ``ch_clkN`` but the root gate is balanced to the
       partition's mean register latency.
     - The skew and insertion script on the routed top (``top-r1``): the top's
       ``ch_clkN`` registers land 0.37 to 0.68 ns after the partition's mean,
       so the skew through the partition was 0.78 to 0.90 ns. Settled in row U5.
   * - R10
     - With the platform's clock-wire RC the farthest ``core_clk`` flops see
       about 3.3 ns of insertion against 2.7 ns.
     - serious
     - Trunks on Metal4 and Metal5 at double width and spacing with
       ``sg13g2_buf_16`` repeaters, estimated with those layers' resistance.
     - The insertion-delay script on the routed top (``top-r1``): 2.94 ns for
       ``core_clk`` and 2.10 ns for ``cfg_clk``. Settled for ``core_clk`` in row U4.
   * - R11
     - Gray pointer bits bounded at 7.5 ns plus launch skew can let two pointer
       steps overlap.
     - minor
     - Gray pointers and handshake lines are bounded at 5.0 ns.
     - Sign-off ``constrained`` and ``exceptions``, and the 5.0 ns bound in the
       constraints.
   * - R12
     - A mean magnitude of 2,048 wraps an 11-bit envelope, and 32 frames of
       2,048 overflow a 16-bit profile bin.
     - minor
     - Magnitudes saturate at 2,047.
     - ``test=tracking``: a full-scale negative burst.
   * - R13
     - The steer loop takes 11 cycles, not 10.
     - minor
     - Pipeline recounted: the command is at the port 10 cycles after the last
       pair is registered, within the interface's 11 and the requirement's 12.
     - ``FIGURE steer_latency_cycles`` of ``test=workload``, held to 12 by the
       sign-off goal.
   * - R14
     - Clipped echoes give equal neighbouring bins with no strict maximum, and
       the stronger-peak rule can swap echoes.
     - minor
     - A maximum is at least its left neighbour and more than its right. Echo 0
       is the earlier peak when both echoes are placed.
     - ``test=tracking`` and ``test=maxima``: a flat-topped peak, two equal
       peaks, and a clipped flat top beside a small peak, on all channels.
   * - R15
     - At T = 96 the partition would reach 56% before the tree and repair.
     - minor
     - First floorplan 1,000 x 1,700 um. The outline was set at RTL freeze from
       the measured area: 1,040 x 1,760 um.
     - The utilization script on the routed partition: 51.8% (``channel-eco3``).
   * - R16
     - Against an ideal outside clock the phase output misses and the sample
       input fails hold.
     - minor
     - The neighbours are balanced to the insertion limits, 2.7 ns for
       ``core_clk`` and ``cfg_clk`` and 4.6 ns for ``ch_clkN`` at the slow
       corner, so their registers are clocked later than ours. Port delays are
       written against our mean register arrival, and each budget is moved by
       the difference at each corner: an input's ``-max`` grows by it and an
       output's ``-min`` falls by it.
     - Sign-off ``slack``, ``sdc`` and ``clocks`` on the ports, at both
       corners.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With only a surface echo, the search still picks two maxima, so a noise
       maximum ahead of the surface becomes echo 0 and the surface is tracked
       as echo 1, or not at all when echo 1 is disabled.
     - serious
     - Peaks must reach ``SEARCH_THRESHOLD``. Positions decide the order only
       when two peaks pass and both echoes are enabled. Otherwise the strongest
       peak goes to the lowest enabled echo and the other stays unplaced.
     - ``test=tracking``: one strong echo over noise maxima below the
       threshold places only echo 0. ``test=search``: a peak exactly at the
       threshold is placed and one below it is not.
   * - S2
     - Pausing a whole echo's accumulation for its readout loses up to half of
       the frames when all channels read out together.
     - serious
     - Each group of 16 bins has its own frame count and starts again with the
       first span after its own record. The groups' first records are
       staggered by ``g mod 4``, so at most a quarter of them fall due in any
       one frame and a free stream carries them before their bins come round again.
       Only a group whose record waits behind a stalled stream skips frames.
     - ``test=workload`` and ``test=stalls``: on a free stream each group's
       next record ends exactly ``A`` frames after its previous one.
   * - S3
     - A tracker can be placed halfway through a template update, since writes
       were allowed while the echo was unplaced.
     - serious
     - Template writes are accepted only while the echo is disabled, and echo
       enables are 0 after reset. An echo is enabled through the stop sequence
       after its whole template is written.
     - ``test=templates``.
   * - S4
     - A template write right after a restart reaches a partition that is still
       in reset.
     - serious
     - Template writes need ``STOP`` = 0 and ``STOPPED`` = 0. ``STOPPED`` is 1
       after reset and clears only after the partition's reset is released.
     - ``test=templates`` and ``test=reset``: a template write in the first
       cycles after a restart and after a chip reset.
   * - S5
     - A placement written by core on the edge that sets the stop request can
       reach the channel after its gate closed and be applied after restart.
     - serious
     - The search is aborted by the stop write and armed again by the restart
       write. The ch half of the placement FIFO, on the ungated clock, discards
       every entry from the stop request until the restart is complete.
     - ``test=aborts``: stops swept over 32 consecutive cfg cycles around the
       end of a search, the placement write's own edge among them, then a
       restart compared with the model from its first full frame.

Review of the top's second floorplan
------------------------------------

The changed plan moves the partitions north onto a band of rows for the
front-end port buffers, blocks every row that the grid doesn't reach, puts the
scan ports beside their chains on the north edge, spaces the trunk repeaters
from the double-width wire's resistance and capacitance, and balances the
top's ``ch_clkN`` registers to the partition. The review worked the band's
rows and pins, the drop in the band, the trunk delay, hold and setup at the
moved scan ports and the ``ch_clk`` skew at both corners through it. The
rows and pins (the heights add up to the 2,180 um die, 45 buffers fit in one
row under each channel's 216 um of pins), the drop in the band (about 1.6 mV
at most), ``core_clk`` and ``cfg_clk`` insertion (about 2.0 ns), the scan
ports (shift setup 31 ns and hold 8 ns of margin, func 5 ns and 1.5 ns) and
the fast corner's tracking of buffer-only branches were found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The budget table planned 2.0 ns of top trunk and 2.2 ns of partition
       tree, and the text gave the partition's register latencies as 2.75 to
       3.33 ns. Read as the partition's own tree, channel 3 (about 1.5 ns of
       trunk to its pin) reaches 4.86 ns against 4.6.
     - serious
     - The 2.75 to 3.33 ns were measured from the top's ``ch_clk0`` port, not
       from the partition's pin. From its pin the partition's tree is 1.57 to
       2.15 ns, so channel 3 comes to about 3.65 ns. The table and text now
       give the partition's tree from its pin and the trunk per channel.
     - The own ``insertion_delay_skew`` script on the routed top, with the
       partition flat, at the slow corner.
   * - T2
     - The partition's registers spread 0.22 ns below their mean and 0.36 ns
       above. Top registers balanced to that mean within half a buffer's
       delay, with a 0.25 ns spread and a 0.20 ns early tail, start at
       2.72 ns against the partition's earliest 2.75 ns, so the domain's skew
       is 0.61 ns against 0.6.
     - serious
     - The partition's views now carry its earliest and latest register
       latency as well as the mean, and the top's registers are balanced to
       the middle of that range, which leaves 0.29 ns on either side.
     - The own ``insertion_delay_skew`` script on the routed top.
   * - T3
     - The trunk figures took 0.10 ns of intrinsic delay for
       ``sg13g2_buf_16`` where the library gives 0.13 ns, left out the clock
       gate, and the budget table (1.6 + 0.8 ns) disagreed with the text.
     - minor
     - Figures restated from the library: 0.26 ns per mm at 800 um, 1.4 ns of
       trunk, 0.3 ns of gate and 0.3 ns of leaf levels, about 2.0 ns in all.
     - The own ``insertion_delay_skew`` script on the routed top.

Findings after the third sign-off pass
--------------------------------------

These faults were found by the sign-off passes and the own checks rather
than by review. Each row names the run or test that now covers it. U4, U5
and U6 settle what rows R10, R9 and R4 left open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The front-end pins stood 10 um under the partitions with no row
       between, so their ports had nowhere to take a buffer (294 ports
       without one in ``signoff-top-2``).
     - serious
     - A south band of 12 rows under the partitions holds each channel's 45
       port buffers right above their pins, and the flow buffers every port
       before global placement.
     - ``top-r2``. Sign-off ``electrical`` port buffer items in
       ``signoff-top-3``: every port buffered.
   * - U2
     - In ``top-r1`` every scan port stood at mid-west, so the chains
       crossed the die. Hold missed by 0.051 ns at ``scan_in[32]``, and once
       the ports were buffered (``top-eco1``) setup missed by 1.03 ns at the
       scan inputs.
     - serious
     - The scan ports stand on the north edge beside their chains and clear
       of the search SRAMs, and the top's own chains are stitched in columns.
     - ``top-r2``. Own ``scan_shift`` (48 chains) and hold +0.017 ns in
       ``signoff-top-3``.
   * - U3
     - In ``top-r1`` the row above the partitions reached a VDD strap only
       in the channels, up to 554 um away, and the channel clock's delay
       buffers in it dropped VDD by 4.2%.
     - serious
     - Rows that no TopMetal1 strap of each supply feeds within one strap
       pitch (50.4 um) are blocked, and the floorplan check in CI fails any
       such row segment.
     - The floorplan check, which fails ``top-r1``'s floorplan. Static drop
       0.72% on both rails in ``signoff-top-3``.
   * - U4
     - With trunk repeaters every 100 um (``top-r1``) the farthest
       ``core_clk`` flop had 17 buffers in series and 2.94 ns of insertion
       against 2.7.
     - serious
     - Trunk repeaters every 800 um, spaced from the double-width wire's
       resistance and capacitance.
     - Own ``insertion_delay_skew`` on ``top-r2``: 2.385 ns.
   * - U5
     - In ``top-r1`` the top's ``ch_clkN`` registers landed 0.36 to
       0.68 ns after the partition's mean, so the skew through the partition
       was 0.78 to 0.90 ns.
     - serious
     - The top's registers are balanced to the middle of the partition's
       register latencies by taking buffers out of the tree builder's delay
       chain or adding clock buffers.
     - Own ``insertion_delay_skew`` on ``top-r2``: 0.589 ns in every channel.
   * - U6
     - Every gate simulation from all ones failed at 0 ns (``phase changed
       512 -> 511``). The channel clocks fell before the bench asserted
       ``rst_n``, and the phase check judged the ports in their start state.
     - serious
     - The bench judges the phase ports only once the power-on reset has
       been asserted. The design was not changed.
     - Sign-off ``gatesim``, 22 of 22 runs at both levels
       (``signoff-channel-4``, ``signoff-top-3``).
   * - U7
     - The SRAM outputs were not registered at the pin. The placer left 78
       of the 128 used ``A_DOUT`` capture registers more than 25 um away (up
       to 218 um), and one pin drove 68 fF against the macro's 64 fF.
     - serious
     - The ECO moves every capture register more than 25 um from its pin to
       the nearest free site beside it. Every ``A_DOUT`` pin now drives 3.4
       to 7.6 fF.
     - ``channel-eco7``. Sign-off ``electrical`` in ``signoff-channel-4``.
   * - U8
     - The partition's ``scan_in[4..6]`` had no port buffer.
     - minor
     - The ECO buffers the ports again after its hold repair.
     - ``channel-eco7``. Sign-off ``electrical`` in ``signoff-channel-4``.
   * - U9
     - ECO buffers were sized without parasitics, since the nets that a round
       creates have none in the previous SPEF. A ``buf_1`` on
       ``scan_out[1]`` came out driving 310.5 fF against 300.
     - minor
     - The ECO repairs slew and capacitance on a global route of the nets
       that it edits, and the next round repairs on the previous round's
       extraction.
     - ``channel-eco7``. Sign-off ``electrical`` in ``signoff-channel-4``.
   * - U10
     - With trunk repeaters every 800 um the tree builder ended its H-tree
       early, and ten upper nodes (each channel's register tree root, the
       four settings clocks and two ``core_clk`` nodes) drove 16 loads
       against the library's fanout limit of 8 (``signoff-top-3``).
     - serious
     - Right after the tree is built, each clock buffer over the limit is
       cloned beside its input and its loads are shared out by position, so
       every sink keeps the same number of stages.
     - ``top-t1`` and the rebuilt top: ten clones, no clock net over 8
       loads. Sign-off ``electrical`` on the rebuilt top.
   * - U11
     - The register file's long nets to the partitions reached 0.37 pF at
       sign-off against the library's 0.3 pF (``signoff-top-3``). The
       platform's wire estimate gives Metal5 0.086 fF/um, half of what
       extraction finds (0.171 fF/um, fitted over 1,200 routed nets of
       ``top-t1``), so repair at global route saw those nets under its
       target.
     - serious
     - The top's global route hook sets Metal5 to the fitted value, and the
       top repairs capacitance to 35% under the limit.
     - Sign-off ``electrical`` on the rebuilt top.
   * - U12
     - The partition rebuilt from the same scripts came out different, and
       its formatter missed setup by 0.86 ns at sign-off through size-1
       gates (``o21ai``, which the library has in no other size) driving
       wires of up to 190 um. The flow's extraction read the same path at
       -0.25 ns, so the ECO rounds, which repaired on it, did not see the
       miss, and timing repair can't buffer on extracted nets.
     - serious
     - ECO rounds eight and nine repair on sign-off's own extraction, and
       ``repair_design`` buffers such nets under a slew limit of 1.0 ns.
     - ``channel-eco9``. Sign-off ``slack`` and ``electrical`` in
       ``signoff-channel-5``.
   * - U13
     - Registers hung on upper tree nodes or moved by an ECO stood up to
       360 um from their clock driver, and one clock pin reached 229.66 ps
       of slew against 150 ps.
     - minor
     - The ECO moves a register clock pin more than 150 um from its driver
       to the nearest leaf of the same tree with room under the fanout
       limit, or gives it a clock buffer of its own.
     - ``channel-eco9``. Sign-off ``clocks`` in ``signoff-channel-5``.
   * - U14
     - Registers that the tree builder hung on branching nodes, nets that
       also drive the next level of buffers, were clocked one stage early:
       eight in the partition set ch_clk's skew at 0.609 ns against 0.6, and
       two stray ``u_search1`` registers at the top set core_clk's at
       0.533 ns against 0.5 (``top-b1``).
     - serious
     - The partition's tenth ECO round moves every register on such a net to
       the nearest leaf of its tree. The top's tree step moves only registers
       that stand alone on such a net (at most two), onto the tree builder's
       leaf buffers: moving all of them cost 0.11 ns of hold (``top-b2``),
       and a sink-only net of a short branch was no leaf (``top-b3``).
     - Own ``insertion_delay_skew`` on ``top-b4`` with ``channel-eco10``:
       core_clk 0.412 ns, ch_clk 0.490 to 0.541 ns. Sign-off ``clocks`` in
       ``signoff-top-4``.
   * - U15
     - The partition's timing views counted the constraints' ``sg13g2_buf_8``
       on ``ch_clk`` into every clock arc, since ``write_timing_model`` keeps
       an input's driving cell through ``set_input_transition``. Clock
       arcs came out 0.125 ns late at the slow corner and 0.040 ns at the
       fast one, and the top, which sign-off times with these views, was
       balanced to a partition latency 0.13 ns too late.
     - serious
     - The views are written with the constraints' driving cells left out.
       The released top was timed again on the corrected views and kept its
       margins (setup +0.453 ns, hold +0.0077 ns).
     - ``runs/pass5.rst``. Sign-off ``slack`` and ``clocks`` of the top in
       the fifth pass's ``make signoff``.
   * - U16
     - The top built on the corrected views missed hold by 0.5 ps at the
       fast corner, and one SRAM tie pin was left off its net by the
       extraction, whose wire branch began in the middle of a segment
       without a junction. An incremental ECO route at the top left 36 to
       41 clock trunk and port nets open.
     - serious
     - A top ECO round on sign-off's own extraction repairs hold to 0.05 ns,
       gives such a tie pin a tie cell of its own, and routes the whole top
       again.
     - ``top-v1-eco4`` in ``runs/pass5.rst``: routing, LVS, parasitics,
       slack and clocks pass. The fifth pass's ``make signoff``.
