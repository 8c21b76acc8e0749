Mutation runs
=============

The first mutation run on the top (all modules) caught 23 of 30 mutants over
all modules and 12 of 20 in control logic, against bars of 85% and 70%::

    FAIL  mutants      0 of 2 items passed, 595 s
            fail all: 76.667 % (at least 85), 23 of 30 caught
            fail control: 60 % (at least 70), 12 of 20 caught

Three survivors (span write-back stuck, formatter release stuck, readout
counter stuck) showed that the bench did not check that bin records keep
coming. Others showed cases that ran on one channel only, or never: a profile
value exactly at the threshold with two search frames, a window from pair 0
with no dither, templates kept through a chip reset, and the left-neighbour
rule after a clipped flat top. The bench gained a per-frame bin-record progress
check and the runs ``search`` and ``maxima``, each case on all four channels.
The design was not changed.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Bench runs
   * - First
     - 23 of 30 (77%)
     - 12 of 20 (60%)
     - 8 runs, 14 s
   * - After the new checks
     - 26 of 30 (87%)
     - 16 of 20 (80%)
     - 10 runs, 19 s
   * - Tenth pass, after the held stops (``signoff-top-19``, ``ce5f13a``)
     - 26 of 30 (87%)
     - 16 of 20 (80%)
     - 12 runs, 10.6 s
   * - Eleventh pass, with trickling back-pressure and the ``frames`` run (``signoff-top-21``, ``a5a025d``)
     - 26 of 30 (87%)
     - 16 of 20 (80%)
     - 12 runs, 17.6 s by sign-off's simulation time, and ``frames``, about 7 s

The eighth pass's RTL changes moved the draw, which then stood at 25 of 30
until the tenth pass, whose held stops in the ``registers`` run catch the stop
acknowledge set one channel cycle early (``runs/pass10.rst``). The eleventh
pass added tests for two faults outside the draw, a readout credit counter
that subtracts its reads and a bin header that takes the wrong bits of the
frame number (``runs/pass11.rst``). The draw and its results did not change. The survivors
left, and why no short test reaches them, are listed in the verification
document.
