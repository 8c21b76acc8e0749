Runs
====

Each run is named by level and placement attempt (``channel-p3`` is the third
placement of the partition). Timing is at placement, after repair, with the
flow's constraints (``scan_en`` and ``test_mode`` free), 5% derates and the
uncertainties of the plan. Hold is before hold repair, which comes with the
clock tree. DRC counts need a routed layout and none has been made yet.
``channel-r1`` is the first run past placement.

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

Other records: ``bench_clock_gates.rst`` (template clock gates against bench
speed) and ``mutants.rst`` (mutation runs). The pictures are
``dcr_channel_place.png`` (channel-p7) and ``pitcairn_dcr_place.png``
(top-p9).
