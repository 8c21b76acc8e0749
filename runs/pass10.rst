Tenth pass: the stop acknowledge timed at the ports
===================================================

The ninth pass left the top's mutation run at 25 of 30 against 26. Survivor
32 sets the stop controller's acknowledge in the first cycle of ``GATE_OFF``
instead of the second (``count == 3'd1`` stuck at 1, in ``u_slice3.u_stop``),
so ``STATUS.STOPPED`` can rise one channel cycle early. The earlier records
held that no test at the ports could tell it from the design. That was wrong:
while the stream is held, a stop's drain ends when the stream takes the
waiting record's last word, which the ports show, and the plan's stop
controller fixes every step from there to ``STATUS.STOPPED``.

No RTL, constraint or flow changed in this pass; the layout is rebuilt from
the same inputs.

The test
--------

The ``registers`` run (``83f693f``, then ``df10476``) ends with five stops of
channel 3 drained by a held stream. Each run tracks one echo with
``ACCUM.FRAMES`` = 4,096, so no bin record comes, and ``ch_clk3`` rises
2.2 ns after ``core_clk`` at the core period. The bench holds
``m_axis_tready`` low from 60 pairs before the window pass that makes the
run's first tracking record ends, writes ``CTRL.STOP`` = 1 150 pairs after
it, reads ``STATUS`` for 40 cfg cycles (``STOPPED`` must read 0) and releases
the stream at a core edge that puts the record's last word between two cfg
edges. It then reads ``STATUS`` back to back, one read every 5 cfg cycles,
with the first read in another of the five cfg cycles at each stop.

From the last word's handshake the bench counts the plan's sequence: the
word leaves the result FIFO one core edge before its handshake, the FIFO
reads empty after two pointer synchronizer stages, ``DRAIN`` leaves at the
next channel edge, ``GATE_OFF`` lasts 2 cycles, ``STOPPED`` follows two cfg
synchronizer stages later, and the register file takes a read's answer at the
cfg edge after its address handshake. Every read whose answer is taken at
that edge or before must read 0, every later one 1. With ``ch_clk3`` at
2.2 ns the design reads 0 in the read handshaken 37.5 ns after the last word
and 1 in the one 52.5 ns after it; with survivor 32's change the read at
37.5 ns reads 1.

The first version (``83f693f``) ran six stops of four frames each, one of
them with the last word on a cfg edge, and took the ``registers`` run to
61,300 core cycles, over the 40,000 of the ``bench_max_cycles`` goal; this
was seen in a mutation run before any sign-off. ``df10476`` stops each run
behind its first tracking record, puts the pulse at sample 560 so that the
stop is over before the next run's write at pair 700, and leaves out the
stop on a cfg edge, which tells nothing. The run now takes 33,244 core
cycles.

Every check that the test adds was seen to fail once, each in a copy of the
sources with one change, on the ``registers`` run of ``df10476``:

.. list-table::
   :header-rows: 1

   * - Change
     - First error
   * - ``GATE_OFF`` leaves at ``count == 3'd1`` stuck at 1 (survivor 32's change, every channel)
     - ``ch3 held stop 4: STOPPED reads 1 in a read handshaken 37.5 ns after the last word, per plan from 52.5 ns``
   * - ``GATE_OFF`` leaves at ``count == 3'd3``
     - ``ch3 held stop 0: STOPPED reads 0 in a read handshaken 52.5 ns after the last word, per plan 1 from 52.5 ns``
   * - ``DRAIN`` leaves without the crossings idle
     - ``ch3 held stop 0: STOPPED reads 1 while a record waits behind the held stream``
   * - The stream released right after the stop write
     - ``ch3 held stop 0: the record left before the release``
   * - The stream released one core edge off the plan
     - ``ch3 held stop 0: last word taken on a cfg edge, planned between``
   * - The held stops planned with the last word on a cfg edge
     - ``no held stop placed a read where an acknowledge one channel cycle early would show``
   * - ``ch_clk3`` 0.1 ns after ``core_clk``
     - ``case error: ch3 held stop 0, ch_clk3 edge 1 within 0.2 ns of a core edge``
   * - The stop written one frame later, behind two records
     - ``case error: ch3 held stop 0, more than one record waited``
   * - The bench's record length set to 9 words
     - ``ch3 held stop 0: last word taken 52.500 ns after the release, expected 8 core cycles``
   * - The stop bound set to 5 channel cycles
     - ``ch3 held stop 0: stop not finished after 101 channel cycles``
   * - The held stop placed in the run's second frame, before placement
     - ``case error: ch3 held stop 0, no window pass in frame 1 ends after pair 60``
   * - One more held stop while the channel is stopped
     - ``case error: ch3 held stop 0 without a tracking run`` and ``5 of 6 held stops ran``
   * - Channel 3's events planned to start at core cycle 100
     - ``case error: ch3 event of kind 1 during the register test``

The mutation run of the top with the first version (``--only
lock,design,bench,mutants,coverage``) caught 26 of 30 and 16 of 20; its only
failed item was the pending row under which nothing failed any more, which
``b03fd77`` removes. Gate simulation of all twelve runs of ``df10476`` on the
netlists of ``c187140`` (``--only gatesim``) passed, 24 of 24.

The clean run and the sign-off
------------------------------

``make signoff`` ran from a clean checkout of ``b03fd77`` with an empty build
folder, at eight threads. It built ``channel-p8-eco10`` and ``top-v7-eco1``
again: the routed DEFs of both levels and the partition's LEF and three
timing views are byte for byte those of the ninth pass. Its partition
sign-off (``signoff-channel-13``) failed ``bench``, ``gatesim``, ``coverage``
and ``mutants`` on the ``registers`` run alone, with the other 26 checks
passing::

    fail run/test=registers: BENCH FAIL (8 errors), after: ERROR 128096250 ns: ch3 held stop 0: last word taken 52.501 ns after the release, expected 7 core cycles

The partition's sign-off runs the bench at its first clock's period,
7.499 ns. The bench's clock process rounds each half period to whole
picoseconds (3,750 ps), while the held-stop checks counted in the period
given, 7.499 ns. ``ce5f13a`` counts them in the period that the clock
process makes; the ``registers`` run then passes at 7.5 and at 7.499 ns, and
survivor 32's change fails it at both. The run was stopped during the top's
sign-off, whose bench at 7.5 ns was not affected.

In the same checkout at ``ce5f13a``, on that layout, sign-off ran again at
both levels, then the hand-off views and the own checks (the steps of
``make signoff`` after the flow):

- ``signoff-channel-14``: SIGNOFF PASS, 30 checks. Setup +0.339 ns, hold
  +0.091 ns, 30.76 mW, IR 0.09%, DRC clean on 862 rules, coverage 98.7% /
  97.1%, mutants 29 of 30 and 18 of 20.
- ``signoff-top-19``: SIGNOFF PASS, 31 checks, ``record`` and ``levels``
  among them. Setup +0.068 ns, hold +0.040 ns, 175.94 mW, IR 0.83%, DRC clean
  on the 590 main rules, coverage 97.9% / 96.5%, mutants 26 of 30 and 16 of
  20, gate simulation 24 of 24, 38,267 placed cells.
- Hand-off constraints: every check passes, both levels, modes and corners.
- Own checks on ``top-v7-eco1`` with ``channel-p8-eco10``::

      RESULT utilization PASS 52.5%
      RESULT channel_width PASS 40.00 um
      RESULT insertion_delay_skew PASS 0.137
      RESULT flat_timing PASS 0.040
      RESULT pulse_width PASS 3.230
      RESULT scan_shift PASS 8 chains, lengths 496..497
      RESULT scan_shift PASS 48 chains, lengths 230..497

  Insertion delay at the slow corner is unchanged: ``core_clk`` 2.416 ns
  (skew 0.363), ``cfg_clk`` 1.686 ns (0.207).

``make test`` from a clean checkout of ``ce5f13a`` with an empty build
folder passed; its top mutation run caught 26 of 30 and 16 of 20.

Sign-off of both levels on ``0c1c816``, which changes only documents and
records, ran in the same checkout on the same layout: ``signoff-channel-15``
SIGNOFF PASS (30 checks) and ``signoff-top-20`` SIGNOFF PASS (31 checks),
every figure equal to ``signoff-channel-14`` and ``signoff-top-19`` but the
bench's simulation time.

What stays open or was left
---------------------------

- No ``--release`` run was made, so release 1.2 is not made.
- The held stops run on channel 3 alone, at one phase of ``ch_clk3`` and at
  the core period, and always behind one tracking record (see the
  verification document, What is not checked).
- The partition's and the top's sign-off at ``ce5f13a`` ran in the checkout
  of the clean run after a fast-forward to ``ce5f13a``, not in a second clean
  checkout; the flow's inputs are the same in both commits.
