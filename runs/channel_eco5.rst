Partition ECO rounds five to seven (channel-eco5 to channel-eco7)
================================================================

``signoff-channel-3`` left the partition's electrical check open on three
unbuffered scan inputs (``scan_in[4..6]``), ``place11678/X`` at 306 fF and
``u_span1`` even SRAM ``A_DOUT[27]`` at 68 fF against the macro's 64 fF, and
the rounds sized new buffers without parasitics. Rounds five to seven run on
the routed database with ``flow/scripts/eco_timing.tcl`` (``ECO_ROUND5`` to
``ECO_ROUND7`` in ``flow/flow.mk``).

Capture registers at the SRAM pins
----------------------------------

The plan registers every SRAM output at its pin, but the placer had left
78 of the 128 used ``A_DOUT`` capture registers more than 25 um from their
pins and 20 more than 60 um; ``readout_even[27]`` of ``u_span1`` stood 218 um
away. Round five moves every capture register that stands more than 25 um
from its pin to the nearest free site next to the pin (``ECO_CAPTURE_DISTANCE``),
70 of them; eight stayed, 25 to 35 um away with no nearer free site. Measured
on round five's extraction, every ``A_DOUT`` pin drives one register 7.6 to
35.2 um away, 3.4 to 7.6 fF against 64 fF (before: up to 218 um and 61 fF).
The ``B_DOUT`` pins are unused.

Parasitics for new nets
-----------------------

Round five routes the nets that it edits globally and repairs slew and
capacitance on that route's estimate before detailed routing
(``ECO_ROUTE_ESTIMATE``); setup and hold repair stay on the previous round's
SPEF. ``repair_design`` on the global-route estimate stopped with
``RSZ-0074`` on nets whose routes came from the database's guides, so the
resizer builds its buffer trees from Steiner trees there. Since Steiner trees
read short against the routed wire (``place11678``: 278 fF extracted, about
150 fF by Steiner), a buffer or inverter of size 1 whose extracted load is
over the margin is made size 2 as well.

Round five's log::

    [INFO FLW-0008] 3 ports buffered.
    70 capture registers moved
    4 weak drivers resized (place11678, fanout12163, wire13509 to buf_2; u_span1/_1199_ to inv_2)
    448 nets routed again; router violations 2430, 184, 159, 2, 2, 0
    antenna: 20 nets, 1 net, none

Its partial sign-off (``signoff-ch-eco5``: placement, antenna, routing, slack,
electrical) passed the port buffers, every slew and fanout item and both
SRAM and ``place11678`` items, but not clean:

- setup -0.044 ns at func slow on the same path as before,
  ``u_tracker0/pass_pair[2]`` to ``select_tap_even[11]`` (eco4: +0.015 ns);
  the net of ``u_tracker0/u_template/place11297`` grew from 61.5 to 66.4 fF in
  the reroute. Hold +0.038 ns fast (eco4: +0.018 ns).
- ``wire13538/X``, a ``buf_1`` that round five put on ``scan_out[1]``, drives
  310.5 fF at the slow corner against 300: the driver check skipped the nets
  that the round had edited.

Round six repairs on round five's extraction, where those nets have
parasitics of their own, with the same margins::

    [INFO FLW-0014] wire13538 (sg13g2_buf_1) drives 278 fF: sg13g2_buf_2.
    [INFO FLW-0014] wire13511 (sg13g2_buf_1) drives 245 fF: sg13g2_buf_2.
    [INFO FLW-0014] wire13500 (sg13g2_buf_1) drives 255 fF: sg13g2_buf_2.
    [INFO FLW-0006] 92 nets routed again.

Its partial sign-off (``signoff-ch-eco6``, slack and electrical) passed
every electrical item; the old pending row for them was taken out. Setup
stayed -0.043 ns on the same tracker path. Sign-off's report shows why the
0.3 ns margin was not enough there: the path runs from ``pass_pair[2]``
(99 fF on a ``sdfrbpq_1``) through a tree of ``buf_1`` cells
(``fanout12134`` 128 fF, ``place11297`` 66 fF, then five more), and sign-off's
extraction, with 12% more capacitance, read it 0.34 ns slower than the
flow's 6_report (+0.30 ns).

Round seven keeps 0.45 ns of setup on round six's extraction: 111 cells made
larger (worst flow slack after repair +0.418 ns, on a scan-enable path that
sign-off holds constant), one delay cell smaller, one hold buffer, 308 nets
routed again, no antenna net over the rule.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - channel-eco4
     - channel-eco5
     - channel-eco6
     - channel-eco7
   * - Setup, func slow (ns)
     - +0.015
     - -0.044
     - -0.043
     - +0.237
   * - Hold, worst (ns)
     - +0.018
     - +0.038
     - +0.067
     - +0.068
   * - Electrical items failing
     - 5
     - 2
     - 0
     - 0

Weaknesses seen
---------------

- Moved capture registers keep their clock leaf buffer: 14 of them now stand
  more than 100 um from it (up to 281 um).
- Setup repair in these rounds only resizes cells; each reroute can take back
  part of the 0.3 ns margin, as round five's did.
