Ninth pass: the partition's drivers at the top
==============================================

The eighth pass left the flat chip missing setup from ``feN_frame`` into the
partition's frame number by up to 0.227 ns (own ``flat_timing`` on
``top-v5-eco1`` with ``channel-p8-eco10``). This pass mends its cause at the
top and rebuilds the top on the same partition, whose inputs did not change.

The cause
---------

The partition's constraints time every input as driven by ``sg13g2_buf_4``.
The flow's port buffering gives every input port an ``sg13g2_buf_1``, and on
``feN_frame`` that buffer drove 0.102 pF, most of it the partition's own wire
from its pin to its first buffer. In the flat chip at the slow corner it took
0.537 ns with 0.649 ns of slew, against the 0.2 ns that the partition's
budget leaves the top's port buffer and wire, and the slow edge cost the
partition's first buffer 0.370 ns instead of about 0.2.

The mend, in three runs
-----------------------

``top-v6`` (``b46a05d``) sized each port buffer into a partition pin to
``sg13g2_buf_4`` at the top's resize step (124 buffers). The top's sign-off
on ``top-v6-eco1`` (``signoff-top-15``, stopped during the mutation run, which
needs no layout) failed ``electrical`` on two nets that the ECO round's full
reroute had moved::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place14292/X 303.8 fF (at most 300)
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_search0/u_sram/u_macro/A_ADDR[6] 0.597 ns (at most 0.5952)

Both drivers were ``buf_1``. On the extraction before the round the first
net read 0.30 pF and the second 0.528 ns. The ECO round now sizes every
``buf_1`` or ``inv_1`` whose extracted load is over 80% of its 0.3 pF limit,
or that drives an SRAM input, to size 2 before its edits (20 drivers on
``top-v6``, ``c6dc4be``). That round (``top-v6-eco2``) mended both nets, but
its reroute took another ``buf_1`` from under 240 fF to 302.6 fF
(``place14296``, ``signoff-top-16``, the checks that read the layout). All
three were placement's repeaters on the register file's nets to the
partitions' north pins.

So the rule became the partition's own assumption: every buffer or inverter
that drives a partition pin and is weaker than ``sg13g2_buf_4`` takes drive 4
(``flow/scripts/partition_input_drivers.tcl``, cells named in
``flow/pitcairn_dcr/drivers.mk``), at the resize step (202 buffers and
inverters on ``top-v7``) and again in the ECO round for buffers that repair
added later (3). The ECO round's sizing near the limits stays (0 drivers on
``top-v7``).

Results
-------

``top-v7-eco1`` was built on ``channel-p8-eco10``, the partition of the
eighth pass's clean run, from commit ``c187140``, and signed off there
(``signoff-top-17``) with the partition's sign-off of that clean run beside
it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-v5-eco1`` (eighth pass)
     - ``top-v7-eco1``
   * - Sign-off verdict
     - SIGNOFF OPEN, ``mutants`` (``signoff-top-14``)
     - SIGNOFF OPEN, ``mutants`` (``signoff-top-17``), 30 checks pass,
       ``record`` among them
   * - Setup, slow (ns)
     - +0.126
     - +0.068, ``m_axis_tready`` into the skid buffer's spare register
   * - Hold, fast (ns)
     - +0.007
     - +0.040
   * - Power, IR drop
     - 175.66 mW, 0.82%
     - 175.94 mW, 0.83%
   * - Placed cells, cell area
     - 38,224, 657,014 um2
     - 38,267, 658,858 um2
   * - Flat ``feN_frame`` into the frame number, slow (ns)
     - -0.227 (``ch_clk3``)
     - +0.230
   * - Its port buffer, delay and slew (ns)
     - ``buf_1``, 0.537 and 0.649
     - ``buf_4``, 0.242 and 0.176
   * - Flat worst setup, hold, boundary hold (ns)
     - -0.227, +0.007, +0.089
     - +0.068, +0.040, +0.096
   * - Mean register clock arrival, slow (ns)
     - ``core_clk`` 2.168, ``cfg_clk`` 1.520, ``ch_clkN`` 3.771 to 3.933
     - ``core_clk`` 2.138, ``cfg_clk`` 1.530, ``ch_clkN`` 3.839 to 3.888

The port buffer still takes 0.24 ns into the partition's 0.1 pF at the slow
corner, 0.04 ns over the partition's allowance; the flat path meets setup by
0.230 ns with it.

Own checks on ``top-v7-eco1`` with ``channel-p8-eco10``::

    RESULT utilization PASS 52.5%
    RESULT channel_width PASS 40.00 um
    RESULT insertion_delay_skew PASS 0.137
    RESULT scan_shift PASS 8 chains, lengths 496..497
    RESULT scan_shift PASS 48 chains, lengths 230..497
    RESULT flat_timing PASS 0.040
    RESULT pulse_width PASS 3.230

Insertion delay and skew at the slow corner: ``core_clk`` 2.416 ns (skew
0.363), ``cfg_clk`` 1.686 ns (0.207), ``ch_clkN`` through the partition 4.110
to 4.307 ns (0.450 in every channel).

The hand-off views and constraints were written from ``signoff-top-17`` and
the partition's ``signoff-channel-9`` runs, and every hand-off constraint
check passes at both levels, both modes and both corners.

The kit's antenna deck with diode credit taken away (the stricter copy that
``signoff help closing`` describes) found no marker on the partition's GDS
(``channel-p8-eco10``) or on the top's (``top-v6-eco2``, ``top-v7-eco1``).

Mutants
-------

The top's mutation run is unchanged: 25 of 30 against 26 (``signoff-top-17``),
the same draw and survivors as in the eighth pass. ``doc/verification.rst``
gives each survivor and why no test of the interface reaches it.

The clean run
-------------

``make signoff`` then ran from a clean checkout of ``c187140`` with an empty
build folder, at eight threads, in 2 h 48 min, and every step passed. Its
routed DEFs are byte for byte those of ``channel-p8-eco10`` (eighth pass) and
of ``top-v7-eco1`` above, and so are the partition's timing views. Its
sign-off runs repeat the figures of ``signoff-channel-9`` and
``signoff-top-17`` to the last digit:

- ``signoff-channel-12``: SIGNOFF PASS, 30 checks, ``record`` among them.
- ``signoff-top-18``: SIGNOFF OPEN, 30 checks pass, ``mutants`` open.
- Hand-off constraint checks: all pass, both levels, modes and corners.
- Own checks: the same seven ``RESULT`` lines as above.

Later commit
------------

``02b8328`` merges the round's new sizing into the partition rounds'
``size_weak_drivers`` procedure, which it repeated line for line, and gives
its messages back their own numbers. On ``top-v7``'s routed database and
extraction the merged procedure sizes 0 drivers at a margin of 20 with SRAM
inputs, as the round of ``c187140`` did, and 48 at a margin of 50. No layout
was built from it.
