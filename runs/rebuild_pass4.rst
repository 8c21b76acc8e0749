Fourth pass: both levels rebuilt from an empty build folder
===========================================================

Every database of the earlier passes was gone, so both levels were built
again from the committed scripts into an empty ``build/``: the partition
with ``make -f flow/flow.mk channel-abstract`` (commit ``651bc93``, whose
partition scripts are those of ``e183b4f``), then two more ECO rounds, and
the top with ``make -f flow/flow.mk top-final`` on the new partition views.
Every stage ran at 8 threads.

The rebuilt partition is not the one of the third pass
------------------------------------------------------

The same scripts at the same thread count did not give the same partition.
The flow's final report of the route before any ECO round read setup at
-2.01 ns, and after the six rounds (``channel-eco7``) at -0.25 ns with 12
capacitance pins over the ECO's 0.25 pF, where the third pass's
``channel-eco7`` had passed sign-off with +0.237 ns. The register latency
that the views give changed too (slow corner, mean 1.879 ns from 1.925,
spread 0.40 ns from 0.54). The cause of the difference was not found.

Sign-off on the rebuilt ``channel-eco7`` (whole run, stopped once the
timing checks had failed) gave::

    FAIL  electrical   15 of 19 items passed
            slew/func/slow: 4 pins over; worst u_formatter/reads_issued[1]/D 2.765 ns (at most 2.507)
            capacitance/func/slow: 1 pins over; worst u_formatter/reads_issued[2]/Q 319.5 fF (at most 300)
    FAIL  slack        35 of 36 items passed
            setup/func/slow: -0.85766 ns, u_span1/complete[27] to u_formatter/reads_issued[1]/D
    FAIL  clocks       8 of 10 items passed
            slew/func/typ: 229.66 ps (at most 150), u_span1/readout_odd[16]/CLK

The worst path runs through ``sg13g2_o21ai_1`` and ``sg13g2_nor2b_2`` gates
that drive wires of 130 to 190 um (0.13 to 0.19 pF) between two parts of the
formatter 200 um apart, with 2.0 to 2.8 ns of slew. The library has the
``o21ai`` in size 1 only, so the rounds' sizing could not mend it, and
buffering in ``repair_timing`` on extracted nets still crashes the resizer
(a segmentation fault in a trial). The flow's report had read the same path
at -0.25 ns: its extraction uses the platform's rules, while sign-off uses
the kit's OpenRCX rules with 12% more capacitance at the slow corner.
``readout_odd[16]`` hung on an upper node of the tree, 360 um from its
driver.

Rounds eight to ten (channel-eco8 to channel-eco10)
---------------------------------------------------

Both rounds repair on sign-off's own extraction of the previous round
(``signoff run --only parasitics``, about 90 s), read for each corner
(``ECO_SLOW_SPEF``, ``ECO_FAST_SPEF``). With it, the ECO's own timing read
the worst path at -0.858 ns, the figure that sign-off gave. Round eight sets
a slew limit of 1.0 ns for ``repair_design`` (``ECO_MAX_SLEW``), under which
it buffers the size-1 gates' long nets, and moves register clock pins that
stand more than 300 um from their driver to the nearest leaf buffer of the
same tree with room under the fanout limit (``ECO_CLOCK_REACH``). A first
try of that move took no account of the tree, and put two template clock
gates and three delay-line registers on other clocks' leaves; it was stopped
before routing and the move was limited to flip-flops on leaves below the
same root.

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Sign-off setup / hold (ns)
     - Electrical, clocks
   * - channel-eco7 (rebuilt)
     -
     - -0.858 / +0.09
     - 4 slew and 1 capacitance pins over; one clock pin at 229.66 ps
   * - channel-eco8
     - 211 cells resized and 133 buffers under the slew limit, 39 hold
       buffers, 2 clock pins moved, 2,271 nets routed again
     - +0.098 / -0.008 (one scan path at the fast corner)
     - met; one clock pin at 151.33 ps against 150 (``u_delay/line[0][88]``,
       174 um from a level-six node of the tree)
   * - channel-eco9
     - 9 clock pins moved to a leaf, 2 registers given a clock buffer of
       their own, 8 hold buffers, 572 nets routed again
     - +0.410 / +0.076
     - met

   * - channel-eco10
     - 16 registers on upper nodes of the tree moved to a leaf, 137 nets
       routed again
     - +0.464 / +0.076
     - met

The figures of rounds eight to ten come from partial sign-off runs
(``signoff-ch-eco8`` to ``signoff-ch-eco10``: slack, electrical, clocks and,
from round nine, antenna). The utilization rose from 52.1% to 52.5%.

``channel-eco9`` passed sign-off whole (``signoff-channel-5``, DRC on all
rules in 2,314 s), but the own ``insertion_delay_skew`` on the top built
from it failed: ch_clk skew 0.609 ns in every channel against 0.6. The
latest sink was a span SRAM's clock pin and the earliest eight were
registers that the tree builder had hung on level-six nodes of the
partition's tree, nets that also drive the leaf buffers, so those registers
were clocked one stage early. The same held at the top, where two
``u_search1`` registers on a level-three node of a gated tree set
``core_clk``'s skew at 0.533 ns against 0.5. Round ten moves every register
on such a net to the nearest leaf of the same tree with room under the
fanout limit (``ECO_CLOCK_EARLY``; 16 moved, none needed a buffer), and the
top's clock hook does the same right after the tree is built. The
partition's register latency at the slow corner went from 1.663 to
2.166 ns to 1.786 to 2.275 ns, the latest now a register that went to the
SRAMs' delayed branch, which is no later than the SRAM pins themselves.

The top
-------

``top-t1`` was a trial on the partition's clock-tree views, run to the
flow's final report while the partition's ECO rounds went on. It showed that
cloning the ten clock buffers over the fanout limit right after the tree is
built holds (ten clones in the tree step, still there after global and
detailed routing, no clock net over eight loads), where the split of
``top-r3`` had been lost. It also showed the register file's nets to the
partitions still at up to 0.28 pF after routing (``place14382``, a
``sg13g2_buf_1`` on ``setting_accum[1]`` to ``u_ch3``, 1 mm along the
strip). A least-squares fit of the flow's extraction against each routed
net's length by layer, over 1,200 nets, gave::

    Metal2 0.178  Metal3 0.147  Metal4 0.122  Metal5 0.171 fF/um

against the platform's 0.169, 0.183, 0.166 and 0.086, so the repair at
global route read long Metal5 nets at half their load. The top's global
route hook now sets Metal5 to 0.171 fF/um. A first top on the rebuilt
``channel-eco7`` views was stopped in global routing when the partition was
found to fail.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sign-off (partial: slack, electrical, clocks)
     - Own ``insertion_delay_skew``
   * - top-b1 (channel-eco9 views)
     - clones, Metal5 estimate, capacitance repaired to 35% under the limit
     - setup +0.502, hold +0.027 ns; electrical and clocks met
     - core_clk skew 0.533 ns (two ``u_search1`` registers on a level-three
       node of a gated tree), ch_clk 0.609 ns (the partition's)
   * - top-b2 (channel-eco10 views)
     - every register on a net that also drives buffers moved to a leaf
       (137 moved, 86 of them given a clock buffer)
     - hold -0.108 ns at a search SRAM's ``B_DIN`` (slow) and -0.058 ns
       (fast, 14 endpoints); ``wire16641`` at fanout 16
     - not run; whole run stopped
   * - top-b3
     - only nets with at most two registers, reach 400 um (8 moved)
     - setup +0.385, hold +0.002 ns; ``wire16525`` at fanout 16;
       ``cfg_clk`` port skew 0.638 ns, a register moved onto a sink-only
       net of a short branch
     - not finished
   * - top-b4
     - moves only onto the tree builder's leaf buffers (7 moved, one register
       given a clock buffer); partition outputs with more than eight gates
       split under buffers before global routing (183 buffers)
     - setup +0.381, hold +0.008 ns; electrical and clocks met
     - passed: core_clk 0.412 ns, ch_clk 0.490 to 0.541 ns

In ``top-b3`` the fanout miss was ``res_data[45]`` of ``u_ch2`` into the 16
gates of the result FIFO, each with its antenna diode: the repair at global
route buffered the long wire with all 32 loads behind one ``sg13g2_buf_8``.
Sign-off counts the diodes as capacitance only, so it saw 16. In ``top-b4``
the global route hook splits every partition output with more than eight
gates by position into groups of at most eight, each with the diodes beside
it, behind a ``sg13g2_buf_4`` (183 buffers on the clock-tree database of
``top-b3``).

Sign-off and own checks of the fourth pass
------------------------------------------

``signoff-channel-6`` ran whole on ``channel-eco10`` and ``signoff-top-4``
whole on ``top-b4`` after it, both with ``--record``; ``scripts/power_sources.py``
gave the same feed points as before (700 and 735 in the partition, 86 a rail
at the top). Both ended SIGNOFF PASS::

    SIGNOFF PASS dcr_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pitcairn_dcr: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (signoff-channel-6)
     - Top (signoff-top-4)
   * - Setup / hold (ns)
     - +0.464 / +0.076
     - +0.381 / +0.008
   * - Static drop VDD / VSS
     - 0.109% / 0.11%
     - 0.810% / 0.820%
   * - DRC
     - none, 862 rules (2,264 s)
     - none, 590 main rules (910 s)
   * - Coverage, lines / branches
     - 98.7% / 97.1%
     - 97.9% / 96.5%
   * - Mutants, all / control
     - 29 of 30 / 18 of 20
     - 26 of 30 / 16 of 20
   * - Power, test=workload, typical
     - 30.31 mW
     - 173.5 mW, each partition at its own 30.31 mW
   * - Worst capacitance, fanout
     - 9.2 fF at an SRAM output (64), fanout 8 (8)
     - 276.8 fF (300), fanout 8 (8)

The own checks on the same databases (``make own-checks``) all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``insertion_delay_skew``
     - core_clk 2.403 ns, skew 0.412; cfg_clk 1.629, 0.204; ch_clk 3.443 to
       4.110 ns, skew 0.490 (channels 0 to 2) and 0.541 (channel 3)
   * - ``flat_timing``
     - setup +0.429 ns (func slow), hold +0.015 ns (fast), boundary hold
       +0.082 ns
   * - ``scan_shift``
     - 8 chains of 489 to 490 flops, 48 of 230 to 490
   * - ``utilization``, ``channel_width``
     - 52.5%, 40 um
   * - ``pulse_width``
     - +3.29 ns

The top's hold margin is thin (+0.008 ns at sign-off, +0.015 ns flat), and
the channel-3 top registers stand up to 0.44 ns after the partition's mean,
the most of the four. ``make test`` passed from a clean clone of
``1d52453`` with an empty home folder (``.ci/run``, 15 minutes on six
cores). The whole pass ran stage by stage with the ``make`` targets rather
than as one ``make signoff`` invocation.

Hand-off views
--------------

``make -f flow/flow.mk handoff-views`` wrote both levels' views into
``build/handoff/`` after the two sign-off runs, with sign-off's final
netlists and its SPEF at each corner. The stand-alone constraints name the
reference register of each clock and carry no ``source`` line and no
environment read. Read back in OpenSTA on the hand-off netlist and SPEF, the
partition's passed at once, but the top's failed on 82 lines::

    Warning 349: pitcairn_dcr_func.sdc line 168, instance '*u_core_reset?stage*' not found.

The flat netlist keeps the ``/`` inside each instance name escaped, and
OpenSTA's ``?`` matches only the escape, where OpenROAD's database, which
the flow and sign-off read, matches the ``/``. A first fix that wrote ``*``
for ``?`` read clean but widened the crossing exceptions to the Gray
synchronizer stages (``*u_place_fifo*read_gray**`` took
``g_gray_sync[0].u_read_gray_sync/stage[0]``), seen by writing both
constraint sets back with ``write_sdc``. The generator now writes a ``?``
that stands between two name characters as ``/``. Every check then passes,
both levels, both modes, at the slow and fast corners::

    RESULT handoff_sdc PASS pitcairn_dcr func
    RESULT handoff_sdc PASS pitcairn_dcr shift

Written back with ``write_sdc``, the top's func hand-off constraints in OpenSTA on
the hand-off netlist and the committed constraints in OpenROAD on the routed
database give the same 7,879 lines, once the port delays (whose reference
registers depend on the parasitics read) and the escapes are set aside.
