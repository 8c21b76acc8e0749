Eighth pass: staggered bin records, reset-free tap registers, port budgets from the neighbours' clocks
======================================================================================================

Three faults needed a new layout of both levels. On a free stream, groups of
span bins skipped frames after every placement, because all 32 groups of an
echo completed in the same frame. A chip reset during a template tap write
could write a tap of the other echo, because the partition's tap registers
were reset asynchronously and cleared at different times. And the port
budgets of both levels counted from the block's own mean clock arrival,
while the neighbours are clocked at the insertion limits, 0.5 to 1.5 ns
later. This pass mends all three and rebuilds both levels in one ``make
signoff`` from an empty build folder.

Bin records on a free stream
----------------------------

Group ``g``'s first record after a placement now holds ``A - (g mod 4)``
frames, so a quarter of an echo's groups complete in each frame, and every
later record holds ``A`` (``rtl/dcr_span_accumulator.sv``). The first
version cleared the first-record flag at the group's first write, so groups
1 and 2 (mod 4) still ended their first record at ``P + A - 1``. The bench's
new checks caught it on the first run and the flag now clears when the
record is sent. Groups with ``g mod 4 = 0`` have no use for the flag: the
mutation run drew two mutants of it (group 28 held at 0, group 12 never
reset) that no output could show, and those eight flags are now a constant.

The bench holds every strict run to the rule: a group's first record ends
with frame ``P + A - 1 - (g mod 4)``, and every later one exactly ``A``
frames after the previous one. The new run ``readout`` has channel 3 alone,
as in the fault report (pulses placed at 616 and 792, ``DITHER`` 5,
``ERR_SHIFT`` 9, ``KP`` 16, ``KI`` 4, ``A`` = 4), then channel 1 restarted
while the other three run. Four channels restarted together are the
``workload`` run. The first ``readout`` took 69,072 core cycles against the
40,000 that sign-off's goal allows every run, and was cut to 37,208.

On the span accumulator of ``09cc4d3`` (``+error_limit=3000``):

.. list-table::
   :header-rows: 1

   * - Run
     - Skipped frames
     - First records at ``P + A - 1``
     - Overdue groups
   * - ``readout``
     - 158 (channel 3 alone: 50, among them echo 1 group 14)
     - 192
     - 112
   * - ``workload``
     - 73, all four channels
     - 192
     - 159

On the mended RTL every one of the twelve runs passes (``BENCH PASS``).

Template taps and the chip reset
--------------------------------

Only ``template_valid_q`` keeps its reset. The echo, index and data
registers in the partition, and the tap registers of the template handshake
on both sides, have none, so a reset can only withdraw a write. The new
``make template-reset`` (Icarus, partition level) holds the valid register
at 1 by force across the reset's edge while the others clear, in four
variants. On the RTL of ``09cc4d3``::

    ERROR echo register cleared first: echo 0 tap 0 holds 000, loaded 181
    ERROR index and data registers cleared first: echo 1 tap 0 holds 000, loaded 901
    ERROR index register cleared first: echo 1 tap 0 holds 5a3, loaded 901
    ERROR data register cleared first: echo 1 tap 37 holds 000, loaded e5a
    FATAL: tests/template_reset_tb.sv:177: TEMPLATE RESET FAIL (4 taps or steps)

On the mended RTL it prints ``TEMPLATE RESET PASS`` with no tap changed.

Port budgets from the neighbours' clocks
----------------------------------------

``constraints/neighbours.tcl`` computes, for each corner of a session, how
much later than our mean register arrival the neighbours' registers are
clocked: the insertion limit (2.7 ns for ``core_clk`` and ``cfg_clk``,
4.6 ns for ``ch_clkN``) at the slow corner, 0.5 and 0.7 of it at the fast
and typical corners, less our mean, and never below zero. Each input's
``-max`` grows by it and each output's ``-min`` falls by it. With both
corners loaded, as in the flow, inputs take the slow difference and outputs
the fast one. Sign-off loads one corner a session and gets that corner's
figure. The scan ports face the chip's test access and keep their
budgets. The partition applies it to its south ports, with the front-end
2.8 ns after its clock pin at the slow corner, because the top's clock step
now pads every channel's root with clock buffers until its partition pin
sees the clock as late as the farthest one and at least 1.8 ns after the
chip's pin. The hand-off
constraints carry each clock's measured mean per corner beside the
reference pins.

Mutation run
------------

The top's draw changed with the RTL. It now catches 25 of 30 mutants over
all modules, one short of the bar, and 16 of 20 in control. The new
survivor raises the stop acknowledge one channel cycle early, after the
root gate has closed. A scratch build of the bench that wrote settings 0 to
6 cfg cycles after a stop write, 64 stops at varied phases for each, got the
same answers with and without it. It stands in ``signoff/pending``, and
``doc/verification.rst`` gives every survivor. The partition catches 29 of
30 and 18 of 20.

The rebuild
-----------

The first tries of the new budgets stopped early and each mended something
in the flow, all before the run below (commits of the same name):

- The ECO rounds read the constraints before the parasitics, so the mean
  clock arrival came out 0.5 ns early and the partition's front-end inputs
  0.5 ns short. They now read the parasitics first.
- The scan ports took the neighbours' offset too. The hold delay that it
  asked for on ``scan_out`` left func-mode setup 0.13 ns short. The scan
  ports face the chip's test access and now keep their budgets.
- The partition, counting on 1.2 ns of top trunk, gave ``fe_frame`` 1.6 ns
  more budget, and the marker's path into the frame number missed by
  0.18 ns after the third ECO round. The top's clock step now pads each
  channel's root with ``sg13g2_buf_16`` buffers until its partition pin sees
  the clock as late as the farthest one and at least 1.8 ns after the chip's
  pin, and the partition counts on the front-end 2.8 ns after its pin.
- The shared offsets file looped at the top level of the SDC, which runs in
  the reader's scope, and renamed the view script's corner: the partition's
  views came out as ``dcr_channel_default.lib``. Its work now stands in procs.

``make signoff`` then ran from a clean checkout of ``45540ef`` with an empty
build folder, at eight threads. The partition's flow and its nine ECO rounds
gave ``channel-p8-eco10``. The top's clock step padded ``ch_clk0`` to
``ch_clk2`` with 9, 6 and 3 buffers (partition pins at 2.26, 2.19, 2.23 and
2.22 ns against 2.22 ns, flow estimate). The top's ECO round then stopped
with signal 11::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*) in /usr/local/bin/openroad.bin

on the first cell swap of its setup repair, which the skid buffer's
``tready`` path, +0.146 ns on sign-off's extraction, had entered through the
round's 0.15 ns setup margin. ``make signoff`` went on and signed off the
top without the round (``signoff-top-11``), which missed output hold on
``m_axis_tdata[10]`` by 0.055 ns at the fast corner and 0.005 ns at typical,
and was stopped. The round now repairs hold only (``f658bd7``), since the
top meets setup before it. It was run in the same build folder on the same
routed top (``top-v5``), with the top's sign-off, the hand-off views and the
own checks after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-channel-9 (``channel-p8-eco10``)
     - signoff-top-12 (``top-v5-eco1``)
   * - Verdict
     - FAIL: ``record`` alone (excepted endpoints 1,520, recorded 1,528)
     - FAIL: ``record`` (setup +0.126, recorded +0.586) and ``levels`` (the
       partition's report); ``mutants`` open
   * - Setup, slow, extracted (ns)
     - +0.339
     - +0.126
   * - Hold, worst corner (ns)
     - +0.091 (fast)
     - +0.007
   * - Power (mW), IR drop
     - 30.76, 0.09%
     - 175.66, 0.82%
   * - Mean register clock arrival, slow / fast (ns)
     - ``ch_clk`` 1.813 / 0.833
     - ``core_clk`` 2.168 / 1.024, ``cfg_clk`` 1.520 / 0.726,
       ``ch_clk0`` to ``ch_clk3`` 3.771 to 3.933 / 1.745 to 1.803
   * - Mutants, all / control
     - 29 of 30, 18 of 20
     - 25 of 30 (open), 16 of 20
   * - DRC, LVS, antenna
     - clean (862 rules), clean, clean
     - clean (590 main rules), clean, clean

Sign-off with ``--record`` wrote the new figures: ``signoff-channel-10``, a
whole run, gave SIGNOFF PASS, and ``signoff-top-13`` renewed the top's rows
from the checks that give them. At the top the neighbours are now clocked
0.53 ns (``core_clk``), 1.18 ns (``cfg_clk``) and 0.67 to 0.83 ns
(``ch_clkN``) after our mean at the slow corner, where the seventh pass left
0.53, 1.13 and 0.82 to 1.53 ns uncounted.

Hand-off and own checks
-----------------------

The hand-off views were written from the sign-off runs' SPEFs, the
partition's equal byte for byte to those the top was built on, and every
hand-off constraint check passes at both levels, both modes and both
corners. The own checks on ``top-v5-eco1`` with ``channel-p8-eco10``::

    RESULT utilization PASS 52.5%
    RESULT channel_width PASS 40.00 um
    RESULT insertion_delay_skew PASS 0.141
    RESULT scan_shift PASS 8 chains, lengths 496..497
    RESULT scan_shift PASS 48 chains, lengths 230..497
    RESULT flat_timing FAIL -0.227
    RESULT pulse_width PASS 3.220

Insertion is 2.456 ns on ``core_clk``, 1.688 ns on ``cfg_clk`` and 4.093 to
4.330 ns on the channel clocks, with skews of 0.359, 0.211 and 0.450 ns.

``flat_timing`` fails in func at the slow corner on 15 endpoints, all of
them the frame number behind ``feN_frame`` (-0.227 ns in channel 3, -0.19
in 1, -0.15 in 2, -0.04 in 0)::

    4.010    7.768 ^ input external delay
    0.537    8.313 ^ input4698/X (sg13g2_buf_1)
    0.370    8.684 ^ u_ch3/wire9569/X (sg13g2_buf_16)
    ...
             10.513 ^ u_ch3/u_frame_counter/frame_number[15]$_DFFE_PN0P_/D
            -0.227   slack (VIOLATED)

Sign-off on the partition's views passes the same path. Two things differ.
The top's port buffer is a ``buf_1`` that drives 0.10 pF, the top's wire
and the partition's input net, in 0.54 ns, where the partition's budget
allows 0.2 ns for both. And the flat session's mean arrival of ``ch_clk3``,
over the partition's registers too, is 0.18 ns earlier than sign-off's,
which sees only the top's registers (they stand 0.18 to 0.25 ns after the
partition's mean), so the flat input delay is 4.010 ns against sign-off's
3.83. The miss stands in ``signoff/pending``. A stronger port buffer on the
front-end inputs at the top would mend the first. Hold passes flat at both
corners (+0.007 ns fast, boundary +0.089 ns).

With the renewed record, sign-off of ``bbd388a`` on the same databases gave
SIGNOFF PASS at the partition (``signoff-channel-11``, 30 checks) and
SIGNOFF OPEN at the top (``signoff-top-14``: 30 checks pass, ``levels`` and
``record`` among them, ``mutants`` open). The commits after ``bbd388a``
change only documents and records.

Not run in this pass: the kit's antenna deck without diode credit, a ``make
signoff`` from a clean checkout of the final commit, and
``signoff run --release``, which cannot pass while ``signoff/pending`` holds
a row.
