Third whole sign-off of both levels
===================================

``signoff-channel-4`` ran whole on the partition ``channel-eco7`` and
``signoff-top-3`` whole on the top ``top-r2`` (second floorplan,
``top_floorplan2.rst``), its GDS merged with ``channel-eco7``, in ``func`` and
``shift``, both with ``--record``. The own checks ran on the same databases.
The supply feed points were written again by ``scripts/power_sources.py``,
since the partitions now stand at y = 58 um and the top's TopMetal2 straps
cross them elsewhere.

Gate simulation from all ones
-----------------------------

Every run from all ones had failed at both levels with eight errors, all at
0 ns::

    ERROR 0 ns: ch0 echo 0: phase changed 512 -> 511, expected no change

Sign-off fills the bench's variables with ones too, so the channel clocks
start high and fall at 0 ns, before the bench asserts ``rst_n`` at 0.5 ns,
and the phase monitor judged the ports while the registers still held the
start state. The failure was in the bench, not in the tracker or loop filter:
every control register on the way to the loop filter is reset, and no error
came after reset in any run. The bench now judges the phase ports only once
the power-on reset has been asserted (``reset_applied``). ``gatesim-top-fix``
and ``gatesim-ch-fix`` (gatesim alone) then passed 22 of 22 runs at each
level, and both whole runs pass it.

signoff-channel-4 (on channel-eco7): SIGNOFF PASS
-------------------------------------------------

29 checks passed; frozen, rebuilt, levels, faults and record had nothing to
judge::

    check        result
    slack        setup +0.237 ns (func slow), hold +0.068 ns (fast); was +0.015 / +0.018
    electrical   19 of 19; was 3 port items and 2 capacitance items open
    gatesim      22 of 22, from three random starts and from all ones
    drc          862 KLayout rules, no marker (5,477 s)
    lvs          clean
    ir           VDD 0.09%, VSS 0.11% with 1,435 feed points
    coverage     lines 98.7%, branches 97.1%
    mutants      29 of 30 (all), 18 of 20 (control)
    power        30.2 mW on test=workload, typical corner
    utilization  51.97%, 34,622 placed cells

signoff-top-3 (on top-r2): SIGNOFF FAIL
---------------------------------------

27 checks passed::

    check        result
    slack        setup +0.398 ns (m_axis_tready to u_skid), hold +0.017 ns;
                 was hold -0.051 ns at scan_in[32]
    electrical   open, 9 of 19: every port buffered (was 294 ports without a
                 buffer), slew met; 10 clock buffers at fanout 16 against 8;
                 8 pins over 300 fF, worst place14334/X 369 fF
    ir           VDD 0.72%, VSS 0.72% (was VDD 4.2%)
    clocks       40 of 40, port skew at most 0.23 ns
    drc          590 main KLayout rules, no marker (5,677 s)
    gatesim      22 of 22
    coverage     lines 97.9%, branches 96.4%
    mutants      26 of 30 (all), 16 of 20 (control)
    power        51.3 mW on test=workload, typical corner
    lvs          error: "nothing shows that this macro is clean"
    levels       fail: "no run of its own has judged this GDS"

The top started 100 minutes before the partition's run ended, so its LVS and
levels checks found no passing partition run. The same happened in the second
pass. Run again alone once the partition had passed (``signoff-top-lvs3``),
LVS passed all 11 items (1,248 s), with the partition taken as clean from its
passing run, and levels passed.

The ten clock buffers over the fanout limit are upper nodes of the tree
builder's trees (``clkbuf_0_ch_clk0_regs`` to ``ch_clk3``, the four register
file settings clocks, two ``core_clk`` nodes), each with 16 loads. In
``top-r1``, with repeaters every 100 um, the same nodes had 2 or 3. The
capacitance misses are repair buffers on the register file's long nets to
the partitions. The flow's own report after routing showed both already:
the same ten fanout pins and four of the capacitance pins at 0.30 to
0.33 pF, so they were seen before sign-off and left for lack of time in this
pass.

top-eco2: the ECO on top-r2, not taken
--------------------------------------

``make -f flow/flow.mk top-eco`` now splits every clock buffer over 8 loads
into groups of at most 8 by position, each behind a ``sg13g2_buf_16``
(``ECO_CLOCK_FANOUT``; 20 buffers added), repairs slew and capacitance with
20% margin and hold, and routes the whole top again; its port step is off,
since the flow buffers every port now. The router ended with no violation
and no antenna net, but the flow's report on the result shows ten pins over
the fanout limit again, ``repair_design``'s long-wire buffers with up to 34
loads (``wire16804``), and the clock root of ``cfg_clk`` at 0.39 pF. The
same kind of buffer broke the limit in ``top-eco1``. The ECO is therefore
not taken, and no sign-off ran on it. The fix belongs in the tree: the
fanout limit at the upper levels has to hold when the tree is built, with the
long trunk spacing.

Own checks (top-r2 with channel-eco7)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - top-r1 with channel-eco4
     - top-r2 with channel-eco7
   * - ``insertion_delay_skew``
     - FAIL: core_clk 2.94 ns, ch_clk skew 0.78 to 0.90 ns
     - PASS: core_clk 2.385 ns (skew 0.457), cfg_clk 1.607 ns (0.140),
       ch_clk 3.419 to 4.089 ns, skew 0.589 ns in every channel
   * - ``flat_timing``
     - FAIL: hold -0.046 ns fast at a scan input
     - PASS: setup +0.285 ns (func slow), hold +0.025 ns (fast), boundary
       hold +0.186 ns
   * - ``scan_shift``
     - PASS, 8 and 48 chains
     - PASS, 8 chains of 489 to 490 flops and 48 of 230 to 490
   * - ``utilization``, ``channel_width``
     - 51.9%, 40 um
     - 52.0%, 40 um
   * - ``pulse_width``
     - PASS, +3.19 ns
     - PASS, +3.19 ns

The top's ``ch_clkN`` registers now stand -0.04 to +0.23 ns from the
partition's mean register latency (``top-r1``: +0.36 to +0.68), inside the
partition's own spread of 0.58 ns, so each channel's skew is that spread,
0.589 ns against 0.6. That margin is thin: it is the partition's tree, which
this pass did not rebuild.

A second try at the clock fanout (top-r3), not taken
----------------------------------------------------

The same split, done in the flow right after the tree is built (before the
channel balance and timing repair), added 20 buffers there
(``[INFO FLW-0012] 20 clock buffers added under nodes over the fanout
limit.``), and the top was routed again from the tree (``top-r3``, no
overflow, no router violation). The routed netlist holds none of those
buffers, and the flow's report shows the same ten nodes at fanout 16, so a
later step of the flow took them out again; which one was not found. The
change to the script was not kept, and no sign-off ran on ``top-r3``.
