Pitcairn-DCR interface
======================

This is what a user of Pitcairn-DCR sees at its ports and registers. The
internal structure and the reasons behind it are in the plan. Every number that
a testbench needs is given here once.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 133.3 MHz (7.5 ns). Coarse search, crossings on the core side, stream output.
   * - ``cfg_clk``
     - in
     - 66.7 MHz (15 ns), synchronous to ``core_clk`` with rising edges aligned. AXI4-Lite and registers.
   * - ``ch_clk0`` to ``ch_clk3``
     - in
     - 133.3 MHz +/-100 ppm, one per channel ADC, asynchronous to each other and to ``core_clk``.
   * - ``rst_n``
     - in
     - Chip reset, active low. Asserted asynchronously, released synchronously in every domain.

``rst_n`` must be held low for at least 4 cycles of ``cfg_clk`` (60 ns). That
length covers the three-stage synchronizer of the slowest clock plus one cycle
of margin. Every domain but the channel partitions is released within 4 cycles
of its own clock after ``rst_n`` rises. A partition is released later, through
the restart sequence (see Frames and samples).

Ports
-----

N is the channel number, 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``feN_sample``
     - in
     - 24
     - ``ch_clkN``
     - Sample pair. Even sample in [11:0], odd sample in [23:12], two's complement. One pair is taken every cycle, with no valid and no stall.
   * - ``feN_frame``
     - in
     - 1
     - ``ch_clkN``
     - High with the first pair of a frame. A frame is 1,336 pairs (2,672 samples).
   * - ``feN_phase0``
     - out
     - 10
     - ``ch_clkN``
     - Phase command of echo 0 (surface). Unsigned, 512 after reset.
   * - ``feN_phase1``
     - out
     - 10
     - ``ch_clkN``
     - Phase command of echo 1 (sub-surface). Unsigned, 512 after reset.
   * - ``s_axil_*``
     - 
     - 
     - ``cfg_clk``
     - AXI4-Lite slave: ``awaddr[11:0]``, ``awvalid``, ``awready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``, ``bvalid``, ``bready``, ``araddr[11:0]``, ``arvalid``, ``arready``, ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``, ``rready``.
   * - ``m_axis_tdata``
     - out
     - 32
     - ``core_clk``
     - AXI4-Stream result words.
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - ``tlast`` marks the last word of a record.
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - May be low for any time. Sample input never stalls because of it.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - Tied low in normal operation. ``test_mode`` opens every clock gate and holds every asynchronous reset inactive.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 48
     - 
     - Scan chains, 25 MHz shift. Bits [31:0] are the partitions' chains (8 each, channel 0 in [7:0]), bits [47:32] the top's own. ``scan_out`` is low while ``test_mode`` is low.

Frames and samples
------------------

The first pair after ``feN_frame`` is pair 0 of a frame, and sample ``n`` of a
frame is the even sample of pair ``n/2`` when ``n`` is even and the odd sample
otherwise. After a restart or a chip reset the channel's partition takes its
first pair at the 11th or 12th rising edge of ``ch_clkN`` after the write's
response or the rise of ``rst_n``. Samples are ignored until the first
``feN_frame`` from then on, which starts the channel's frame 0, and the frame
number then counts frames modulo 65,536. The front-end must send ``feN_frame``
every 1,336 pairs. Other spacings are outside this specification; the frame
counter then simply restarts at each marker.

Operation
---------

After the chip reset every channel runs with both echoes disabled. Firmware
loads the templates while the echoes are disabled, then stops the channel,
writes its settings with the echo enables set, and restarts it. Each run of a
channel then goes through these phases:

1. The coarse search sums the envelope of ``N`` frames (``SEARCH.FRAMES``),
   starting with the first frame after the restart, and picks peaks.
2. The placement is applied at the start of the second frame after the last
   searched frame. The frame in between, in which the profile is scanned, is
   not searched. If the search places nothing, it runs again over the ``N``
   frames that follow that frame. Once anything is placed the search ends for
   this run, even if only one echo was placed.
3. From the placement frame on, each placed echo runs one window pass per
   frame, updates its phase command, and adds its span into its bins. One
   tracking record is sent per frame.
4. Each group of 16 bins is sent as a bin record after ``A`` frames
   (``ACCUM.FRAMES``) and then starts again. The first records of the groups
   are staggered over four frames (see Span bins).

For example, with ``N`` = 1 a channel restarted in frame 9 of the front-end's
count has its first full frame in frame 10, searched in frame 10, placed from
frame 12, and with ``A`` = 4 sends its first bin records after frames 12, 13,
14 and 15, a quarter of the groups each time.

Stop and restart
~~~~~~~~~~~~~~~~

Writing ``CTRL.STOP`` = 1 stops a channel. Times after a write count from its
response, the cycle in which ``bvalid`` rises. The channel finishes its open
window pass, its tracking record and a bin record in progress, its crossings
drain, its clock gate closes and its partition is held in reset.
``STATUS.STOPPED`` then reads 1. Up to the last two words of a record that has
started can still wait at the stream port at that time. They leave, ahead of any
later record, when the stream takes them. A window pass whose first pair is
taken by the 3rd rising edge of ``ch_clkN`` after the write still runs, and one
whose first pair is taken at the 5th edge or later does not start. A frame in
which the stop kept a window pass from starting sends no tracking record. A stop
finishes within 1,500 cycles of ``ch_clkN`` plus the time that the stream is
stalled. Writing ``CTRL.STOP`` = 0 restarts it: the gate opens, the reset is
released after 4 cycles and ``STATUS.STOPPED`` reads 0 within 40 cycles of
``cfg_clk`` after the write. The coarse search is armed again by the write, and
the channel starts over from its next full frame, with its trackers unplaced,
its phase commands at 512 and its bins empty. Templates survive a stop. Other
channels never pause.

Templates have no reset. They keep their taps through a stop and through a chip
reset, as long as the supply stays on, so firmware reloads them only after
power-up. After a restart write, ``STOPPED`` reads 1 for at least 11 cycles of
``ch_clkN`` (the request's synchronizer, the 4-cycle wait before the reset is
released and the 5 cycles of its release), so a restart can never be seen as
complete before the partition is out of reset.

Coarse search
~~~~~~~~~~~~~

Each envelope value is the mean magnitude of 16 samples, ``floor(sum(min(|x|,
2047)) / 16)``, so a frame has 167 envelope bins. The search adds the envelope
of ``N`` frames into 167 profile bins of 16 bits. Bin ``b`` is a local maximum
when ``v[b] >= v[b-1]`` and ``v[b] > v[b+1]``, where bins outside 0 to 166 count
as lower than any value. A maximum is a candidate when ``v[b] >=
SEARCH_THRESHOLD``. The first peak is the strongest candidate, and the second is
the strongest other candidate at least ``SEARCH.DISTANCE`` bins away from the
first. Ties go to the lower bin. A flat top therefore resolves to its last bin.
The position of a peak is ``b * 16 + 8``.

When both echoes are enabled and two peaks are found, echo 0 is placed at the
earlier one and echo 1 at the later one. Otherwise the first peak goes to the
lowest enabled echo and the other echo stays unplaced. Without a candidate or
without an enabled echo nothing is placed. The position reported in the
tracking record is ``p`` itself. The clamps below move only the window and the
span.

Window tracker and steer loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An echo placed at position ``p`` has the window start pair ``W = clamp(p/2 - 16,
d, 1304 - d)``, with ``d`` the dither offset in pairs. The window pass takes
pairs ``W + d`` to ``W + d + 31`` of every frame. In its first 16 cycles (early
half) it uses the pairs ``2d`` cycles older, so with ``t[k]`` the template tap
and ``x[n]`` sample ``n`` of the frame::

    early = sum over k = 0..31  of t[k] * x[2W - 2d + k]
    late  = sum over k = 32..63 of t[k] * x[2W + 2d + k]

Both sums are exact (29 bits, signed). At the end of the pass the loop filter
computes, with ``s`` = ``ECHO.ERR_SHIFT``, ``kp`` = ``GAIN.KP`` and ``ki`` =
``GAIN.KI``::

    e     = clamp((late - early) >> s, -32768, 32767)      arithmetic shift
    integ = clamp(integ + e * ki, -8388608, 8388607)       integ is 0 after reset
    phase = clamp(512 + ((integ + e * kp) >> 14), 0, 1023)   arithmetic shift

and ``feN_phaseE`` takes the new value. A pulse that is symmetric about the
point between samples ``p - 1`` and ``p`` gives ``early = late`` for a
symmetric template, so the command does not move. The new command is at the
output port at most 11 cycles after the last pair of the pass is at the input port.

Span bins
~~~~~~~~~

An echo placed at ``p`` has the span start pair ``S = clamp(p/2 - 128, 0,
1080)``. Its 512 bins hold samples ``2S`` to ``2S + 511`` of the frame, bin
``j`` for sample ``2S + j``, each summed into 24 bits over its record's frames. The
bins form 32 groups of 16 (group ``g`` holds bins ``16g`` to ``16g + 15``).
Every group starts at the placement frame ``P``. Group ``g`` completes its
first record after ``A - (g mod 4)`` frames, with frame ``P + A - 1 - (g mod
4)``, and every later record after ``A`` frames. So at most a quarter of the
groups complete in any one frame, and their records spread over the stream. A
complete group's record is queued and the group takes no new frames until the record
has left the channel. It starts again, from zero, with the first span that
reaches its bins after that, which can be before the record reaches the port.
A record therefore holds consecutive frames, ending with the frame named in
its header. For example, with ``A`` = 4 the first records of groups 0, 1, 2
and 3 hold frames ``P`` to ``P + 3``, ``P + 2``, ``P + 1`` and ``P``. On a free
stream (``m_axis_tready`` high) no group misses a frame, so each record ends
exactly ``A`` frames after the group's previous one. A stream slower than the
records cannot take them all. Each channel then serves its complete groups in
echo and group order, so the groups served last (echo 1's higher-numbered
groups) wait while the others keep their rate, and their wait has no bound. For
example, four channels tracking both echoes with ``A`` = 4 send 1,120 words per
frame (8 + 16 x 17 each), and a stream that takes half of the words takes 668.

Records
-------

Every record starts with a header word. Bits [31:30] give its type and bits
[29:28] the channel. Words are sent in the order below, ``tlast`` with the last.

Tracking record (type 0, 8 words), one per frame from the placement frame on:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [31:30] = 0, [29:28] channel, [27] echo 1 placed, [26] echo 0 placed, [15:0] frame number
     - Header
   * - 1
     - [25:16] phase command after this frame, [11:0] position ``p``
     - Echo 0
   * - 2
     - [31:0] ``early``, sign-extended
     - Echo 0
   * - 3
     - [31:0] ``late``, sign-extended
     - Echo 0
   * - 4 to 6
     - as 1 to 3
     - Echo 1
   * - 7
     - [15:0] tracking records dropped since the channel's reset, stopping at 65,535
     - Drop count

An unplaced echo has zero in its three words except the phase command, which
stays 512. Unused bits are zero.

Bin record (type 1, 17 words):

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [31:30] = 1, [29:28] channel, [27] echo, [26:22] group, [15:0] last frame number
     - Header
   * - 1 to 16
     - [31:0] bin ``16g + i - 1``, sign-extended from 24 bits
     - Bins

Record order
~~~~~~~~~~~~

Within a channel, a tracking record is sent ahead of any bin record that has
not started. Bin records of one channel go in order of echo and group among the
groups that are complete. Each channel passes its words to the stream through a
crossing FIFO of 16 words, and a word has left the channel once that FIFO has
taken it. A tracking record that finds the previous one still waiting is
dropped and counted in word 7 of the next record that is sent. Word 7 holds the
count at the time word 6 of its own record leaves the channel, so a record that
waited also counts the drops made while it waited.

The stream takes one whole record at a time from the four channels in
round-robin order, so records of different channels never interleave. The order
between channels is otherwise free. When none of the channel's earlier words
still wait, a complete record takes part in the round robin within these times:

- a tracking record within 16 cycles of ``ch_clkN`` after the last pair of its
  frame's last window pass is taken;
- a tracking record whose frame's last pass ends on pair 1,326 or later is
  taken with pair 12 of the next frame instead, and takes part within 6 cycles
  after that pair;
- a bin record within 10 cycles after the last pair of its echo's span
  (``S + 255``) in the frame in which its group completes.

Registers
---------

Addresses are byte addresses on the AXI4-Lite port. Bits [1:0] of the address
are ignored. Channel N's registers lie at ``0x100 + 0x20 * N``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - R
     - 0x44435231
     - Identification
   * - 0x004
     - ``STOPPED``
     - R
     - 0xF
     - [3:0] ``STATUS.STOPPED`` of the four channels
   * - ch + 0x00
     - ``CTRL``
     - RW
     - 0
     - [0] ``STOP``
   * - ch + 0x04
     - ``STATUS``
     - R
     - 1
     - [0] ``STOPPED``, [1] echo 0 placed, [2] echo 1 placed
   * - ch + 0x08
     - ``ECHO``
     - RW, settings
     - 0x00000820
     - [0] echo 0 enable, [1] echo 1 enable, [6:4] ``DITHER`` (pairs, 0 to 7), [11:8] ``ERR_SHIFT``
   * - ch + 0x0C
     - ``GAIN``
     - RW, settings
     - 0x00000410
     - [7:0] ``KP``, [15:8] ``KI``, unsigned
   * - ch + 0x10
     - ``ACCUM``
     - RW, settings
     - 4
     - [12:0] ``FRAMES`` (``A``), 4 to 4,096
   * - ch + 0x14
     - ``SEARCH``
     - RW, settings
     - 0x00000801
     - [5:0] ``FRAMES`` (``N``), 1 to 32, [15:8] ``DISTANCE`` in bins
   * - ch + 0x18
     - ``SEARCH_THRESHOLD``
     - RW, settings
     - 64
     - [15:0] lowest profile value of a candidate peak
   * - 0x800 + 0x200 * N + 0x100 * E + 4 * k
     - template tap ``k`` of echo ``E``
     - W
     - none
     - [11:0] signed tap, ``k`` = 0 to 63

Reserved bits read as zero and are ignored on writes, and range checks apply
to the field alone (an ``ACCUM`` write of 0x2008 sets ``FRAMES`` to 8). ``CTRL``
and the settings registers read back at any time. ``STATUS`` bits [2:1] are 0
while the channel is stopped or searching, and are set when the search ends, up
to one frame before the placement frame. Offset 0x1C of each channel block,
0x008 to 0x0FF and 0x180 to 0x7FF are outside the map, and all of 0x800 to
0xFFF is template space. Taps are taken from ``wdata[11:0]``.

Responses
~~~~~~~~~

A write is answered OKAY and takes effect, or is answered with an error and
changes nothing. The rules are applied in the order of this table, so the first
row that matches gives the answer:

.. list-table::
   :header-rows: 1

   * - Request
     - Answer
   * - Any access outside the map
     - DECERR (reads return 0)
   * - Write with ``wstrb`` other than 0xF
     - SLVERR
   * - Write to a read-only register, or read of a template address
     - SLVERR (reads return 0)
   * - Write to ``CTRL`` that changes ``STOP`` while ``STOP`` and ``STOPPED`` differ
     - SLVERR
   * - Write to ``CTRL`` that leaves ``STOP`` unchanged
     - OKAY, no effect
   * - Settings write unless ``STOP`` = 1 and ``STOPPED`` = 1
     - SLVERR
   * - Settings write of ``ACCUM.FRAMES`` outside 4 to 4,096, or ``SEARCH.FRAMES`` outside 1 to 32
     - SLVERR
   * - Template write unless ``STOP`` = 0, ``STOPPED`` = 0 and that echo's enable is 0
     - SLVERR
   * - Template write otherwise
     - OKAY once the tap is in the partition's store

Requests that meet
~~~~~~~~~~~~~~~~~~

The port serves one request at a time. When a read and a write are both waiting,
the write goes first, so a read always sees every earlier write. A write is
waiting from the first cycle in which ``awvalid`` or ``wvalid`` is high, and the
port then waits for its other half.

- A template write to an enabled echo is answered SLVERR, whether or not the
  echo is placed, and its correlations are unchanged. A template is complete
  before its echo can be enabled, so a frame never mixes old and new taps.
- A template write right after a restart is answered SLVERR until
  ``STOPPED`` reads 0, so no tap reaches a partition that is in reset.
- A stop written while a restart is in progress (or a restart during a stop) is
  answered SLVERR. The write that started the change is the one that holds.
- A settings write during a stop, before ``STOPPED`` reads 1, is answered SLVERR.
- A placement found by a search that a stop aborted is never applied. The
  search stops at the ``STOP`` write, and the channel discards any placement
  that reaches it from then until its restart is complete.
- A bin record waits for a tracking record that is already queued, and a
  tracking record waits for a bin record that has started.
- In the span, a bin is read and written back two cycles later. Successive
  cycles touch successive bins, so a read and a write never meet on one address.
