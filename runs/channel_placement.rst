Partition placement
===================

Four runs decided the partition's floorplan and one RTL change. All use the
1,000 x 1,700 um first outline.

channel-p3: the constraints' own paths
--------------------------------------

The first run with the project's constraints missed by -3.954 ns at the slow
corner. The worst paths were not logic of the design but paths that only the
flow sees with ``scan_en`` and ``test_mode`` free:

- ``test_mode`` through the ``scan_out`` gate to ``scan_out``: 4.0 ns in plus
  4.0 ns out cannot fit 7.5 ns. The top already gates the partition's
  ``scan_out`` with ``test_mode``, so the partition no longer does.
- ``scan_en`` to 3,916 scan-enable pins through a ``buf_1`` fanout tree
  (-2.95 ns). Placement now runs setup repair after the fanout repair.

Global routing (report only) overflowed by 1,287, of which 1,205 ran
vertically through the SRAM stack: 48 nets from the span read registers, placed
south of the stack, were routed straight across macros whose Metal2 to Metal4
are blocked. Fences around each span's channel diverged twice (GPL-0305,
because the placer counts the macros inside a region as its area), so the stack
now stands 40 um off the west edge, which gives those nets a way round on both
sides.

channel-p6: the stop request
----------------------------

With the corridor the overflow fell to 0 (Metal2 54%, Metal3 37%, Metal4 27%,
Metal5 7.5%). Setup was -1.494 ns, and every miss started at the ``stop_req``
port on the north edge::

    stop_req -> u_tracker0 logic -> u_formatter/hold_frame   -1.49 (20 repair buffers on a 1 mm route)
    stop_req -> u_tracker0/select_pair                        -0.66

Taking the repair buffers out made it worse (-1.68), so the route itself was
the cause. The partition now registers ``stop_req`` at its pin.

channel-p7: result
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - channel-p6
     - channel-p7
   * - Setup WNS / TNS slow (ns)
     - -1.494 / -89.5
     - -0.063 / -0.115
   * - Setup WNS fast (ns)
     - +1.26
     - +1.749
   * - Hold WNS slow / fast, before repair (ns)
     - -0.380 / -0.152
     - -0.317 / -0.127
   * - Placed cells (buffers, ties, flops)
     - 32,848
     - 32,579 (6,296, 475, 3,918)
   * - Utilization
     - 53.0%
     - 52.7%

The three endpoints that still miss (-0.06 to -0.03 ns) start at
``res_ready``, which has a 4.0 ns input budget and feeds the release of span
groups. This is within the -0.375 ns allowed at placement, and is left for
the clock tree stage, where setup usually improves. The excerpt of the report
is in ``dcr_channel_place_excerpt.txt``.

At 52.7% before the clock tree and hold repair, the first outline is too small
for the plan's 52% after them. The outline is set again at RTL freeze.
