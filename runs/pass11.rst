Eleventh pass: two faults that the bench let through
=====================================================

Two one-line faults in the partition's RTL passed every run of the bench.
This pass adds the tests that catch them. No RTL, constraint or flow changed,
so the layout is rebuilt from the same inputs.

The credit counter of the readout
---------------------------------

The formatter reads a bin record from the span memories by credit: at most two
pairs are in flight or in its two-pair buffer. With the counter changed to
``outstanding - read_issue - pair_pop``, its value differs from the design's by
2 while an odd number of reads has been made, so it stops reads at the wrong
count. In the runs that
were traced (``workload``, ``acceptance``, ``stalls`` and ``readout``) the
extra read always came in the same cycle as a pair left the buffer, so no more
than two pairs were ever in flight. The fault shows only when the formatter
is refused a bin word right after a pair has left the buffer. Then up to four
pairs are in flight and the buffer overwrites one.

The ``stalls`` run never refused such a word. Its result FIFOs filled only
during the long stall, and the formatters then waited only before a header or
before the second or ninth bin word of a record, where the two counts agree.
The run now lets one word through in six cycles for the rest of the frame
after the 400-cycle stall (``TRICKLE_PERIOD``). Every result FIFO stays full,
so each formatter waits before every word of a bin record in turn. With the
fault, channel 2 sends a record whose bins are wrong.

The frame number in the bin header
----------------------------------

Word 0 of each group carries the frame number in the spare bits of both
memories, and the record header takes bits [15:8] from the odd memory. Taking
``frame_number[15:9]`` instead changes only headers of frame 256 and later.
A channel reaches frame 256 342,016 pairs after its restart, and the bench's
runs are held to 40,000 core cycles, so no run reached it.

The new ``frames`` run keeps channel 0 running with both echoes and A = 4
for 264 frames after its restart, with the other channels stopped, and checks
every record as the other strict runs do. It takes 357,548 core cycles and
about 7 s. It must also see a bin record that names a frame above 255, so the
run fails if it is ever shortened below that. The run is an extra bench in
both sign-off configurations, which sign-off runs in its coverage and mutation
checks alone, and leaves out of those checks at a release. Gate simulation does
not run it.

Seen failing
------------

Each change was made in a copy of the working tree of ``a5a025d`` and run
with the bench built the way sign-off builds it:

.. list-table::
   :header-rows: 1

   * - Change
     - Run
     - First error
   * - ``outstanding - 2'(read_issue) - 2'(pair_pop)`` in the formatter
     - ``stalls``
     - ``ch2 echo 0 group 18 frames 4..7 bin 298: 0xfffffff2, expected 0x00000009``
   * - The same change, with the ``stalls`` case of ``4079737``
     - ``stalls``
     - none, ``BENCH PASS``
   * - ``odd_spare = frame_number[15:9]`` in the span accumulator
     - ``frames``
     - ``ch0: bin record echo 0 group 1 frames -3..0 outside the run (placed at 2)``
   * - ``FRAME_COUNT_END`` cut from 264 to 250
     - ``frames``
     - ``no bin record names a frame above 255`` (highest 249)

The design passes ``stalls`` and ``frames`` at 7.5 ns and at the partition's
7.499 ns, and the credit fault fails ``stalls`` at both. The other eleven case
files are byte for byte the same as before.

Mutation runs
-------------

Sign-off's checks that CI runs (``--only lock,design,bench,mutants,coverage``
for the top, with ``mutants`` added for the partition) passed on ``a5a025d``.
The draws are unchanged, and so are the results: the top catches 26 of 30 and
16 of 20, the partition 29 of 30 and 18 of 20, with the same survivors.
Coverage stays at 97.9% / 96.5% at the top and 98.7% / 97.1% at the
partition; sign-off notes that the twelve runs alone give the same figures.

The build and the sign-off
--------------------------

``make signoff`` ran at eight threads from a clean checkout of ``4079737``
with an empty build folder, on a machine with nothing built. While the
partition's ECO rounds ran, before either level's sign-off run, the checkout
was fast-forwarded to ``a5a025d``. That commit changes the bench, its cases,
the extra bench in the sign-off configurations and documents. The flow's
extractions read the sign-off configurations but not their extra bench, so
the layout is the one ``4079737`` builds. The figures below
equal the tenth pass's, and the ``record`` check against ``runs/signoff.csv``
passes at both levels.

- ``signoff-channel-16``: SIGNOFF PASS, 30 checks. Setup +0.339 ns, hold
  +0.091 ns, 30.76 mW, IR 0.09%, DRC clean on 862 rules, coverage 98.7% /
  97.1%, mutants 29 of 30 and 18 of 20, gate simulation 22 of 22.
- ``signoff-top-21``: SIGNOFF PASS, 31 checks, ``record`` and ``levels``
  among them. Setup +0.068 ns, hold +0.040 ns, 175.94 mW, IR 0.83%, DRC
  clean on the 590 main rules, coverage 97.9% / 96.5%, mutants 26 of 30 and
  16 of 20, gate simulation 24 of 24, 38,267 placed cells.
- Hand-off constraints: every check passes, both levels, modes and corners.
- Own checks on ``top-v7-eco1`` with ``channel-p8-eco10``, the same as in
  the tenth pass::

      RESULT utilization PASS 52.5%
      RESULT channel_width PASS 40.00 um
      RESULT insertion_delay_skew PASS 0.137
      RESULT flat_timing PASS 0.040
      RESULT pulse_width PASS 3.230
      RESULT scan_shift PASS 8 chains, lengths 496..497
      RESULT scan_shift PASS 48 chains, lengths 230..497

  Insertion delay at the slow corner: ``core_clk`` 2.416 ns (skew 0.363),
  ``cfg_clk`` 1.686 ns (0.207), ``ch_clk`` 4.110 to 4.307 ns (0.450).

The make ended with every step passed.

The check lines of both runs are in ``signoff_pass11_excerpt.txt``. The first
16 hex digits of the SHA-256 of the built views, for later comparison, are
``b60dbb9aa0c0391a`` (partition DEF), ``1bbf8fc24597f7e8`` (top DEF),
``c87deed5e140383c`` (partition LEF), and ``bc2c2f07fbc1d5ab``,
``7403f3d362b617a1`` and ``3d5d44a299c4fe70`` (partition timing views, slow,
typical and fast). The ninth and tenth passes recorded no hashes, so byte
identity with their layout was not checked here.

``.ci/run`` from a clean checkout of ``1ab9b05``, with an empty build folder
and an empty ``HOME``, passed in 14 min 35 s at 15 threads. Its top mutation
run caught 26 of 30 and 16 of 20.

What stays open or was left
---------------------------

- No ``--release`` run was made, so release 1.2 is not made. At a release
  sign-off leaves the ``frames`` run out of coverage and mutants.
- The ``frames`` run covers one channel at one clock phase. Gate simulation
  does not run it.
- The sign-off ran in a checkout that was fast-forwarded during the flow, not
  in a clean checkout of ``a5a025d``.
