Second whole sign-off of both levels
====================================

``signoff-channel-3`` ran whole on the partition after a third ECO round
(``channel-eco4``), and ``signoff-top-2`` whole on the routed top ``top-r1``,
its GDS merged again with the new partition's, in ``func`` and ``shift``. The
top's decks ran the kit's main rules only (``[decks] extra_rules = false``, as
sign-off does at a release over 10,000 cells); the partition's ran all 862
rules. The own checks ran on the same databases.

channel-eco4: the third ECO round
---------------------------------

``make -f flow/flow.mk channel-eco`` now runs three rounds of
``flow/scripts/eco_timing.tcl``; the third reads the second's routed database
and extraction with these settings (``ECO_ROUND4`` in ``flow/flow.mk``):

- a setup margin of 0.3 ns, since sign-off's slow extraction took 0.27 ns
  from the flow's slack on the SRAM write-data paths;
- delay cells on paths under that margin made one size smaller wherever the
  cell's own hold slack stays above 0.1 ns: seven ``dlygate4sd3`` cells on the
  ``u_span0/write_store`` to ``B_DIN`` paths, none kept back for hold;
- capacitance and slew 20% under the limits (29 buffers on 61 nets);
- ports buffered again after hold repair;
- antenna repair after the reroute: 39 nets over the rule after the first
  detailed route, 1 after the first repair, none after the second.

248 nets were routed again, with no router violation at the end. On the
flow's extraction with the scan controls held (as sign-off holds them), setup
is +0.32 ns and hold +0.03 ns; with them free, the flow's own view, setup reads
-0.71 ns at scan-enable pins (see weaknesses below). Utilization is 51.9%
(own ``utilization``).

signoff-channel-3 (on channel-eco4): SIGNOFF OPEN
-------------------------------------------------

26 checks passed; gatesim and electrical are open, both on the pending list::

    check        result
    slack        setup +0.015 ns (u_tracker0 pass_pair to select_tap_even),
                 hold +0.018 ns (u_formatter to u_span0 even SRAM A_ADDR[5]),
                 output setup +0.39 ns, output hold +0.17 ns; was -0.188 ns
    antenna      no net over the rule; was 35
    drc          862 KLayout rules, no marker (5,037 s)
    lvs          clean: 268,415 instances, 34,671 nets, 202 ports
    ir           VDD 0.08%, VSS 0.11% with 1,435 feed points
    coverage     lines 98.7%, branches 97.1%
    mutants      29 of 30 caught (all), 18 of 20 (control)
    electrical   open: scan_in[4], scan_in[5], scan_in[6] meet a flop's scan
                 input beside their port buffer; place11678/X 306 fF against
                 300; u_span1 even SRAM A_DOUT[27] 68 fF against 64
    gatesim      open: every run from all ones fails at the first window pass

The port buffer miss is a fault of the ECO script: it named the loads in one
Tcl list, which quotes the backslashes of escaped instance names again, so
``get_pins`` matched none of the three flops (``STA-0363`` in the round's
log) and ``insert_buffer`` had no load. The script now looks each pin up
alone; that version has not been run on the partition.

signoff-top-2 (on top-r1)
-------------------------

The top's database is ``top-r1`` unchanged; its GDS was merged again with the
``channel-eco4`` partition (``make -f flow/flow.mk top-steps STEPS=do-gds``)
and its views are the new partition's, one corner a session. The run ended SIGNOFF FAIL, on its LVS alone (below):
24 checks passed, among them DRC on the kit's 590 main rules with no marker
(5,409 s), and setup at +0.381 ns.

What passed: design, size, structure, equivalence, crossings, placement,
macros, grid, routing, antenna, parasitics, corners, clocks, sdc, constrained,
exceptions, bench (19 items), coverage, mutants, power and RTL; setup in both
modes, recovery and removal. What stays open, each on the pending list::

    check        result
    slack        hold -0.051 ns fast, -0.017 ns typical, at scan_in[32] to
                 u_slice0/u_place_fifo storage[1][14] SCD, func and shift
    electrical   294 ports without a buffer; 11 pins over the slew limit
                 (worst 3.02 ns against 2.51, a net loaded by partition-edge
                 diodes); 4 pins over 300 fF (worst place14417/X 397 fF)
    ir           VDD 4.2% (50.4 mV), VSS 0.73%
    gatesim      every run from all ones fails at the partitions' first
                 window pass
    levels       the partition's run is OPEN, not PASS

LVS. The whole run's LVS judged the partition inside before
``signoff-channel-3`` had written its report, so it ended in an error
("nothing shows that this macro is clean"). The same check run alone on the
same GDS afterwards (``signoff-top-lvs2``, ``--only lvs,levels``) passed all
11 items, taking the partition from its clean run; its levels item is the
open one above.

Static drop. The voltage map of the drop analysis (``ir/VDD.voltage.csv``)
shows the worst VDD nodes not midway along the TopMetal2 straps, as the first
record assumed, but in one island: the west margin and the rows between the
partitions' north edges and the strip (y = 1,770 to 1,800 um), all at the
same 1.1496 V. Those rows reach the grid only at the channels: the top's
TopMetal1 straps stop at the partitions and no VDD TopMetal2 strap crosses
them. The balance script's channel clock delay cells (87 ``buf_16``, three
clock gates) stand there and draw their current along up to 600 um of Metal1
rail. VSS, whose rails in those rows have a strap above, drops 0.73%.

Own checks on ``top-r1`` with ``channel-eco4``: scan shift PASS (8 and 48
chains), utilization PASS 51.9%, channel width PASS 40 um, pulse width PASS
(21,023 pins, worst +3.19 ns), flat timing FAIL (setup +0.421 ns, hold
-0.046 ns fast at the same scan endpoint as sign-off's and -0.000 ns slow at
u_slice1/u_result_fifo storage[8][2] SCD), insertion and skew FAIL (as in the
first pass: core_clk 2.94 ns, ch_clk skew 0.78 to 0.90 ns)::

    mode   corner setup WNS  failing  boundary  hold WNS  failing  boundary
    func   slow       0.421       0     0.795    -0.000       1     0.117
    shift  slow       2.654       0    26.028    -0.000       1     0.117
    func   fast       2.591       0     2.720    -0.046       1     0.018
    shift  fast       4.070       0    29.288    -0.046       1     0.018

top-eco1: the top's ECO
-----------------------

``make -f flow/flow.mk top-eco`` runs the same ECO script on ``top-r1``: port
buffers, capacitance and slew 20% under the limits, hold repair with 0.1 ns
of margin, and ``flow/scripts/top_supply_keepout.tcl``, which moves every
clock cell out of the rows above the partitions into the strip and holds the
rest there. It took five tries:

1. every cell in those rows moved, buffers at far partition inputs (284):
   the incremental global route of the edited nets had not ended after 45
   minutes (a stack trace showed it in FastRoute's maze routing); stopped;
2. clock cells only, the other cells held: 28 cells that the ECO had added
   there were held too and left off the site grid (``DPL-0006``); the script
   now holds only cells that the ECO did not touch;
3. the same, mended, with 213 far-input buffers: again in the incremental
   global route's maze routing when stopped, after about ten minutes;
4. no far-input buffers (``ECO_SRAM_BUFFERS=0``): the incremental global
   route had not ended after 30 minutes; stopped. A whole global route in its
   place (``ECO_FULL_REROUTE``) ended at once with overflow (``GRT-0116``):
   every congested cell lay on front-end port nets along the die's south
   edge, where the ports stand 10 um below the partitions' pins with no row
   between, so their new buffers stood away from both and each net ran twice
   along that 10 um gap;
5. the front-end ports left without a buffer (``ECO_PORT_SKIP``), the whole
   top routed again: 173 ports and 17 more after hold repair buffered, 207
   capacitance buffers, 93 hold buffers, 90 clock cells moved; global route
   without overflow, detailed route with no violation, 60 antenna nets after
   the route and none after one repair.

A run of five checks alone on that result (``signoff-top-eco1``, ``--only
slack,electrical,antenna,ir,clocks``)::

    check        top-eco1                                top-r1 (signoff-top-2)
    ir           VDD 0.82%, VSS 0.84%: pass              VDD 4.2%
    hold         +0.023 ns: pass                         -0.051 ns
    slew         pass                                    11 pins over
    setup        -1.032 ns, scan_in[27] to u_ch3         +0.381 ns
                 scan_in[3], 19 endpoints
    recovery     -0.015 ns, rst_n to u_slice3 gated      met
                 reset, 3 endpoints
    fanout       7 repair buffers over 8 (worst 17)      met
    capacitance  5 pins over 300 fF (worst 316 fF)       4 pins (worst 397 fF)
    port buffers 168 front-end ports                     294 ports
    antenna      pass                                    pass
    clocks       pass                                    pass

The supply fix works: with the clock cells out of those rows the top's static
drop is within its 1.5%. But the ECO's new port buffers drive the long scan
and reset nets across the die at the buffer's own strength, and its
capacitance repair left seven buffers over the fanout limit, so the result
misses setup by 1.03 ns and is not taken: the hand-off and ``make signoff``
still take ``top-r1``. Its IR item failed in that run only on the pending row
for the top's drop, which holds for ``top-r1``. The own insertion and skew
check on it reads much as on ``top-r1``: ch_clk skew 0.80 to 0.89 ns,
core_clk insertion 3.14 ns (2.94 on ``top-r1``), the whole reroute having
lengthened its tree. Its flat timing was started and stopped unfinished.

Weaknesses found here
---------------------

- ECO buffers start with no parasitics: the round reads the routed level's
  SPEF, and the nets that it creates have none until the level is extracted
  again. One capacitance buffer on the partition's ``scan_en`` tree came out
  as a ``buf_1`` driving 175 fF (1.09 ns slew), which the flow's view with free
  scan controls shows as -0.71 ns at scan-enable pins. The slew is within
  the library's limit for that pin, and sign-off holds ``scan_en`` constant in
  each mode, so it judges no path through that net; a shift at speed would
  need it mended.
- The partition's hold at sign-off is +0.018 ns, at an SRAM read address,
  after the flow's +0.03 ns.
