# Pitcairn-DCR

Pitcairn-DCR is the four-channel dual-comb ranging engine of a scanning
profilometer, in IHP SG13G2 at 133 MHz. Each channel takes two 12-bit samples
a cycle from its scan head, finds up to two echoes with a coarse search, tracks
each with an early-late correlator that steers the front-end's sample delay
line, and averages 512 samples around each echo. Results leave on AXI4-Stream;
firmware controls the block over AXI4-Lite. The design has two levels: the
channel partition `dcr_channel`, hardened once and placed four times, and the
top `pitcairn_dcr`.

![Routed top (top-v1-eco4), partitions in a row over the south band of port buffers](runs/pitcairn_dcr_route.png)

The specification is `doc/interface.rst` (ports, registers, records) with
`doc/plan.rst` (structure, floorplan, clocks, constraints); the review of the
plan is `doc/design_review.rst` and the test plan `doc/verification.rst`.

## Status

**Release 1.1 is signed off.** One `make signoff` from a clean checkout of `78ec55f`, with
an empty build folder, gave **SIGNOFF PASS** at both levels
(`signoff-channel-8`, `signoff-top-7`), and every own check and every
hand-off constraint check passed (`runs/pass6.rst`). `signoff run --release`
on the same databases gave **SIGNOFF PASS** at both levels
(`release-channel-2`, `release-top-2`). The release is tagged `v1.1`, which
adds only these records (this file and `runs/`) to `78ec55f`, so its build
is that run's. The sign-off and own-check figures below come from that run,
and every row names its run and commit.

**Release 1.2 is in progress and not signed off by a clean run.** The
seventh pass (`runs/pass7.rst`) writes the partition's views from sign-off's
extraction of each corner, runs the own flat checks on sign-off's SPEFs,
gives each SRAM input at the top a tie cell of its own and each split
partition output a diode (antenna), and sizes the nets into synchronizer
first stages (worst slew 1.116 ns in `signoff-top-7`, 0.281 ns in
`signoff-top-10`). The top built that way, `top-v4-eco1` on the unchanged
`channel-eco10`, gave SIGNOFF PASS (`signoff-top-10`: setup +0.467 ns, hold
+0.041 ns, 173.31 mW, IR 0.82%), and its hand-off constraint checks pass.
Every own check passes on it (flat hold +0.041 ns, `core_clk` skew
0.323 ns, `ch_clk` skew 0.520 ns), and the stricter antenna deck finds no
marker on either level's GDS. Still open for 1.2: one `make signoff` from a
clean checkout of the final commit and `signoff run --release` on both
levels. The table
below still gives the release 1.1 figures of `78ec55f`.

The run repeated the fifth pass exactly (`runs/pass5.rst`): the routed DEFs
of the partition and of the top before and after its ECO round have the same
checksums, and every sign-off figure is equal. The fifth pass's top failed
only `record`, which then held the fourth pass's setup figure. The release
`v1.0` (tag on `1779757`, the fourth pass) is superseded by `v1.1`, whose
partition views are written without the constraints' driving cells and
whose top has an ECO round on sign-off's own extraction.

The partition is `channel-eco10` and the top `top-v1-eco4`.

One weakness of `v1.1` is open outside sign-off. A copy of the kit's antenna
deck without its diode credit finds one SRAM input gate at the top at a
cumulative antenna ratio of 216.6 against 200 (`runs/pass6.rst`). Sign-off's
antenna check and the kit's own deck pass. The seventh pass repairs its
cause in the flow (`runs/pass7.rst`).

The RTL is frozen with T = 64, the partition outline at 1,040 x 1,760 um and
the die at 4,360 x 2,180 um (see `doc/plan.rst`, RTL freeze). How the block
is placed, clocked, supplied and driven in the chip is in
`doc/integration.rst`. `signoff/pending` is empty: the cell counts are compared with the
specification's estimates in the table, which are not limits. The top's DRC runs the
kit's main rules and leaves out its extra ones, as sign-off does at a release
over 10,000 cells, with the reason in `signoff/pitcairn_dcr.toml`. The
partition passes the extra rules in its own run.

A figure marked "in no run record" is in no record under `runs/`, so it
stands unconfirmed until a run records it.

| Target | Limit | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| `core_clk` period, func | 7.5 ns (133.3 MHz) | 7.5 ns | signoff-top-7 | 78ec55f | met |
| `cfg_clk` period, func, edges aligned with `core_clk` | 15.0 ns (66.7 MHz) | 15.0 ns, timed together with `core_clk` | signoff-top-7 | 78ec55f | met |
| `ch_clk0` to `ch_clk3` period, func | 7.499 ns (133.3 MHz, +100 ppm) | 7.499 ns | signoff-channel-8, signoff-top-7 | 78ec55f | met |
| Every clock in shift | 40 ns (25 MHz) | 40 ns | signoff-channel-8, signoff-top-7 | 78ec55f | met |
| Setup uncertainty, `core_clk` and `ch_clk` | 0.25 ns | 0.25 ns | signoff-channel-8, signoff-top-7 | 78ec55f | met |
| Setup uncertainty, `cfg_clk` | 0.45 ns | 0.45 ns | signoff-top-7 | 78ec55f | met |
| Hold uncertainty | 0.05 ns | 0.05 ns | signoff-channel-8, signoff-top-7 | 78ec55f | met |
| On-chip variation | 5% | 5% on cells and nets | signoff-channel-8, signoff-top-7 | 78ec55f | met |
| Front-end sample input delay, `ch_clkN` | 3.0 ns | 3.0 ns, setup and hold met | signoff-top-7 | 78ec55f | met |
| Phase command output delay, `ch_clkN` | 3.4 ns | 3.4 ns, setup and hold met | signoff-top-7 | 78ec55f | met |
| AXI4-Stream input and output delay, `core_clk` | 3.75 ns | 3.75 ns, setup and hold met | signoff-top-7 | 78ec55f | met |
| AXI4-Lite input and output delay, `cfg_clk` | 8.25 ns | 8.25 ns, setup and hold met | signoff-top-7 | 78ec55f | met |
| Insertion delay, `core_clk` | 2.7 ns | 2.361 ns | own `insertion_delay_skew`, top-v1-eco4 with channel-eco10 | 78ec55f | met |
| Insertion delay, `cfg_clk` | 2.7 ns | 1.660 ns | own `insertion_delay_skew`, top-v1-eco4 with channel-eco10 | 78ec55f | met |
| Insertion delay, `ch_clk` through the partition | 4.6 ns | 3.438 to 4.129 ns | own `insertion_delay_skew`, top-v1-eco4 with channel-eco10 | 78ec55f | met |
| Skew, `core_clk` | 0.5 ns | 0.444 ns | own `insertion_delay_skew`, top-v1-eco4 with channel-eco10 | 78ec55f | met |
| Skew, `cfg_clk` | 0.5 ns | 0.219 ns | own `insertion_delay_skew`, top-v1-eco4 with channel-eco10 | 78ec55f | met |
| Skew, `ch_clk` through the partition | 0.6 ns | 0.490 ns in every channel | own `insertion_delay_skew`, top-v1-eco4 with channel-eco10 | 78ec55f | met |
| Recovery and removal, slow corner with OCV | 0 | met at both levels (sign-off's recovery and removal items; the figures are in its reports, in no run record) | signoff-channel-8, signoff-top-7 | 78ec55f | met |
| Recovery and removal, fast corner with OCV | 0 | met at both levels, no figure recorded | signoff-channel-8, signoff-top-7 | 78ec55f | met |
| Steer loop latency, port to port | 12 cycles | 10 | bench `test=workload` in signoff-channel-8, signoff-top-7 | 78ec55f | met |
| Throughput over four channels | 8 samples per cycle | 8.000 | bench `test=workload` in signoff-channel-8, signoff-top-7 | 78ec55f | met |
| Acceptance run length | 40,000 core cycles | 39,000 | case file of `test=acceptance`; every bench run within 40,000 by sign-off's goal in signoff-top-7 | 651bc93 | met |
| Acceptance stops and restarts per channel | at least 5, at random phase, under full load | 5, 5, 6 and 8 (channels 0 to 3) planned by the case file; the bench's count (its `INFO chN: S stops, R restarts` line) is in no run record | bench `test=acceptance` | 651bc93 | met by the schedule |
| Acceptance results against the model | running channels bit for bit, restarted ones from their first full frame | `BENCH PASS` | bench `test=acceptance` in signoff-channel-8, signoff-top-7 | 78ec55f | met |
| Coverage, lines / branches | 90% / 90% | partition 98.7% / 97.1%, top 97.9% / 96.5% | signoff-channel-8, signoff-top-7 | 78ec55f | met |
| Mutants | 26 of 30 and 14 of 20 | partition 29 of 30 and 18 of 20, top 26 of 30 and 16 of 20 | signoff-channel-8, signoff-top-7 | 78ec55f | met |
| Gate simulation, three random starts and all ones | all runs pass | 22 of 22 at each level | signoff-channel-8, signoff-top-7 | 78ec55f | met |
| Setup, func and shift, slow, extracted | 0 | partition +0.464 ns, top +0.586 ns | signoff-channel-8, signoff-top-7 | 78ec55f | met |
| Hold, every mode and corner | 0 | partition +0.076 ns, top +0.034 ns | signoff-channel-8, signoff-top-7 | 78ec55f | met |
| Flat timing, both levels with SPEF, both modes and corners | 0 | setup +0.438 ns, hold +0.045 ns (fast), boundary hold +0.162 ns | own `flat_timing`, top-v1-eco4 with channel-eco10 | 78ec55f | met |
| Minimum pulse width at register and SRAM clock pins | no violation | none, worst +3.28 ns | own `pulse_width`, top-v1-eco4 with channel-eco10 | 78ec55f | met |
| Slew, capacitance, fanout, port buffers | library and specification limits | all met at both levels; top worst capacitance 285.1 fF (300), fanout 8 (8) | signoff-channel-8, signoff-top-7 | 78ec55f | met |
| Partition utilization | 52% | 52.5% (own `utilization`, passing range 51% to 53%) | own `utilization`, channel-eco10 | 78ec55f | met |
| Plain channels between partitions | 50 um | 40 um | own `channel_width`, top-v1-eco4 | 78ec55f | met |
| Static IR drop, partition, VDD | 1.5% | 0.11% | signoff-channel-8 | 78ec55f | met |
| Static IR drop, partition, VSS | 1.5% | 0.11% | signoff-channel-8 | 78ec55f | met |
| Static IR drop, top, VDD | 1.5% | 0.82% | signoff-top-7 | 78ec55f | met |
| Static IR drop, top, VSS | 1.5% | 0.82% | signoff-top-7 | 78ec55f | met |
| Static IR drop per rail, both levels added | 3% | VDD 0.93%, VSS 0.93% (sums of the rows above) | signoff-channel-8, signoff-top-7 | 78ec55f | met |
| Die outline, fixed at RTL freeze | 4,360 x 2,180 um (9,504,800 um2) | 9,504,800 um2 | signoff-top-7 | 78ec55f | met |
| Aspect ratio | about 2:1 | 2.00 | signoff-top-7 | 78ec55f | met |
| Partition outline, fixed at RTL freeze | 1,040 x 1,760 um (1,830,400 um2) | 1,830,400 um2 | signoff-channel-8 | 78ec55f | met |
| Pin sides | partitions in a row on the south edge with the front-end buses in channel order, AXI4-Lite and AXI4-Stream north, clocks and reset mid-west | as specified | own floorplan check, top-v1-eco4 floorplan | 78ec55f | met |
| Layers | partitions Metal1 to Metal5 and TopMetal1, the top adds TopMetal2 | signals on Metal2 to Metal5, supply pins on TopMetal1 (partition) and TopMetal2 (top) | signoff-channel-8, signoff-top-7 | 78ec55f | met |
| DRC, partition | no marker | none, 862 rules | signoff-channel-8 | 78ec55f | met |
| LVS, partition | clean | clean | signoff-channel-8 | 78ec55f | met |
| DRC, top | no marker | none on the 590 main rules; the extra rules are left out, as at any release over 10,000 cells | signoff-top-7 | 78ec55f | met |
| LVS, top | clean | clean, with the partition taken from its passing run | signoff-top-7 | 78ec55f | met |
| Antenna | clean | none at either level | signoff-channel-8, signoff-top-7 | 78ec55f | met |
| Scan shift through every chain | all pass | 8 partition and 48 chip chains pass | own `scan_shift`, channel-eco10 and top-v1-eco4 | 78ec55f | met |
| Cells per partition, synthesized without ABC buffers | estimate 18,000; corrected plan 28,600 | 28,580 | channel-p7 | a0a2e40 (record) | over the estimate, at the corrected plan |
| Cells per partition, synthesized, sign-off count | 54,000 (1.5 x 36,000) | 30,535 (28,508 without buffers and ties) | signoff-channel-8 | 78ec55f | met |
| Cells per partition, placed |  | 34,842 (flow report, fill cells aside) | channel-eco10 | 78ec55f | recorded |
| Cells at the top without the partitions, synthesized without ABC buffers | estimate 14,000; corrected plan 27,100 | 27,092 | top-p9 | a0a2e40 (record) | over the estimate, at the corrected plan |
| Cells at the top, synthesized, sign-off count | 42,000 (1.5 x 28,000) | 29,528 (27,043 without buffers and ties) | signoff-top-7 | 78ec55f | met |
| Cells at the top, placed |  | 37,296 standard cells (flow report of the ECO round, fill cells aside) | top-v1-eco4 | 78ec55f | recorded |
| Placed cells, whole chip | about 86,000 | 176,664 (4 x 34,842 + 37,296) | channel-eco10, top-v1-eco4 | 78ec55f | over the estimate |
| SRAMs | 20 | 20: 16 of 256x32 in the partitions, 4 of 256x16 at the top | signoff-top-7 | 78ec55f | met |
| Sign-off verdict, partition | SIGNOFF PASS | SIGNOFF PASS | signoff-channel-8 | 78ec55f | met |
| Sign-off verdict, top | SIGNOFF PASS | SIGNOFF PASS | signoff-top-7 | 78ec55f | met |

The template length stays at 64 taps. It is the only length from 32 to 96 whose
early and late halves are each one 16-cycle half-period of the dither, which a
centred symmetric pulse needs to give zero error. The cell counts are above the
plan's estimates; the plan's Size section gives the corrected plan by unit.

The steer-loop latency is held by sign-off's own goal on the bench figure, so
the project has no script of its own for it. The acceptance run's length is
set by its case file, which ends at 39,000 core cycles. The 29,132 cycles
that sign-off records as `bench_cycles` are the workload run's.

## Use

The project needs the machine's tools on `PATH`: `signoff` (the sign-off
command, which judges what the project builds), OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3, with the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. Results go to
`build/`.

| Command | What it does |
|---|---|
| `make test` | The CI test: model tests, four-state check, template reset check, lock, design, bench, mutants and coverage, the partition through global placement with its floorplan and scan checks, and `signoff --early` on both levels |
| `make model` | Unit tests of the reference model |
| `make cases` | Writes the bench's case files from the model |
| `make bench` | The bench through `signoff` |
| `make xcheck` | Icarus four-state check of the control outputs after reset |
| `make template-reset` | Icarus check that a chip reset during a template tap write changes no other tap |
| `make -f flow/flow.mk channel-abstract` | Builds the partition to GDS, runs its nine ECO rounds (the last three on sign-off's own extraction), extracts it with `signoff --only parasitics` and writes its views, one corner a session, each from that corner's SPEF |
| `make -f flow/flow.mk top-final` | Builds the top around the partition's views |
| `make -f flow/flow.mk top-eco` | The top's ECO round on sign-off's own extraction of the routed top |
| `make -f flow/flow.mk handoff` | Hand-off views of both levels in `build/handoff/`, after a sign-off run of each: GDS, LEF, Liberty per corner, sign-off's netlist and its SPEF per corner, and stand-alone constraints of each mode, read back in OpenSTA |
| `make signoff` | Everything above from a clean checkout: both levels to GDS with their ECO rounds, the supply feed points, `signoff` on the partition beside the top's build, then on the top, the hand-off views and the project's own checks |
| `make own-checks` | The own checks alone: scan shift, utilization and channel width, insertion delay and skew, flat timing, pulse width |
| `openroad -exit -no_init scripts/sync_slew.tcl` | After `make signoff`: the slew at every synchronizer first stage that sign-off's crossing report names, on its slow extraction of the top (a report, not a check) |
| `python3 scripts/compare_views.py OLD.lib NEW.lib` | The largest change of each port group's arcs between two timing views |

`.ci/run` installs what CI uses and runs `make test`.
