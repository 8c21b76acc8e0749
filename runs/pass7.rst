Seventh pass: sign-off's extraction in the views and the flat checks, antennas and synchronizer inputs
=====================================================================================================

Release 1.1 timed the top against partition views written from the flow's
own extraction, at nominal capacitance for every corner, while sign-off
extracts each corner with its own factor (1.12 at slow, 0.88 at fast). The
own flat checks extracted both levels themselves, also at nominal. This pass
writes every view from sign-off's SPEF of its corner, builds the flat chip
from sign-off's SPEFs, repairs the one antenna that a stricter deck finds
at the top, and gives the nets into synchronizer first stages drivers that
suit their length. The RTL and both outlines are unchanged, and so is the
partition's database.

The top was first built in a copy of the sixth pass's partition build,
whose ``channel-eco10`` is the same database. ``top-v2`` and its ECO round
``top-v2-eco1`` missed hold at sign-off (``signoff-top-8``, below), and
``top-v3`` and ``top-v3-eco1``, from the flow files of ``7cdfcec``, passed
(``signoff-top-9``) but showed another antenna on the stricter deck.
``top-v4`` repeats ``top-v3`` from its clock-tree database with one more
diode rule (``81263f8``), with its ECO round ``top-v4-eco1`` and sign-off run
``signoff-top-10``. Every tool ran at eight threads.

Partition views from sign-off's extraction
------------------------------------------

``make signoff`` now runs ``signoff run signoff/dcr_channel.toml --only
parasitics`` on the routed partition with its own output folder (53 s), and
writes the slow, typical and fast views one corner a session, each from
that corner's SPEF. The view script fails when a driver with loads has no
parasitics (a SPEF with one net taken out stopped it with ``1 drivers with
loads and no parasitics``). The hand-off writes the partition's views again
from the sign-off run's SPEFs and fails unless they equal, byte for byte,
the views that the top was built on. The top's own hand-off views are
written from its sign-off SPEFs in the same way.

The typical view is unchanged, since sign-off's typical SPEF has the flow's
nominal capacitance. The slow and fast views moved as follows
(``scripts/compare_views.py``, worst entry of each port group):

.. list-table::
   :header-rows: 1

   * - Arc
     - Worst pin
     - Slow, old / new (ns)
     - Fast, old / new (ns)
   * - fe_sample setup
     - ``fe_sample[6]``
     - -0.506 / -0.534 (-0.028)
     - -0.352 / -0.335 (+0.017)
   * - fe_sample hold
     - ``fe_sample[6]``
     - 0.613 / 0.641 (+0.028)
     - 0.389 / 0.371 (-0.017)
   * - fe_phase clock to output
     - ``fe_phase0[7]`` (slow), ``fe_phase1[4]`` (fast)
     - 2.696 / 2.778 (+0.082)
     - 1.242 / 1.204 (-0.037)
   * - settings (set_*)
     - ``set_kp[2] setup``
     - 5.157 / 5.463 (+0.306)
     - 1.980 / 1.864 (-0.116)
   * - template (tmpl_*)
     - ``tmpl_index[1] hold``
     - 0.432 / 0.458 (+0.026)
     - 0.319 / 0.303 (-0.017)
   * - placement (place_*)
     - ``place_pos0[4] hold``
     - 1.148 / 1.178 (+0.030)
     - 0.615 / 0.597 (-0.018)
   * - envelope (env_*)
     - ``env_valid clock to output``
     - 2.852 / 2.913 (+0.061)
     - 1.164 / 1.134 (-0.030)
   * - result (res_*)
     - ``res_data[22] clock to output``
     - 3.031 / 3.134 (+0.103)
     - 1.405 / 1.355 (-0.049)
   * - ch_clk tree
     - ``ch_clk``
     - 2.042 / 2.096 (+0.054)
     - 1.052 / 1.017 (-0.035)

The top's clock balance reads the partition's register latency from the
same views. Its slow mean went from 1.751 to 1.792 ns and its fast mean
from 0.886 to 0.861 ns.

On these views the top (``top-v3-eco1``) meets setup by +0.456 ns and hold
by +0.033 ns at sign-off (``signoff-top-9``), against +0.586 ns and
+0.034 ns for ``top-v1-eco4`` on the old views (``signoff-top-7``). The
worst setup path is now from ``m_axis_tready`` into the skid buffer's spare
register, on the port's 3.75 ns budget, and does not cross the partition
boundary. The worst hold, at the fast corner, is from ``u_regs``'
``stop_request[2]`` into ``u_search2``'s ``state[0]`` (in ``top-v1-eco4``
it was into ``u_search3``'s ``candidate_valid``).

Own flat checks at sign-off's corners
-------------------------------------

The scripts behind ``insertion_delay_skew``, ``flat_timing`` and
``pulse_width`` now read sign-off's final netlist and its slow or fast SPEF
of each level, joined at the partition pins into one SPEF a corner. A
missing sign-off SPEF stops them with ``RESULT ... FAIL error``. On the
sixth pass's databases alone (``top-v1-eco4``, ``channel-eco10``), the
change of extraction moved the figures so:

.. list-table::
   :header-rows: 1

   * - Figure
     - Own extraction, nominal (sixth pass)
     - Sign-off's SPEFs, same databases
   * - ``core_clk`` insertion / skew (ns)
     - 2.361 / 0.444
     - 2.437 / 0.443
   * - ``cfg_clk`` insertion / skew (ns)
     - 1.660 / 0.219
     - 1.720 / 0.216
   * - ``ch_clk`` insertion through the partition / skew (ns)
     - 3.438 to 4.129 / 0.490
     - 3.537 to 4.272 / 0.520
   * - Flat setup, func slow (ns)
     - +0.438
     - +0.279
   * - Flat hold, fast (ns)
     - +0.045
     - +0.034
   * - Hold across the boundary, fast (ns)
     - +0.162
     - +0.143
   * - Pulse width, worst (ns)
     - +3.280
     - +3.290

No target moved over its limit. On ``top-v3-eco1`` every own check passed: utilization 52.5%, channel 40 um,
``insertion_delay_skew`` margin 0.080 (``core_clk`` 2.400 / 0.285 ns,
``cfg_clk`` 1.725 / 0.208 ns, ``ch_clk`` 3.472 to 4.219 / 0.520 ns), flat
setup +0.290 ns and hold +0.033 ns, pulse width +3.310 ns, scan shift 8 and
48 chains. The figures of ``top-v4-eco1`` follow below.

Antenna without diode credit
----------------------------

The kit's antenna deck, with its diode credit removed as the closing notes
of the sign-off command describe, ran on both levels' hand-off GDS of the
sixth pass. The partition had no marker in any of its 31 rules (10 minutes
at six threads). The top had two markers on one gate pair at
(3,054, 2,085) um, ratio 216.6 against 200 from Metal2 up.

The gates belong to ``A_BIST_ADDR[7]`` of ``u_search2``'s SRAM, on the tie
net ``tie_sg13g2_tielo_34``. The router had joined ``A_BIST_ADDR[3]``,
``[2]`` and ``[7]`` on Metal2 at the macro's edge and reached the shared tie
cell only on Metal3. The macro's abstract gives ``A_BIST_ADDR[7]`` its gate
on Metal2 (gate area 0.201 um2, 16.11 um2 of Metal2 inside the macro) and
the other two theirs on Metal3 (13.08 um2 of Metal2 each). A connectivity
run of KLayout on the macro's own GDS puts that gate on the pin's Metal2.
So while Metal2 was etched, 43 um2 of it hung on one 0.2 um2 gate with no
diffusion, which is the 216.6. The flow's antenna check passed the net. As
we read its model, it divides the Metal2 by the gate area of all three
pins, although two of them reach their gates only through Metal3 inside the
macro, which gives about a third of the real ratio. We did not confirm this
in the checker's source.

The fix is in the top's tie sharing: every macro input now gets a tie cell
of its own, so no wire joins two SRAM inputs (``TIE_MACRO_PINS_ALONE``; 508
``tielo`` and 554 ``tiehi`` cells where the sixth pass had 74 and 491). The
partition keeps its shared ties and its database.

The same deck on the GDS of ``top-v3-eco1`` (25 minutes at four threads)
no longer shows the SRAM's gate. It shows another, on ``res_last[0]`` of
``u_ch0``, at (997, 1,907) um::

    Ant.b_Metal4 ... Ant.b_TopMetal2   3 markers each (one buf_4 input)
    cumulative ratio                   356.4, of which Metal4 354.8, limit 200

The gate is ``partition_fanout_6516626``, one of the 183 buffers that the
top's global-route hook puts on partition outputs with more than eight
gates. The hook gives every top gate of a partition net a diode beside it
and then moves the gates behind the new buffers, with the diodes in their
span, but the buffers themselves got none. Here the partition's pin is on
Metal4, the route runs 90 um on Metal4 to the buffer, and the net's driver
and its three remaining diodes join only through Metal5. The flow's check
cannot see it, since the partition's abstract has no antenna values. Each
split buffer now gets a diode beside it as well (``81263f8``).

``top-v4-eco1`` passed sign-off whole (``signoff-top-10``, SIGNOFF PASS,
31 checks): setup +0.467 ns, hold +0.041 ns, power 173.31 mW, IR drop
0.82%, DRC none on the 590 main rules. Its hand-off constraint checks pass
for both levels, modes and corners. The stricter deck on its GDS (27
minutes at twelve threads) has no marker in any of its 31 rules, so both
levels now come under 200. The worst slew at a synchronizer's first stage
in ``signoff-top-10`` is 0.281 ns (``u_slice3.u_ack_sync``).

Every own check passed on ``top-v4-eco1`` with ``channel-eco10``:
utilization 52.5%, channel 40 um, ``insertion_delay_skew`` margin 0.080
(``core_clk`` 2.405 / 0.323 ns, ``cfg_clk`` 1.720 / 0.193 ns, ``ch_clk``
3.483 to 4.203 / 0.520 ns), flat setup +0.287 ns and hold +0.041 ns
(boundary hold +0.132 ns), pulse width +3.310 ns, scan shift 8 and 48
chains.

Synchronizer inputs
-------------------

The crossings' bounds leave the nets into synchronizer first stages
untimed, so repair never sized them. In ``signoff-top-7`` the worst of the
112 first stages that sign-off's crossing report names saw 1.116 ns of slew
at the slow corner (``u_slice2.u_env_fifo.g_gray_sync[3].u_write_gray_sync``),
and the stop requests 0.70 to 0.97 ns, through size-1 scan flops and
``buf_2`` stages. The top's clock step now finds every register whose data
comes, through buffers only, from a register on another clock under a
crossing bound (108 paths), and sizes the way to 0.25 ns at the flow's
estimate: a buffer beside a flop or gate that drives it, upsizing to
``buf_16``, and repeaters half way on a wire too long for one buffer.

The first version also upsized buffers that the way shares with timed
paths. In ``top-v2`` it made ``place14923``, which drives both the stop
request into ``u_slice3``'s synchronizer and ``u_search3``'s
``stop_request_last`` on ``core_clk``, a ``buf_16``, and sign-off found
that path short (``signoff-top-8``)::

    FAIL  slack        34 of 36 items passed
      fail hold/func/fast_1p32V_m40C: -0.004614 ns (at least 0),
        u_regs/stop_request[3]$_DFFE_PN0P_/Q to u_search3/stop_request_last$_DFF_PN0_/D

That run was stopped there. The sizing now leaves shared stages alone and
starts the synchronizer's own branch with a new buffer beside the last
shared driver (``7cdfcec``). In ``top-v3`` it added 19 buffers and resized
6, and the worst slew at the flow's estimate went from 1.190 to 0.249 ns.

At sign-off's slow extraction (``scripts/sync_slew.tcl``, over the 112 first
stages that sign-off's crossing report names):

.. list-table::
   :header-rows: 1

   * - First stage
     - ``signoff-top-7`` (ns)
     - ``signoff-top-9`` (ns)
   * - Worst of all
     - 1.116 (``u_slice2`` envelope FIFO, write pointer bit 3)
     - 0.264 (``u_slice3.u_ack_sync``)
   * - Stop request synchronizers, channels 0 to 3
     - 0.695, 0.722, 0.183, 0.973
     - 0.134, 0.214, 0.123, 0.185
   * - Template request synchronizers, channels 0 to 3
     - 0.242, 0.198, 0.647, 0.959
     - 0.061, 0.253, 0.078, 0.183

The worst is now 0.264 ns, a little above the 0.25 ns aimed at the flow's
estimate, because sign-off's slow extraction has 12% more capacitance and
the routed wires differ from the estimate. No limit applies to this figure.

What was not run
----------------

No ``make signoff`` from a clean checkout of the final commit has run in
this pass, so release 1.2 is not tagged. One from a fresh clone of
``7cdfcec`` was started beside ``top-v3`` and stopped at the partition's
eighth ECO round once the new antenna marker was found. Its partition DEFs
up to ``eco7`` had the same checksums as the sixth pass's. The top runs of
this pass used a copy of the sixth pass's partition build, whose
``channel-eco10`` the clean runs have rebuilt with the same DEF twice, so
the partition's sign-off figures are those of ``signoff-channel-8``.
``signoff run --release`` has not run on this pass's databases.
