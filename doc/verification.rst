Pitcairn-DCR verification
=========================

The top-level testbench ``pitcairn_dcr_tb`` drives ``pitcairn_dcr`` through
its ports only and checks every result against the reference model
(``model/dcr_model.py``). The model never runs inside the simulation. Instead
``tests/make_cases.py`` runs it ahead of time on the same stimulus and writes
what each channel must send into a case file, one per run, which the testbench
reads with ``$readmemh``. Both sides compute the stimulus from one formula, so
the comparison stays bit-exact although the channel clocks drift against each
other and against ``core_clk``.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/pitcairn_dcr_tb.sv``
     - Clocks, reset, front-end stimulus, schedule of register accesses, record and phase checks
   * - ``tb/dcr_tb_axil_master.sv``
     - AXI4-Lite master with first-come locking, response back-pressure and reset checks
   * - ``tb/dcr_tb_stream_monitor.sv``
     - AXI4-Stream protocol checks and record assembly
   * - ``tb/dcr_tb_clock.sv``
     - One channel clock with its own period and start phase
   * - ``tests/make_cases.py``
     - Case generator, writes ``tests/cases/*.hex``
   * - ``tests/x_after_reset_tb.sv``
     - Four-state check of the control outputs after reset (Icarus)
   * - ``tests/template_reset_tb.sv``
     - Chip reset during a template tap write, at the partition (Icarus)

``core_clk`` comes from ``+period_ns`` and ``cfg_clk`` is derived from it in
the same process, so both domains see one edge. The channel clocks run at the
core period plus -1, 0, +1 and 0 ps (about 133 ppm), each from its own random
phase. The testbench changes every input and samples every output on falling
edges, away from all capture edges, and handshakes are judged on the rising
edge of their own clock.

Stimulus
--------

Channel ``c`` sees front-end frames ``g`` = 0, 1, 2 and so on from time zero,
with ``feN_frame`` every 1,336 pairs from a per-channel pair offset. Sample
``n`` of frame ``g`` is::

    h     = lowbias32(seed XOR (c << 30 | (g mod 2^18) << 12 | n))
    noise = (h[31:20] as a signed 12-bit value) >> s[c]     (0 when s[c] >= 12)
    x     = sat12(noise + sum over pulses i of (a_i * shape_i[n - p_i + 32]) >> 10)

where ``lowbias32(x)`` is ``x ^= x >> 16; x *= 0x7feb352d; x ^= x >> 15;
x *= 0x846ca68b; x ^= x >> 16`` on 32 bits, all shifts of signed values are
arithmetic, and a pulse counts only for ``0 <= n - p_i + 32 < 64`` and for the
frames it is listed for. A pulse whose 64-entry shape is symmetric about entry
31.5 is symmetric about the point between samples ``p_i - 1`` and ``p_i``. Two
shapes are used: a Gaussian with a 1/e half-width of 6 samples, and a flat top
40 samples wide, which clips to full scale with a large amplitude.

Checks
------

A channel run starts with a write of ``CTRL.STOP`` = 0 and ends with the next
stop or chip reset. The schedule restarts a channel at least 200 pairs before
a marker, so its first full frame is known, and the testbench fails if a
restart slips. Restarts meant to land close to the marker carry the model's
results for both possible first frames, and the first tracking record decides
between them. The second candidate is accepted only when the marker came less
than 90 pairs after the run write, which is more than the 40 ``cfg_clk``
cycles that a restart may take.

.. list-table::
   :header-rows: 1

   * - What
     - Rule
   * - Tracking records
     - Words 0 to 6 equal the model's record of that frame number, in order. Word 7 is at least the number of frames missing so far and never more than the frames missing by the time of the next record. Frames may be missing only within three frames after a stalled ``m_axis_tready``, and never in runs with a free stream.
   * - Stop
     - Every frame whose last window pass ended 50 cycles or more before the stop write has its record. No record comes for a frame whose last pass starts more than 100 cycles after the stop write. ``STATUS.STOPPED`` reads 1 within 1,500 channel cycles plus the stalled cycles, and both phase commands are then 512.
   * - Stop behind a held stream
     - While the record waits behind the held stream, ``STOPPED`` reads 0. The stream's last word leaves the result FIFO at the core edge before its handshake, as the skid buffer is empty again from the record's third word. From there the plan (Stop controller) fixes the acknowledge at the 5th ``ch_clkN`` edge: two stages of the pointer synchronizer, the ``DRAIN`` edge that sees the FIFO empty, and the 2 cycles of ``GATE_OFF``. ``STOPPED`` follows at the 2nd cfg edge after it, and the register file takes a read's answer at the cfg edge after the read's address handshake. Every read whose answer is taken at that edge or before must read 0, and every later one 1. The last word must be taken 7 core cycles after the release, between two cfg edges as planned; the channel clock's edges must stay 0.2 ns or more from the core edges; and some stop must have a read at the last cfg edge before ``STOPPED`` with a cfg edge between the 4th and 5th channel edges, where an acknowledge one channel cycle early would read 1.
   * - Restart
     - ``STATUS`` is polled back to back from the run write's response on. A read that returns ``STOPPED`` = 0 must complete its data handshake at least 11 channel cycles after the write's last address or data handshake, and one must do so within 41 ``cfg_clk`` cycles. Both ends of that interval are taken so that the measured time can only be longer than the real one.
   * - Phase ports
     - After the last pair of a window pass (pair ``W + d + 31``) is taken, ``feN_phaseE`` takes the model's value within 11 cycles and does not change otherwise. Before placement, after a restart and after any reset it is 512.
   * - Bin records
     - The 16 bins equal the sums of the stimulus over samples ``2S + 16g`` onwards of the record's frames. Group ``g``'s first record holds frames ``P`` to ``P + A - 1 - (g mod 4)``, where ``P`` is the placement frame, and each later one holds the ``A`` frames up to the one in its header and never overlaps the previous one. With a free stream every later record ends exactly ``A`` frames after the group's previous one, and one that ends later fails as a skipped frame. A lower echo and group that completed earlier in the same frame goes first.
   * - Bin progress
     - Every group of every placed echo keeps sending. With a free stream the record ending with frame ``F`` (``P + A - 1 - (g mod 4)`` for the first, the previous record's frame plus ``A`` after that) must have arrived by pair 0 of frame ``F + 3``, however many channels place echoes. In a run with stalls the next record must end by ``A`` frames after the previous one's frame or its arrival, whichever is later, and arrive within 5 frames, counted only over frames without a stalled ``tready``. At a stop and at the end of a run without stalls, every group has sent at least ``(n + 1) / (A + 1) - 1`` records (rounded down), where ``n`` counts the frames from ``P`` to two frames before the stop or three before the end.
   * - Stream
     - Records are 8 or 17 words with ``tlast`` on the last one, the header type is 0 or 1, and data holds while ``tready`` is low. ``tvalid`` is low during reset.
   * - Registers
     - Reset values, reserved bits, every SLVERR and DECERR row of the interface, and a write presented with a read is answered first.
   * - Chip reset
     - No AXI4-Lite channel completes a handshake and no response or stream word is valid while ``rst_n`` is low or at the first edge after it rises. A write and a read held across the reset are answered after it (SLVERR and ``ID``), registers read their reset values, and ``STOPPED`` reads 0 within 60 ``cfg_clk`` cycles.

The steer latency is counted in ``ch_clkN`` edges from the edge that takes the
last pair of the pass into the input register to the edge after which
``feN_phaseE`` shows the new value. The plan's pipeline gives 10.

Runs
----

Each run ends with ``BENCH PASS`` only if nothing failed and prints ``FIGURE
cycles``. The twelve runs of the bench each stay under 40,000 core cycles. The
``frames`` run takes 357,548, because the frame number reaches bit 8 only after
256 frames, so sign-off runs it as an extra bench in its coverage and mutation
checks alone. A run stops after 30 errors, or after the number given with
``+error_limit``, which helps when a fault shows in many groups at once.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
   * - ``workload``
     - Templates for both echoes of every channel, then all four channels restarted together and tracking two echoes with A = 4 for 13 frames on a free stream
     - Every record and phase change; prints ``FIGURE samples_per_cycle`` (frames covered by tracking records times 2,672, over the cycles of those frames, summed over channels) and ``FIGURE steer_latency_cycles`` (worst measured)
   * - ``acceptance``
     - Every channel stopped and restarted at least five times at random pairs while the others run, runs of 2 to 6 frames with random settings, idle restarts while other channels load templates
     - Running channels bit-exact, restarted channels from their first full frame, stop rules
   * - ``reset``
     - Minimum-length chip resets (60 ns) cut into a template write and into a stop write in each of 12 cfg cycles, once at a random time and once five cycles into a bin record, then a last run compared with the model
     - Chip reset rules, stream restarts on a header, results after the last reset
   * - ``registers``
     - Register map, then a settings write 0 to 20 cycles after a run write, a settings write 0 to 20 cycles after a stop write, a stop 0 to 24 cycles into a restart and a restart 0 to 30 cycles into a stop. Then five stops of channel 3 drained by a held stream: one echo tracking with A = 4,096 (no bin record), ``ch_clk3`` 2.2 ns after ``core_clk`` at the core period, the stream held from 60 pairs before the pass that makes the run's first tracking record ends, the stop written 150 pairs after that pass, and the stream released 40 cfg cycles after the stop's response so that the record's last word is taken between two cfg edges. ``STATUS`` is then read back to back, one read every 5 cfg cycles, with the first read in another of the five cfg cycles at each stop
     - Answers and read-back; refused answers come first and accepted ones after, never the other way. For the held stops, the stop behind a held stream rule below
   * - ``templates``
     - A template write to an enabled echo before and after placement, loads to the disabled echo of a running channel, and writes right after a restart
     - SLVERR and unchanged correlations, new taps used after the next restart, SLVERR until ``STOPPED`` reads 0 and OKAY after
   * - ``stalls``
     - All four channels in step, so their readouts fall in the same frame, then a 4,008-cycle stall, a 400-cycle stall, one ready cycle in six for the rest of that frame and 59% random ``tready``, with a stop during the long stall
     - Every record by frame number, drops counted, none while the stream is free. While the stream trickles, every result FIFO stays full, so a formatter waits before each word of a bin record in turn with its memory reads outstanding, and a pair lost or overwritten in its buffer changes the bins
   * - ``tracking``
     - A centred symmetric pulse without noise, then moved one sample each way; echoes in bins 1, 15, 151 and 166; a full-scale negative burst; a flat-topped peak; two equal peaks with both echoes and with one; one echo over noise below the threshold; no echo at all
     - Zero error and a constant 512 for the centred pulse, the sign of ``late - early`` for the moved ones, placement through the records and ``STATUS``
   * - ``restarts``
     - Twenty restarts whose marker comes 12 to 230 pairs after the run write starts. The release follows the write's response by about 8 cycles, so the marker falls from just before the release to about 200 cycles after it. Every channel takes five placements without a chip reset, more than the four words of its placement FIFO
     - Results from the first full frame, and which marker that was
   * - ``search``
     - Templates for both echoes of every channel, a chip reset, then runs without reloading them. Each channel has a strong peak and a weak one in bin 1, with ``N`` = 2, ``DITHER`` = 0 and the threshold at the weak peak's profile value, which has bit 5 set. A second run sets the threshold one higher
     - Old correlations after the reset (echo 0 uses a template whose tap 0 is not zero), both echoes placed with echo 0's window at ``W`` = 0 in the first run, only the strong peak in the second
   * - ``maxima``
     - On every channel: a clipped flat top followed by a small peak with ``DISTANCE`` = 1, two clipped peaks of equal height with one echo, and peaks in bins 1 and 166 with ``DITHER`` = 0
     - Placement through the records. The flat top resolves to its last bin, and the bin on its falling edge, which is above its right neighbour but below its left one, never becomes the second peak. The generator checks that the search without the left-neighbour rule would choose differently
   * - ``aborts``
     - Every channel restarted eight times with echo 0 enabled and ``N`` = 1, and each run stopped while its profile is scanned. The stop write's handshake comes 162 to 193 ``cfg_clk`` cycles after the marker that ends the searched frame, one offset per stop. The search writes its placement about 178 cycles after that marker, so the stop request reaches the core before the placement write, on its edge and after it. Then a run to the end
     - Each stop write lands on its planned cycle, ``STATUS`` reads 1 with no placed bit once stopped, no tracking record or phase change comes before the placement frame of the next run, and the last run matches the model from its first full frame
   * - ``readout``
     - Both echoes, A = 4 and a free stream throughout, with the markers of all channels in step. Channel 3 alone after the power-on reset, with both its templates loaded and the other channels' echoes disabled, ``DITHER`` 5, ``ERR_SHIFT`` 9, ``KP`` 16, ``KI`` 4, ``N`` = 1, ``DISTANCE`` 8, threshold 64 and two pulses that the search places at ``p`` = 616 and 792. Channels 0 and 2 are restarted 5 frames after its placement and channel 1 8 frames after it, while the other three run, and the run ends 10 frames after channel 1's placement. Four channels restarted together are the ``workload`` run
     - Every group's first record ends with frame ``P + A - 1 - (g mod 4)``, every later one exactly ``A`` frames after the previous one, and no group is overdue. The generator stops if channel 3's search would place anything but 616 and 792
   * - ``frames``
     - Channel 0 alone, the others stopped, with both echoes, A = 4 and a free stream for 264 frames after its restart, so that every group sends records that name frames 256 to 263
     - Every record by frame number, as in ``readout``, and some bin record must name a frame above 255

Case files
----------

A case file holds 32-bit words, written by ``tests/make_cases.py`` eight to a
line after a comment line. Offsets are word addresses in the file.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - 0x44435243
   * - 1 to 5
     - Run kind, noise seed, last core cycle (0 for as long as the schedule takes), flags (bit 0 free stream, bit 1 figures, bit 2 a bin record must name a frame above 255), ``tready`` duty in 1/256
   * - 6, 7
     - Offset and count of stall windows (start cycle, length)
   * - 8 to 23
     - Per channel: period offset in ps, start phase in ps, pair offset of front-end frame 0, noise shift ``s``
   * - 24
     - Offset of the two pulse shapes (64 words each)
   * - 25, 26
     - Offset and count of template sets (64 taps each)
   * - 27, 28
     - Offset and count of pulses (channel, first frame, end frame, ``p``, ``a``, shape)
   * - 29, 30
     - Offset and count of events (8 words each)
   * - 31, 32
     - Offset and count of channel runs (16 words each)
   * - 33, 34
     - Total words, core cycle from which the duty applies

An event is kind, owner (channel, or 15 for the global sequence), front-end
frame and first and last pair at which it may start, and three arguments. Each
owner's events run in file order. A channel run is the channel, the first full
frame and the alternative one (or 0xFFFFFFFF), the number of frames ``K``, the
five settings words (``ECHO``, ``GAIN``, ``ACCUM``, ``SEARCH``,
``SEARCH_THRESHOLD``), the offsets of the expected words for each first frame,
and flags (bit 0 checks the sign of ``late - early`` of echo 0, bits 2:1 give
zero, positive or negative). The expected words are ``K`` tracking records of
8 words, with 0xFFFFFFFF in word 0 of a frame that sends none and 0 in word 7.

The cases are made again with ``python3 tests/make_cases.py`` (or with the
names of some runs), and are committed with the generator. The generator
computes the profile of the ``search`` and ``maxima`` runs from the stimulus,
sets the thresholds from it, and stops if a case no longer decides what it is
meant to.

Four-state check
----------------

``tests/x_after_reset_tb.sv`` runs the design in Icarus with the PDK's cell and
SRAM models, gives it a minimum-length reset and checks for three thousand core
cycles that no ready, valid, last, phase or scan output is unknown, with
response data known whenever it is valid. It fails through ``$fatal``::

    iverilog -g2012 -o build/x_after_reset.vvp -s x_after_reset_tb tests/x_after_reset_tb.sv rtl/dcr_channel_pkg.sv $(filter-out rtl/dcr_channel_pkg.sv,$(wildcard rtl/*.sv)) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v && vvp -n build/x_after_reset.vvp

Template reset check
--------------------

Templates must survive a chip reset, so a reset that cuts a tap write may stop
the write but never redirect it. The partition's reset tree reaches the tap
registers at different times, which zero-delay simulation does not show, so
``tests/template_reset_tb.sv`` emulates it on ``dcr_channel`` alone with the
PDK's cell and SRAM models. It loads both echoes' templates through the
``tmpl_*`` ports and starts a write of tap 37 of echo 1. In the low phase after
the edge at which ``template_valid_q`` takes the tap, ``rst_n`` falls while a
``force`` holds ``template_valid_q``, and in some cases other tap registers, at
their values until just after the next rising edge. The cases are:

.. list-table::
   :header-rows: 1

   * - Registers that clear first
     - If they had a reset, a write would go to
   * - ``template_echo_q``, ``template_index_q``, ``template_data_q``
     - tap 0 of echo 0, with 0
   * - ``template_index_q``, ``template_data_q``
     - tap 0 of echo 1, with 0
   * - ``template_index_q``
     - tap 0 of echo 1, with the new value
   * - ``template_data_q``
     - tap 37 of echo 1, with 0

After the reset both stores are read through hierarchical references. Tap 37
of echo 1 may hold its old or its new value, and any other tap that differs
from what was loaded fails the check through ``$fatal``. ``make
template-reset`` runs it, and ``make ci`` runs it before sign-off's checks.

What is not checked
-------------------

The testbench sees the stream only after the arbiter, so the rule that a
tracking record goes ahead of a bin record that has not started is not checked
directly. Bin records of a stopped run are checked for content and order but
not for completeness. The drop count of the last record before a stop is not
checked against later frames. A restart that slips past its pair window fails
the run rather than being moved.

The stops behind a held stream run on channel 3 alone, at one phase of
``ch_clk3`` (2.2 ns after ``core_clk``) and at the core period, and always
with one tracking record waiting. The other channels' stop controllers are
the same module but are not driven through that sequence, and a drain that
ends on a bin record or on the envelope FIFO is not timed.

Sign-off runs ``frames`` in coverage and mutants only. Gate simulation does
not run it, and at a release sign-off leaves extra benches out of both checks,
so a mutant in the upper byte of a bin header's frame number would then
survive.

Two checks have not yet been seen to fail. The least restart time (``STOPPED``
reads 1 for at least 11 channel cycles after a restart write) cannot fail with
this AXI4-Lite master, whose first status read completes 14 channel cycles
after the write, so a restart that is too short passes. The end-of-run count
of bin records asks for nothing in runs of 10 frames or fewer after placement,
which leaves only ``readout``, and it has not failed there. Bin-record progress
is held by the per-frame progress check instead, which does fail on the mutants
that stop bin records.

Mutants that survive
--------------------

The top's sign-off mutation run catches 26 of 30 mutants over all modules,
the bar, and 16 of 20 in control logic. The partition's run catches 29 of 30
and 18 of 20. The survivors, and the reason that no short test reaches them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - Template handshake ``tmpl_valid`` inverted (top)
     - The channel side then writes the last tap that it received in every
       cycle but the one in which a new tap arrives, which it writes a cycle
       later, so the taps end up the same.
   * - Placement FIFO pointer bit 2 stuck at 0 (top, control)
     - After the fourth placement the reader replays the four stored entries
       back to back. The last one is the newest and lands mid-frame, so the
       applied placement is still right.
   * - Drop counter saturation constant (top)
     - The counter would need about 64,500 dropped records.
   * - Envelope FIFO ``write_ready`` stuck at 1, envelope capture enable
       inverted (top)
     - The core takes every envelope word as it arrives, so the FIFO never
       fills and never holds two words.
   * - Pointer synchronizer stage and search edge detect not reset (top)
     - They keep clocking through the chip reset, which lasts at least 60 ns,
       so they are cleared before the reset is released.
   * - Search first-flag register not reset (top, control)
     - Its value is read only together with a register that is reset.
   * - Template store data enable stuck at 1 (partition)
     - The store's clock gate passes an edge only on a write, so the data
       enable adds nothing.
   * - Formatter ``track_free`` term inverted, formatter ``early_snapshot``
       held at 0 in ``busy`` (partition, control)
     - Not analysed.

Own checks after layout
-----------------------

Sign-off judges the layout, timing and the benches. A few targets of the
specification are measured by the project's own scripts instead, each of
which prints a ``RESULT`` line and fails when it can't run. ``make
own-checks`` runs them all.

.. list-table::
   :header-rows: 1

   * - Script
     - Key
     - What it checks
     - Seen failing on
   * - ``scripts/scan_shift.py``
     - ``scan_shift``
     - Flushes a marker and then a pattern of twice the length through every
       chain of the routed netlists (8 in the partition, 48 at the chip with
       the partitions inside), with the flow's chain lengths and every scan
       flop on exactly one chain. Verilator, two-state, no delays.
     - a copy of the netlist with one chain cut (``--cut``)
   * - ``scripts/check_area.py``
     - ``utilization``, ``channel_width``
     - Cells and SRAMs over the partition's core, 51.0% to 53.0%. The west
       channel and the gaps between partitions, at most 50 um.
     - tighter limits, a top with one partition moved 15 um, a damaged
       database
   * - ``scripts/clock_tree_report.tcl``
     - ``insertion_delay_skew``
     - Insertion and skew per domain on the flat chip with both levels'
       extracted parasitics, slow corner, against 2.7 and 0.5 ns at the top
       and 4.6 and 0.6 ns for ``ch_clk`` through the partition.
     - a tightened limit
   * - ``scripts/flat_timing.tcl``
     - ``flat_timing``
     - Setup and hold across the hierarchy with both netlists and SPEF, slow
       and fast, both modes.
     - an unrouted database with no parasitics to extract
   * - ``scripts/pulse_width.tcl``
     - ``pulse_width``
     - Minimum pulse width at every register and SRAM clock pin, and that no
       such pin went unchecked.
     - parasitics with one partition's nets removed

The flat scripts join the two levels' SPEF at the partition pins, because
``read_spef -path`` lost every net that crosses a partition pin in this
OpenROAD build. The kit's extraction rules have one corner, so slow and fast
share one extraction there, while sign-off scales capacitance by 1.12 and 0.88.
