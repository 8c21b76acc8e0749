Runs
====

Each run is named by level and stage: ``channel-p3`` is the third placement
of the partition, ``channel-r1`` its first clock tree and route, ``channel-s1``
and ``channel-s2`` the two outline runs, ``channel-eco1`` to ``channel-eco7``
the ECOs on the routed partition, ``top-r1`` and ``top-r2`` the routed tops
on the first and second top floorplans, and ``top-eco1`` and ``top-eco2`` the
ECOs on them. The fourth pass rebuilt both levels in an empty build folder:
its partition runs keep the ECO names (``channel-eco7`` rebuilt, then
``channel-eco8`` to ``channel-eco10``), ``top-t1`` is a trial top on the
partition's clock-tree views, ``top-b1`` the top built on ``channel-eco9`` and
``top-b2`` to ``top-b4`` those built on ``channel-eco10``. In the fifth
pass, ``top-v1`` is the top built on ``channel-eco10``'s views written
without driving cells, and ``top-v1-eco1`` to ``top-v1-eco4`` the tries of
the top's ECO round on it. The sixth pass's ``make signoff`` rebuilt ``channel-eco10``
and ``top-v1-eco4`` with the same DEFs. In the seventh pass, ``top-v2`` and
``top-v3`` and ``top-v4`` are tops built on views of ``channel-eco10`` written from
sign-off's extraction, with their ECO rounds ``top-v2-eco1`` and
``top-v3-eco1`` and ``top-v4-eco1``. The eighth pass rebuilt both levels with
the staggered span bins, reset-free tap registers and port budgets from the
neighbours' clocks: ``channel-p8-eco10`` is its partition after the nine ECO
rounds, ``top-v5`` its top and ``top-v5-eco1`` the top after its ECO round.
The ninth pass rebuilt only the top, on ``channel-p8-eco10``: ``top-v6`` with
port buffers of the partition's assumed drive, ``top-v6-eco1`` and
``top-v6-eco2`` its ECO rounds without and with the sizing of size-1 drivers
near their limits, and ``top-v7`` with every driver of a partition pin at that
drive, ``top-v7-eco1`` after its ECO round. The tenth pass changed only the
bench, and its clean ``make signoff`` rebuilt ``channel-p8-eco10`` and
``top-v7-eco1`` byte for byte. The eleventh pass also changed only the bench,
and its ``make signoff`` built them again with every sign-off figure equal.
A sign-off row whose stage names checks ran only those.
Up to placement, timing is the flow's, with ``scan_en`` and ``test_mode``
free, 5% derates and the plan's uncertainties, and hold is before repair.
After routing it is read on the flow's own extraction in func mode, and the
``signoff-*`` rows are sign-off's runs, which extract afresh with 12% more
and less capacitance at the slow and fast corners. DRC is the router's count
unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS slow (ns)
     - Setup TNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Global-route overflow
     - DRC
     - Area
     - Record
   * - channel-p1
     - scan stitching (stopped)
     - not timed
     -
     -
     -
     - not run
     - 60.8%
     - ``channel_flops.rst``
   * - channel-p3
     - detailed placement
     - -3.954
     - -5,187
     - -0.284 / -0.118
     - 1,287
     - not run
     - 51.2%
     - ``channel_placement.rst``
   * - channel-p6
     - detailed placement
     - -1.494
     - -89.5
     - -0.380 / -0.152
     - 0
     - not run
     - 53.0%
     - ``channel_placement.rst``
   * - channel-p7
     - detailed placement
     - -0.063
     - -0.115
     - -0.317 / -0.127
     - 0
     - not run
     - 52.7%
     - ``channel_placement.rst``
   * - channel-r1
     - global route after the clock tree (stopped)
     - -0.000 against a 0.05 margin
     -
     - repaired (224 buffers)
     - 95
     - not run
     - 55%
     - ``channel_route1.rst``
   * - channel-s1
     - clock tree, stopped in global routing
     - -0.890 (placed)
     - -33.3 (placed)
     - -0.277 / -0.113 (placed)
     - 2,162 (report route)
     - not run
     - 51% after the tree
     - ``channel_outline.rst``
   * - channel-s2
     - GDS
     - -0.66
     - -9.2
     - -0.15 (worse corner)
     - 0
     - 0
     - 52% (930,110 um2)
     - ``channel_outline.rst``
   * - channel-eco1
     - GDS after the ECO
     - +0.34
     - 0
     - -0.082 / -0.017
     - 0
     - 0
     - 52%
     - ``channel_outline.rst``
   * - channel-eco2
     - GDS after ECO round one
     - -0.27
     - -0.27
     - +0.108 / +0.052
     - 0
     - 0
     - 52%
     - ``channel_outline.rst``
   * - channel-eco3
     - GDS after ECO round two
     - +0.08
     - 0
     - +0.111 / +0.065
     - 0
     - 0
     - 51.8%
     - ``channel_outline.rst``
   * - channel-eco4
     - GDS after ECO round three
     - +0.32 (scan controls held; -0.71 with them free, see ``signoff_pass2.rst``)
     - 0 (held)
     - +0.03 (worse corner)
     - 0
     - 0
     - 51.9%
     - ``signoff_pass2.rst``
   * - signoff-channel-2 (on channel-eco3)
     - whole sign-off, func and shift
     - -0.188
     - -0.37 (4 endpoints)
     - met / met
     -
     - 0 (sign-off, 862 rules)
     - 51.8%
     - ``signoff_pass1.rst``
   * - signoff-channel-3 (on channel-eco4)
     - whole sign-off, func and shift: SIGNOFF OPEN
     - +0.015
     - 0
     - met / +0.018 (fast)
     -
     - 0 (sign-off, 862 rules)
     - 51.9%
     - ``signoff_pass2.rst``
   * - top-p6
     - detailed placement
     - -1.483
     - -14.7
     - not recorded
     - 685
     - not run
     -
     - ``top_placement.rst``
   * - top-p8
     - detailed placement
     - -0.961
     - -7.49
     - -0.454 / -0.201
     - 0
     - not run
     - 35.6% of the strip
     - ``top_placement.rst``
   * - top-p9
     - detailed placement
     - +0.229
     - 0
     - -0.459 / -0.198
     - 0
     - not run
     - 32,330 cells
     - ``top_placement.rst``
   * - top-r1
     - GDS
     - met (+0.55 flow report)
     - 0
     - repaired (377 buffers)
     - 0
     - 0
     - 1,939 edge diodes
     - ``signoff_pass1.rst``
   * - signoff-top-1 (on top-r1)
     - whole sign-off, func and shift
     - met
     - 0
     - -0.051 fast (1 scan endpoint)
     -
     - decks not finished
     -
     - ``signoff_pass1.rst``
   * - signoff-top-2 (on top-r1, GDS merged with channel-eco4)
     - whole sign-off, func and shift, the kit's main DRC rules: SIGNOFF FAIL (LVS ran before the partition's run ended)
     - +0.381
     - 0
     - -0.051 fast (1 scan endpoint)
     -
     - 0 (sign-off, 590 main rules)
     -
     - ``signoff_pass2.rst``
   * - signoff-top-lvs2 (on the same GDS)
     - LVS and levels alone, after signoff-channel-3
     -
     -
     -
     -
     - LVS clean
     -
     - ``signoff_pass2.rst``
   * - top-eco1 (on top-r1)
     - GDS after the ECO (fifth try); checked by five sign-off checks alone
     - -1.032 (sign-off, scan inputs)
     - -4.44 (19 endpoints)
     - +0.023 (sign-off)
     - 0
     - 0
     - IR 0.82% (VDD)
     - ``signoff_pass2.rst``
   * - channel-eco5 (on channel-eco4)
     - GDS after the fourth ECO round
     - -0.044 (sign-off)
     -
     - +0.166 / +0.038 (sign-off)
     - 0
     - 0
     - 70 capture registers moved
     - ``channel_eco5.rst``
   * - channel-eco6 (on channel-eco5)
     - GDS after the fifth ECO round
     - -0.043 (sign-off)
     -
     - +0.067 (sign-off, fast)
     - 0
     - 0
     -
     - ``channel_eco5.rst``
   * - channel-eco7 (on channel-eco6)
     - GDS after the sixth ECO round
     - +0.237 (sign-off)
     - 0
     - +0.165 / +0.068 (sign-off)
     - 0
     - 0
     - 51.97%
     - ``channel_eco5.rst``
   * - signoff-channel-4 (on channel-eco7)
     - whole sign-off, func and shift: SIGNOFF PASS
     - +0.237
     - 0
     - +0.165 / +0.068
     -
     - 0 (sign-off, 862 rules)
     - 51.97%
     - ``signoff_pass3.rst``
   * - top-r2, first trial
     - global route (stopped), scan groups over the SRAMs
     -
     -
     -
     - 217
     - not run
     -
     - ``top_floorplan2.rst``
   * - top-r2
     - GDS, second floorplan
     - +0.43 (flow report)
     - 0
     - +0.079 at global route (flow)
     - 0
     - 0
     - 30.8% of the free core placed
     - ``top_floorplan2.rst``
   * - signoff-top-r2 (on top-r2)
     - slack, electrical, ir, clocks, antenna, grid, macros alone
     - +0.398
     - 0
     - +0.017 (worst)
     -
     -
     - IR 0.72%
     - ``signoff_pass3.rst``
   * - signoff-top-3 (on top-r2, GDS merged with channel-eco7)
     - whole sign-off, func and shift, the kit's main DRC rules: SIGNOFF FAIL (electrical open; LVS and levels ran before the partition's run ended)
     - +0.398
     - 0
     - +0.017
     -
     - 0 (sign-off, 590 main rules)
     -
     - ``signoff_pass3.rst``
   * - signoff-top-lvs3 (on the same GDS)
     - LVS and levels alone, after signoff-channel-4
     -
     -
     -
     -
     - LVS clean, levels pass
     -
     - ``signoff_pass3.rst``
   * - top-eco2 (on top-r2)
     - GDS after the ECO, flow report only
     - +0.48 (flow)
     - 0
     -
     - 0
     - 0 (router)
     - 10 fanout pins up to 34 loads
     - ``signoff_pass3.rst``
   * - top-r3 (top-r2 from the tree on)
     - GDS; clock split after the tree, undone later in the flow
     -
     -
     -
     - 0
     - 0
     - same 10 fanout pins
     - ``signoff_pass3.rst``
   * - channel-eco7, rebuilt (fourth pass)
     - GDS after the sixth ECO round, from an empty build folder
     - -0.858 (sign-off)
     - -1.48
     - +0.09 fast (sign-off)
     - 0
     - 0
     - 52.1%
     - ``rebuild_pass4.rst``
   * - top-t1 (on the partition's clock-tree views)
     - GDS less the partition's layout; flow report
     - +0.369 (flow)
     - 0
     - +0.027 (flow)
     - 0
     - 0
     - 10 clock buffers cloned; worst pin 0.28 pF
     - ``rebuild_pass4.rst``
   * - channel-eco8 (on channel-eco7)
     - GDS after the seventh ECO round
     - +0.098 (sign-off)
     - 0
     - -0.008 fast (sign-off)
     - 0
     - 0
     - 52.4%
     - ``rebuild_pass4.rst``
   * - channel-eco9 (on channel-eco8)
     - GDS after the eighth ECO round
     - +0.410 (sign-off)
     - 0
     - +0.076 (sign-off)
     - 0
     - 0
     - 52.5%
     - ``rebuild_pass4.rst``
   * - signoff-channel-5 (on channel-eco9)
     - whole sign-off: SIGNOFF PASS
     - +0.410
     - 0
     - +0.076
     -
     - 0 (sign-off, all rules)
     - 52.5%
     - ``rebuild_pass4.rst``
   * - top-b1 (on channel-eco9's views)
     - GDS; slack, electrical and clocks alone
     - +0.502 (sign-off)
     - 0
     - +0.027 (sign-off)
     - 0
     - 0
     - own skew check failed: core_clk 0.533, ch_clk 0.609 ns
     - ``rebuild_pass4.rst``
   * - channel-eco10 (on channel-eco9)
     - GDS after the ninth ECO round
     - +0.464 (sign-off)
     - 0
     - +0.076 (sign-off)
     - 0
     - 0
     - 52.5%
     - ``rebuild_pass4.rst``
   * - signoff-channel-6 (on channel-eco10)
     - whole sign-off: SIGNOFF PASS
     - +0.464
     - 0
     - +0.076
     -
     - 0 (sign-off, 862 rules)
     - 52.5%
     - ``rebuild_pass4.rst``
   * - top-b2 (on channel-eco10's views)
     - GDS; sign-off whole run stopped after slack and electrical
     -
     -
     - -0.108 slow / -0.058 fast (sign-off)
     - 0
     - 0
     - 137 clock pins moved; fanout 16 at ``wire16641``
     - ``rebuild_pass4.rst``
   * - top-b3
     - GDS; slack, electrical and clocks alone
     - +0.385 (sign-off)
     - 0
     - +0.002 (sign-off)
     - 0
     - 0
     - fanout 16 at ``wire16525``; cfg_clk port skew 0.638 ns
     - ``rebuild_pass4.rst``
   * - top-b4
     - GDS
     - +0.393 (flow)
     - 0
     - +0.017 (flow)
     - 0
     - 0
     - 37,213 cells
     - ``rebuild_pass4.rst``
   * - signoff-top-4 (on top-b4, GDS merged with channel-eco10)
     - whole sign-off after signoff-channel-6: SIGNOFF PASS
     - +0.381
     - 0
     - +0.008
     -
     - 0 (sign-off, 590 main rules)
     - IR 0.82%
     - ``rebuild_pass4.rst``
   * - release-channel-1 (on channel-eco10)
     - ``signoff run --release``: SIGNOFF PASS
     - +0.464
     - 0
     - +0.076
     -
     - 0 (sign-off, 862 rules)
     -
     - ``rebuild_pass4.rst``
   * - release-top-1 (on top-b4)
     - ``signoff run --release``: SIGNOFF PASS
     - +0.381
     - 0
     - +0.008
     -
     - 0 (sign-off, 590 main rules)
     - IR 0.82%
     - ``rebuild_pass4.rst``
   * - top-b4 on the fifth pass's views
     - slack, electrical, clocks, parasitics and corners alone
     - +0.453 (sign-off)
     - 0
     - +0.0077 (sign-off)
     -
     -
     - timed with the partition views written without driving cells
     - ``pass5.rst``
   * - top-v1
     - GDS; then slack, parasitics, electrical, clocks alone
     - +0.63 (flow), +0.611 (sign-off)
     - 0
     - -0.0005 fast (sign-off)
     - 0
     - 0
     - one tie net partly extracted; 418 hold buffers
     - ``pass5.rst``
   * - top-v1-eco1
     - ECO, incremental route; sign-off subset
     -
     -
     -
     -
     - 37 opens, 74 minimum-area (sign-off routing)
     - 318 buffers from capacitance repair on the extraction
     - ``pass5.rst``
   * - top-v1-eco2
     - ECO without capacitance repair, incremental route; sign-off subset
     -
     -
     - -0.067 fast (sign-off, 36 nets open)
     -
     - 36 opens, 72 minimum-area (sign-off routing)
     - 5 hold buffers, 18 nets routed again
     - ``pass5.rst``
   * - top-v1-eco3
     - as top-v1-eco2 without antenna repair; sign-off subset
     - +0.690 (sign-off)
     -
     - -0.111 fast (sign-off, 41 nets open)
     -
     - 41 opens, 79 minimum-area; LVS fails on the opens
     -
     - ``pass5.rst``
   * - top-v1-eco4
     - ECO, whole top routed again; sign-off's routing, LVS, levels,
       parasitics, antenna, slack, electrical, clocks, corners, grid, power,
       IR and DRC checks alone
     - +0.586 (sign-off)
     - 0
     - +0.034 (sign-off)
     - 0
     - 0 (sign-off, 590 main rules); LVS clean
     - IR and power checks pass, 173.48 mW
     - ``pass5.rst``
   * - signoff-channel-7 (make signoff, channel-eco10 rebuilt)
     - whole sign-off: SIGNOFF PASS
     - +0.464
     - 0
     - +0.076
     -
     - 0 (sign-off, 862 rules)
     - same DEF as the fourth pass's channel-eco10
     - ``pass5.rst``
   * - signoff-top-5 (make signoff, top-v1-eco4 rebuilt)
     - whole sign-off: SIGNOFF FAIL on ``record`` alone (30 passed)
     - +0.586
     - 0
     - +0.034
     -
     - 0 (sign-off, 590 main rules)
     - IR 0.82%; setup outside the recorded 0.381 +/- 0.15 ns
     - ``pass5.rst``
   * - signoff-top-6 (same database, ``--record``)
     - whole sign-off: SIGNOFF PASS, record renewed
     - +0.586
     - 0
     - +0.034
     -
     - 0 (sign-off, 590 main rules)
     - IR 0.82%, power 173.48 mW
     - ``pass5.rst``
   * - signoff-channel-8 (make signoff of 78ec55f, channel-eco10 rebuilt)
     - whole sign-off: SIGNOFF PASS
     - +0.464
     - 0
     - +0.076
     -
     - 0 (sign-off, 862 rules)
     - same DEF as the fifth pass's channel-eco10
     - ``pass6.rst``
   * - signoff-top-7 (make signoff of 78ec55f, top-v1-eco4 rebuilt)
     - whole sign-off: SIGNOFF PASS
     - +0.586
     - 0
     - +0.034
     -
     - 0 (sign-off, 590 main rules)
     - IR 0.82%, power 173.48 mW; same DEF as the fifth pass's top-v1-eco4
     - ``pass6.rst``
   * - release-channel-2 (on signoff-channel-8's database)
     - ``signoff run --release``: SIGNOFF PASS
     - +0.464
     - 0
     - +0.076
     -
     - 0 (sign-off, 862 rules)
     -
     - ``pass6.rst``
   * - release-top-2 (on signoff-top-7's database)
     - ``signoff run --release``: SIGNOFF PASS
     - +0.586
     - 0
     - +0.034
     -
     - 0 (sign-off, 590 main rules)
     - IR 0.82%
     - ``pass6.rst``
   * - top-v2-eco1 (``top-v2`` and its ECO round, on the new views)
     - routed, ECO round
     - +0.23 (flow, after the ECO's reroute)
     - 0
     - +0.05 (flow)
     - 0
     - 0
     - 508 ``tielo`` and 554 ``tiehi`` cells
     - ``pass7.rst``
   * - signoff-top-8 (on top-v2-eco1, stopped after ``slack``)
     - 13 checks: slack FAIL
     - not read
     - 0
     - -0.005 (fast, stop request into ``u_search3``)
     -
     -
     - a shared buffer upsized by the synchronizer sizing
     - ``pass7.rst``
   * - top-v3-eco1 (sizing of the synchronizer's own branch only)
     - routed, ECO round
     - +0.23 (flow, after the ECO's reroute)
     - 0
     - +0.07 (flow)
     - 0
     - 0
     - 19 buffers added and 6 resized on the ways into synchronizers
     - ``pass7.rst``
   * - signoff-top-9 (on top-v3-eco1, with channel-eco10)
     - whole sign-off: SIGNOFF PASS
     - +0.456
     - 0
     - +0.033
     -
     - 0 (sign-off, 590 main rules)
     - IR 0.82%, power 173.30 mW, record passed
     - ``pass7.rst``
   * - signoff-top-10 (on top-v4-eco1, diodes at the split buffers)
     - whole sign-off: SIGNOFF PASS
     - +0.467
     - 0
     - +0.041
     - 0
     - 0 (sign-off, 590 main rules)
     - IR 0.82%, power 173.31 mW
     - ``pass7.rst``

   * - channel-p8-eco10 (eighth pass, clean ``make signoff`` of ``45540ef``)
     - routed, nine ECO rounds
     - +0.39 (after the seventh round, flow extraction)
     - 0
     - +0.10 (flow)
     - 0
     - 0
     - 35,049 placed cells
     - ``pass8.rst``
   * - signoff-channel-9 (on channel-p8-eco10)
     - whole sign-off: SIGNOFF FAIL, ``record`` alone
     - +0.339
     - 0
     - +0.091
     -
     - 0 (sign-off, 862 rules)
     - IR 0.09%, power 30.76 mW
     - ``pass8.rst``
   * - signoff-channel-10 (on channel-p8-eco10, ``--record``)
     - whole sign-off: SIGNOFF PASS, record written
     - +0.339
     - 0
     - +0.091
     -
     - 0 (sign-off, 862 rules)
     - IR 0.09%, power 30.76 mW
     - ``pass8.rst``
   * - top-v5 (clean run of ``45540ef``)
     - routed; its ECO round stopped with signal 11
     - +0.15 (sign-off's extraction, in the ECO session)
     - 0
     - -0.08 (same)
     - 0
     - 0
     - channel roots padded with 9, 6, 3 and 0 buffers
     - ``pass8.rst``
   * - signoff-top-11 (on top-v5 without its ECO round)
     - stopped after ``slack``
     - met
     - 0
     - -0.055 (fast, ``m_axis_tdata[10]``)
     -
     -
     - stopped for the ECO round's repair
     - ``pass8.rst``
   * - top-v5-eco1 (ECO round of ``f658bd7``, hold only)
     - routed, ECO round
     - +0.15 (before the round)
     - 0
     - +0.053 (flow, after 6 hold buffers)
     - 0
     - 0
     - 38,224 placed cells
     - ``pass8.rst``
   * - signoff-top-12 (on top-v5-eco1, with channel-p8-eco10)
     - whole sign-off: SIGNOFF FAIL (``record``, ``levels``), ``mutants`` open
     - +0.126
     - 0
     - +0.007
     -
     - 0 (sign-off, 590 main rules)
     - IR 0.82%, power 175.66 mW
     - ``pass8.rst``
   * - signoff-top-13 (on top-v5-eco1, ``--record`` on the checks that give figures)
     - bench, size, placement, routing, power, slack, constrained, exceptions, sdc: all pass, record written
     - +0.126
     - 0
     - +0.007
     -
     -
     - power 175.66 mW
     - ``pass8.rst``

   * - signoff-channel-11 (``bbd388a``, on channel-p8-eco10)
     - whole sign-off: SIGNOFF PASS
     - +0.339
     - 0
     - +0.091
     -
     - 0 (sign-off, 862 rules)
     - record passed
     - ``pass8.rst``
   * - signoff-top-14 (``bbd388a``, on top-v5-eco1)
     - whole sign-off: SIGNOFF OPEN, ``mutants`` open
     - +0.126
     - 0
     - +0.007
     -
     - 0 (sign-off, 590 main rules)
     - record and levels passed
     - ``pass8.rst``

   * - top-v6 (``b46a05d``, on channel-p8-eco10)
     - routed, 124 port buffers into partition pins at ``buf_4``
     - +0.45 (sign-off's extraction, in the ECO session)
     - 0
     - -0.03 (same)
     - 0
     - 0
     -
     - ``pass9.rst``
   * - signoff-top-15 (on top-v6-eco1)
     - stopped during ``mutants``; ``electrical`` failed
     - met
     - 0
     - met
     -
     - 0 (sign-off, 590 main rules)
     - ``place14292`` 303.8 fF (300), SRAM address slew 0.597 ns (0.5952)
     - ``pass9.rst``
   * - signoff-top-16 (``c6dc4be``, on top-v6-eco2, the checks that read the layout)
     - SIGNOFF FAIL: ``electrical``, ``record`` (setup), ``goals`` (bench not run)
     - +0.476
     - 0
     - +0.041
     -
     - 0 (sign-off, 590 main rules)
     - ``place14296`` 302.6 fF (300)
     - ``pass9.rst``
   * - top-v7 (``c187140``, on channel-p8-eco10)
     - routed, 202 drivers of partition pins at drive 4
     - +0.09 (sign-off's extraction, in the ECO session)
     - 0
     - -0.08 (same)
     - 0
     - 0
     -
     - ``pass9.rst``
   * - top-v7-eco1 (ECO round, 3 more drivers at drive 4, hold)
     - routed, ECO round
     - -0.11 (flow extraction after the round)
     -
     - +0.04 (same)
     - 0
     - 0
     - 38,267 placed cells
     - ``pass9.rst``
   * - signoff-top-17 (``c187140``, on top-v7-eco1, with channel-p8-eco10)
     - whole sign-off: SIGNOFF OPEN, ``mutants`` open; ``record`` and ``levels`` pass
     - +0.068
     - 0
     - +0.040
     -
     - 0 (sign-off, 590 main rules)
     - IR 0.83%, power 175.94 mW
     - ``pass9.rst``

   * - channel-p8-eco10 and top-v7-eco1 (clean ``make signoff`` of ``c187140``)
     - both levels routed with their ECO rounds; DEFs byte for byte those above
     - +0.068 (top, sign-off)
     - 0
     - +0.040 (top, sign-off)
     - 0
     - 0
     - 2 h 48 min at eight threads
     - ``pass9.rst``
   * - signoff-channel-12 (clean run of ``c187140``)
     - whole sign-off: SIGNOFF PASS
     - +0.339
     - 0
     - +0.091
     -
     - 0 (sign-off, 862 rules)
     - IR 0.09%, power 30.76 mW
     - ``pass9.rst``
   * - signoff-top-18 (clean run of ``c187140``)
     - whole sign-off: SIGNOFF OPEN, ``mutants`` open; ``record`` and ``levels`` pass
     - +0.068
     - 0
     - +0.040
     -
     - 0 (sign-off, 590 main rules)
     - IR 0.83%, power 175.94 mW
     - ``pass9.rst``
   * - channel-p8-eco10 and top-v7-eco1 (clean ``make signoff`` of ``b03fd77``)
     - both levels routed with their ECO rounds; DEFs, the partition's LEF and timing views byte for byte those above
     - +0.068 (top, sign-off)
     - 0
     - +0.040 (top, sign-off)
     - 0
     - 0
     - stopped during the top's sign-off
     - ``pass10.rst``
   * - signoff-channel-13 (clean run of ``b03fd77``)
     - whole sign-off: SIGNOFF FAIL (``bench``, ``gatesim``, ``coverage``, ``mutants``: the ``registers`` run at the bench period 7.499 ns); the other 26 pass
     - +0.339
     - 0
     - +0.091
     -
     - 0 (sign-off, 862 rules)
     - IR 0.09%, power 30.76 mW
     - ``pass10.rst``
   * - signoff-channel-14 (``ce5f13a``, on channel-p8-eco10 of the clean run of ``b03fd77``)
     - whole sign-off: SIGNOFF PASS
     - +0.339
     - 0
     - +0.091
     -
     - 0 (sign-off, 862 rules)
     - IR 0.09%, power 30.76 mW
     - ``pass10.rst``
   * - signoff-top-19 (``ce5f13a``, on top-v7-eco1 of the clean run of ``b03fd77``)
     - whole sign-off: SIGNOFF PASS, 31 checks, mutants 26 of 30 and 16 of 20
     - +0.068
     - 0
     - +0.040
     -
     - 0 (sign-off, 590 main rules)
     - IR 0.83%, power 175.94 mW
     - ``pass10.rst``
   * - signoff-channel-15 and signoff-top-20 (``0c1c816``, same layout)
     - whole sign-off of both levels: SIGNOFF PASS; every figure equal to the two rows above
     - +0.339 / +0.068
     - 0
     - +0.091 / +0.040
     -
     - 0
     - as above
     - ``pass10.rst``
   * - signoff-channel-16 (``a5a025d``, channel-p8-eco10 of the ``make signoff`` started on ``4079737``)
     - whole sign-off: SIGNOFF PASS, mutants 29 of 30 and 18 of 20
     - +0.339
     - 0
     - +0.091
     -
     - 0 (sign-off, 862 rules)
     - IR 0.09%, power 30.76 mW
     - ``pass11.rst``
   * - signoff-top-21 (``a5a025d``, top-v7-eco1 of the same run)
     - whole sign-off: SIGNOFF PASS, 31 checks, mutants 26 of 30 and 16 of 20
     - +0.068
     - 0
     - +0.040
     -
     - 0 (sign-off, 590 main rules)
     - IR 0.83%, power 175.94 mW
     - ``pass11.rst``

Other records: ``signoff_pass6_excerpt.txt`` (the check lines of the sixth pass's sign-off and release runs), ``signoff_pass5_excerpt.txt`` (the check lines of the fifth pass), ``signoff_pass4_excerpt.txt`` (the check lines of the fourth
pass's sign-off and release runs), ``bench_clock_gates.rst`` (template clock gates against bench
speed) and ``mutants.rst`` (mutation runs). The pictures are
``dcr_channel_place.png`` (channel-p7), ``pitcairn_dcr_place.png`` (top-p9),
``dcr_channel_route.png`` (channel-eco10, fill cells left out) and
``pitcairn_dcr_route.png`` (top-v7-eco1, cell density of the routed top).
``signoff_pass8_excerpt.txt`` to ``signoff_pass11_excerpt.txt`` hold the
check lines of the eighth to eleventh passes' sign-off runs.
