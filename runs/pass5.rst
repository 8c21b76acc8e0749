Fifth pass: partition views without driving cells, top ECO on sign-off's extraction
====================================================================================

The partition's views counted the constraints' driving cells
------------------------------------------------------------

``write_timing_model`` counts an input's driving cell into every arc from
that input, and the ``set_input_transition 0`` that the view script gave
every input does not clear it. The partition's constraints put a
``sg13g2_buf_8`` on ``ch_clk``, so every clock arc of the views carried
that buffer's delay as well. A probe on ``channel-eco10`` at the slow
corner, one report with the constraints as read and one with their driving
cells left out, gave::

    with driving cells      0.172  ^ ch_clk (in)
                            0.371  ^ clkbuf_regs_0_ch_clk/X
    without                 0.000  ^ ch_clk (in)
                            0.243  ^ clkbuf_regs_0_ch_clk/X

The view script now reads the constraints with ``set_driving_cell`` turned
into a no-op, since the level above drives the pins with its own cells.
On ``channel-eco10`` the views changed as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old views
     - New views
   * - Register latency, slow, mean (earliest to latest), ns
     - 1.883 (1.786 to 2.275)
     - 1.751 (1.655 to 2.142)
   * - Register latency, fast, mean, ns
     - 0.928
     - 0.886
   * - ``fe_phase`` clock-to-output, first table entry, slow / fast, ns
     - 2.931 / 1.349
     - 2.806 / 1.309

Sign-off times the top with the partition's views as given, not flat
(its note: "timed by the project's Liberty views as given, not flat:
dcr_channel"), so the fourth pass's top figures rest on the old views. The
released top (``top-b4``) was timed again with the new views (slack,
electrical, clocks, parasitics and corners alone): setup +0.453 ns, hold
+0.0077 ns, every item passed. Its figures in the README stand.

The top on the new views (top-v1) and its ECO
---------------------------------------------

``top-v1`` is the top built by ``make -f flow/flow.mk top-final`` on
``channel-eco10`` with the new views. The tree builder's channel-clock
target moved 0.09 to 0.18 ns earlier and the flow read setup at +0.63 ns,
with 418 hold buffers (382 in ``top-b4``). Sign-off's timing checks then
failed on two things::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 1 of 35170 loaded nets have no or partial parasitics (unrouted or open?): tie_sg13g2_tielo_31
    FAIL  slack        34 of 36 items passed
            fail hold/func/fast_1p32V_m40C: -0.00055 ns (at least 0), u_search3/scan_bin2[6]$_DFF_P_/Q to u_search3/bin_count[7]$_DFFE_PN1P_/SCD

The tie net joins eight BIST and data pins of one search SRAM. Its wire,
decoded from the database, reaches ``B_BIST_DIN[12]`` by a Metal2 branch
that begins in the middle of another segment of the same net, with no
junction there, and the extraction leaves that branch and its pin out
(OpenSTA's ``report_parasitic_annotation`` names the pin). The hold miss
is a scan-input path from the gated pipeline clock of ``u_search3`` to a
register on the core tree 0.23 ns later, which the flow's repair at global
route had read above its 0.1 ns margin.

A top ECO round (``make -f flow/flow.mk top-eco``) now runs on sign-off's
own extraction of the routed top: hold repair to 0.05 ns, and a tie pin
that the extraction leaves off its net gets a tie cell of its own beside it.
Four tries on ``top-v1``:

.. list-table::
   :header-rows: 1

   * - Try
     - Round
     - Result (sign-off, partial)
   * - top-v1-eco1
     - hold, tie pin, slew and capacitance repaired to 35% under the
       limit on the extraction; incremental route
     - 318 buffers on 413 nets, 1,275 nets routed again; 37 nets open
       (``cfg_clk`` and ``ch_clk3`` ports to their diodes, clock trunks
       and clones), Metal4 and Metal5 minimum-area errors, and the new tie
       net had no route, since it was made before the incremental route
       started
   * - top-v1-eco2
     - no slew or capacitance repair, nets made after the incremental
       route starts
     - 5 hold buffers, 18 nets routed again; 36 clock nets that the round
       had not touched open, hold -0.067 ns
   * - top-v1-eco3
     - as eco2, no antenna repair after the route
     - 41 clock nets open, LVS fails on them
   * - top-v1-eco4
     - as eco2, the whole top routed again with the flow's clock layers
       (``ECO_FULL_REROUTE``)
     - routing, LVS, levels, parasitics, antenna, slack, electrical, clocks
       and corners pass: setup +0.586 ns, hold +0.034 ns

The incremental detailed route at the top breaks clock trunks with their
wide rule and their neighbours whether or not antenna repair runs, which
the partition's rounds (no wide rule) never showed. The cause inside the
router was not found, and the top's round routes the whole top again, as
the flow's route step does (15 minutes on five cores).

One make signoff
----------------

``make signoff`` was started on a clean clone of ``f76312f`` with an empty
build folder. While the partition was being built, the clone was moved to
``cf679ad``, whose only change is the top ECO's routing setting above;
the run read that file after the move, when it started the top. The
partition of this run equals the fourth pass's: the DEFs of ``channel-eco7``
to ``channel-eco9`` have the same checksums in both.

Its result:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Partition, ``channel-eco10`` (DEF equal to the fourth pass's)
     - ``signoff-channel-7``: SIGNOFF PASS, 30 passed; setup +0.464 ns,
       hold +0.076 ns, DRC on all 862 rules in 2,007 s
   * - Top, ``top-v1`` then its ECO round (DEFs equal to the trials')
     - ``signoff-top-5``: SIGNOFF FAIL, 30 passed, ``record`` failed:
       ``setup_slack_ns: 0.58578, recorded as 0.38096 (within 0.15)``
   * - Hand-off views
     - written, every constraint check passing, but the top's GDS, Liberty
       and constraints came from the database before the ECO round
   * - Own checks
     - all pass: insertion core 2.361 ns (skew 0.444), cfg 1.660 (0.219),
       ch_clk 3.438 to 4.129 ns (skew 0.490 in every channel); flat timing
       setup +0.438, hold +0.045, boundary hold +0.162 ns; scan shift 8
       and 48 chains; utilization 52.5%; channel 40 um; pulse width +3.28 ns

The record still held the fourth pass's top. Sign-off was run again on the
same top database with ``--record`` (``signoff-top-6``): SIGNOFF PASS, 30
passed, and ``runs/signoff.csv`` now holds its figures. The hand-off target
now takes the top from its ECO round and was run again on the same
databases: every hand-off constraint check passes at both levels, both
modes and both corners. One ``make signoff`` of the current commit from a
clean checkout has not been run; it is the next step.

Not checked here: the release bars (``signoff run --release``) on the fifth
pass's databases, which stay unreleased.
