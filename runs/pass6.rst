Sixth pass: one make signoff from a clean checkout, and release 1.1
===================================================================

We cloned ``78ec55f`` into a new folder, linked its ``build/`` to an empty
folder and ran ``make signoff`` once, at eight threads a tool. Nothing in
the clone was changed during the run. It took 3 h 12 min (partition to GDS
with its nine ECO rounds, then the top's build and ECO round beside the
partition's sign-off, the top's sign-off, the hand-off views and the own
checks).

Result
------

Every step passed and ``build/own/failed`` stayed empty::

    SIGNOFF PASS dcr_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pitcairn_dcr: 31 passed; not applicable: frozen, rebuilt, faults
    RESULT handoff_sdc PASS dcr_channel func      (slow and fast)
    RESULT handoff_sdc PASS dcr_channel shift     (slow and fast)
    RESULT handoff_sdc PASS pitcairn_dcr func     (slow and fast)
    RESULT handoff_sdc PASS pitcairn_dcr shift    (slow and fast)
    RESULT utilization PASS 52.5%
    RESULT channel_width PASS 40.00 um
    RESULT insertion_delay_skew PASS 0.056
    RESULT flat_timing PASS 0.045
    RESULT pulse_width PASS 3.280
    RESULT scan_shift PASS 8 chains, lengths 489..490
    RESULT scan_shift PASS 48 chains, lengths 230..490

The ``SIGNOFF FAIL pitcairn_dcr`` line in the log is the top ECO round's
own extraction (``--only parasitics``), which reports the partly extracted
tie net that the round then mends. The run is named ``signoff-channel-8``
and ``signoff-top-7``; its databases keep the names ``channel-eco10`` and
``top-v1-eco4``.

The run repeated the fifth pass exactly. The routed DEFs of the partition
(``channel-eco10``), of the top before its ECO round and of the top after it
have the same checksums as in the fifth pass's clean run, every sign-off
figure is equal but the simulation time, and the own checks' reports differ
only in their paths. The ``record`` check, which failed in the fifth pass on
the old setup figure, passed against the renewed ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-channel-8
     - signoff-top-7
   * - Setup, slow, extracted (ns)
     - +0.464
     - +0.586
   * - Hold, every mode and corner (ns)
     - +0.076
     - +0.034
   * - Power (mW)
     - 30.31
     - 173.48
   * - Static IR drop, VDD / VSS
     - 0.11% / 0.11%
     - 0.82% / 0.82%
   * - DRC
     - none, 862 rules
     - none, 590 main rules
   * - Coverage, lines / branches
     - 98.7% / 97.1%
     - 97.9% / 96.5%
   * - Mutants caught
     - 29 of 30, 18 of 20
     - 26 of 30, 16 of 20

Insertion and skew (own ``insertion_delay_skew``, slow, late, 5% derate)::

    clock      sinks      min     mean insertion  limit     skew  limit
    core_clk    1899    1.917    2.173     2.361   2.70    0.444   0.50
    cfg_clk      460    1.442    1.575     1.660   2.70    0.219   0.50
    ch_clk0     4666    2.948    3.070     3.438   4.60    0.490   0.60
    ch_clk3     4666    3.639    3.783     4.129   4.60    0.490   0.60

Release
-------

``signoff run --release`` then ran on both levels from the run's databases,
each with its own output folder (``release-channel-2``, ``release-top-2``).
Both passed, with the same figures as the runs above::

    SIGNOFF PASS dcr_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pitcairn_dcr: 31 passed; not applicable: frozen, rebuilt, faults

The release is tagged ``v1.1``. It adds only the records of this pass
(``README.md`` and ``runs/``) to ``78ec55f``, and ``runs/signoff.csv`` is
unchanged, so the tag builds from the same inputs as this run.

What was not run
----------------

The kit's extra DRC rules were not run on the top, as sign-off leaves them
out at a release over 10,000 cells; the partition passes them in its own
run.

Antenna check without diode credit
----------------------------------

Sign-off's antenna check and the kit's antenna deck both pass, but the kit's
deck counts a gate as protected when any diode sits on its net, even one that
only a higher metal joins. After the tag, the top's hand-off GDS was run
through a copy of the kit's deck with that credit removed (about 25 minutes).
It reports one cell with two gates near the north edge, at
(3,054, 2,085) um, over the cumulative ratio on every layer from Metal2 up::

    Ant.b_Metal2 ... Ant.b_TopMetal2   2 markers each
    worst cumulative ratio             216.6 (215.7 on the other gate), limit 200

This is listed as an open weakness of the top's GDS. It was found after the
release runs and is not repaired in ``v1.1``. The partition's GDS was not run
through this deck.
