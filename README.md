# Pitcairn-DCR

Pitcairn-DCR is the four-channel dual-comb ranging engine of a scanning
profilometer, in IHP SG13G2 at 133 MHz. Each channel takes two 12-bit samples
a cycle from its scan head, finds up to two echoes with a coarse search, tracks
each with an early-late correlator that steers the front-end's sample delay
line, and averages 512 samples around each echo. Results leave on AXI4-Stream;
firmware controls the block over AXI4-Lite. The design has two levels: the
channel partition `dcr_channel`, hardened once and placed four times, and the
top `pitcairn_dcr`.

![Routed top (top-b4), partitions in a row over the south band of port buffers](runs/pitcairn_dcr_route.png)

The specification is `doc/interface.rst` (ports, registers, records) with
`doc/plan.rst` (structure, floorplan, clocks, constraints); the review of the
plan is `doc/design_review.rst` and the test plan `doc/verification.rst`.

## Status

Both levels were rebuilt from an empty build folder in this pass
(`runs/rebuild_pass4.rst`) and are routed to GDS. The RTL is frozen with
T = 64, the partition outline at 1,040 x 1,760 um and the die at
4,360 x 2,180 um (see `doc/plan.rst`, RTL freeze). How the block is placed,
clocked, supplied and driven in the chip is in `doc/integration.rst`.

The routed partition is run `channel-eco10`: the flow's route and nine
scripted ECO rounds. The rebuild did not reproduce the third pass's
partition, and the last three rounds repair on sign-off's own extraction,
buffer size-1 gates on long wires under a 1.0 ns slew limit, and move
register clock pins that stood far from their driver or one stage early on
an upper tree node to a leaf. Its whole run `signoff-channel-6` ended
**SIGNOFF PASS**: every check passed, DRC on all 862 of the kit's rules and
LVS among them.

The routed top is run `top-b4`, on the second top floorplan
(`runs/top_floorplan2.rst`) and the views of `channel-eco10`. The tree step
now clones every clock buffer over the fanout limit and moves stray
registers on branching nodes to a leaf, the global route step reads Metal5
at its extracted capacitance and splits partition outputs with more than
eight gates, and capacitance is repaired to 35% under the limit. Its whole
run `signoff-top-4`, after the partition's, ended **SIGNOFF PASS**: every
check passed, LVS and levels with the partition taken from its passing run.
Its hold margin is thin: +0.008 ns at sign-off and +0.015 ns in the own flat
timing, both at the fast corner.

Both levels then passed `signoff run --release` (`release-channel-1` and
`release-top-1`, SIGNOFF PASS, the top's record within 2% of
`runs/signoff.csv`), and the release is tagged `v1.0`. Every own check passes
(scan shift, utilization and channel width, insertion delay and skew, flat
timing in both modes and corners, pulse width). `signoff/pending` holds only
the cell estimates, which are the specification's estimates and not a limit:
the measured counts are above them and at the corrected plan in
`doc/plan.rst`, Size. The hand-off views of both levels were written from
these databases and sign-off's netlists and extraction, and their stand-alone
constraints read clean in OpenSTA in both modes at both corners.

The figures below come from the databases built by the scripts of commit
`cdfb3dc` (partition, its last round) and `7c23154` (top), and the Commit
column names them. `make` builds the same steps from the committed files;
the figures come from those steps run one after another in this pass, not
from one `make signoff` invocation. The top's DRC runs the kit's main rules
and leaves out its extra ones, as sign-off does at a release over 10,000
cells, with the reason in `signoff/pitcairn_dcr.toml`. The partition, which
holds four fifths of the chip's cells, passes the extra rules in its own run.

A figure marked "in no run record" is in no record under `runs/`, so it
stands unconfirmed until a run records it.

| Target | Limit | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| `core_clk` period, func | 7.5 ns (133.3 MHz) | 7.5 ns | signoff-top-4 | 7c23154 | met |
| `cfg_clk` period, func, edges aligned with `core_clk` | 15.0 ns (66.7 MHz) | 15.0 ns, timed together with `core_clk` | signoff-top-4 | 7c23154 | met |
| `ch_clk0` to `ch_clk3` period, func | 7.499 ns (133.3 MHz, +100 ppm) | 7.499 ns | signoff-channel-6, signoff-top-4 | cdfb3dc, 7c23154 | met |
| Every clock in shift | 40 ns (25 MHz) | 40 ns | signoff-channel-6, signoff-top-4 | cdfb3dc, 7c23154 | met |
| Setup uncertainty, `core_clk` and `ch_clk` | 0.25 ns | 0.25 ns | signoff-channel-6, signoff-top-4 | cdfb3dc, 7c23154 | met |
| Setup uncertainty, `cfg_clk` | 0.45 ns | 0.45 ns | signoff-top-4 | 7c23154 | met |
| Hold uncertainty | 0.05 ns | 0.05 ns | signoff-channel-6, signoff-top-4 | cdfb3dc, 7c23154 | met |
| On-chip variation | 5% | 5% on cells and nets | signoff-channel-6, signoff-top-4 | cdfb3dc, 7c23154 | met |
| Front-end sample input delay, `ch_clkN` | 3.0 ns | 3.0 ns, setup and hold met | signoff-top-4 | 7c23154 | met |
| Phase command output delay, `ch_clkN` | 3.4 ns | 3.4 ns, setup and hold met | signoff-top-4 | 7c23154 | met |
| AXI4-Stream input and output delay, `core_clk` | 3.75 ns | 3.75 ns, setup and hold met | signoff-top-4 | 7c23154 | met |
| AXI4-Lite input and output delay, `cfg_clk` | 8.25 ns | 8.25 ns, setup and hold met | signoff-top-4 | 7c23154 | met |
| Insertion delay, `core_clk` | 2.7 ns | 2.403 ns | own `insertion_delay_skew`, top-b4 with channel-eco10 | cdfb3dc, 7c23154 | met |
| Insertion delay, `cfg_clk` | 2.7 ns | 1.629 ns | own `insertion_delay_skew`, top-b4 with channel-eco10 | cdfb3dc, 7c23154 | met |
| Insertion delay, `ch_clk` through the partition | 4.6 ns | 3.443 to 4.110 ns | own `insertion_delay_skew`, top-b4 with channel-eco10 | cdfb3dc, 7c23154 | met |
| Skew, `core_clk` | 0.5 ns | 0.412 ns | own `insertion_delay_skew`, top-b4 with channel-eco10 | cdfb3dc, 7c23154 | met |
| Skew, `cfg_clk` | 0.5 ns | 0.204 ns | own `insertion_delay_skew`, top-b4 with channel-eco10 | cdfb3dc, 7c23154 | met |
| Skew, `ch_clk` through the partition | 0.6 ns | 0.490 ns (channels 0 to 2), 0.541 ns (channel 3) | own `insertion_delay_skew`, top-b4 with channel-eco10 | cdfb3dc, 7c23154 | met |
| Recovery and removal, slow corner with OCV | 0 | met at both levels (sign-off's recovery and removal items; the figures are in its reports, in no run record) | signoff-channel-6, signoff-top-4 | cdfb3dc, 7c23154 | met |
| Recovery and removal, fast corner with OCV | 0 | met at both levels, no figure recorded | signoff-channel-6, signoff-top-4 | cdfb3dc, 7c23154 | met |
| Steer loop latency, port to port | 12 cycles | 10 | bench `test=workload` in signoff-channel-6, signoff-top-4 | cdfb3dc, 7c23154 | met |
| Throughput over four channels | 8 samples per cycle | 8.000 | bench `test=workload` in signoff-channel-6, signoff-top-4 | cdfb3dc, 7c23154 | met |
| Acceptance run length | 40,000 core cycles | 39,000 | case file of `test=acceptance`; every bench run within 40,000 by sign-off's goal in signoff-top-4 | 651bc93 | met |
| Acceptance stops and restarts per channel | at least 5, at random phase, under full load | 5, 5, 6 and 8 (channels 0 to 3) planned by the case file; the bench's count (its `INFO chN: S stops, R restarts` line) is in no run record | bench `test=acceptance` | 651bc93 | met by the schedule |
| Acceptance results against the model | running channels bit for bit, restarted ones from their first full frame | `BENCH PASS` | bench `test=acceptance` in signoff-channel-6, signoff-top-4 | cdfb3dc, 7c23154 | met |
| Coverage, lines / branches | 90% / 90% | partition 98.7% / 97.1%, top 97.9% / 96.5% | signoff-channel-6, signoff-top-4 | cdfb3dc, 7c23154 | met |
| Mutants | 26 of 30 and 14 of 20 | partition 29 of 30 and 18 of 20, top 26 of 30 and 16 of 20 | signoff-channel-6, signoff-top-4 | cdfb3dc, 7c23154 | met |
| Gate simulation, three random starts and all ones | all runs pass | 22 of 22 at each level | signoff-channel-6, signoff-top-4 | cdfb3dc, 7c23154 | met |
| Setup, func and shift, slow, extracted | 0 | partition +0.464 ns, top +0.381 ns | signoff-channel-6, signoff-top-4 | cdfb3dc, 7c23154 | met |
| Hold, every mode and corner | 0 | partition +0.076 ns, top +0.008 ns | signoff-channel-6, signoff-top-4 | cdfb3dc, 7c23154 | met |
| Flat timing, both levels with SPEF, both modes and corners | 0 | setup +0.429 ns, hold +0.015 ns (fast), boundary hold +0.082 ns | own `flat_timing`, top-b4 with channel-eco10 | cdfb3dc, 7c23154 | met |
| Minimum pulse width at register and SRAM clock pins | no violation | none, worst +3.29 ns | own `pulse_width`, top-b4 with channel-eco10 | cdfb3dc, 7c23154 | met |
| Slew, capacitance, fanout, port buffers | library and specification limits | all met at both levels; top worst capacitance 276.8 fF (300), fanout 8 (8) | signoff-channel-6, signoff-top-4 | cdfb3dc, 7c23154 | met |
| Partition utilization | 52% | 52.5% (own `utilization`, passing range 51% to 53%) | own `utilization`, channel-eco10 | cdfb3dc | met |
| Plain channels between partitions | 50 um | 40 um | own `channel_width`, top-b4 | 7c23154 | met |
| Static IR drop, partition, VDD | 1.5% | 0.11% | signoff-channel-6 | cdfb3dc | met |
| Static IR drop, partition, VSS | 1.5% | 0.11% | signoff-channel-6 | cdfb3dc | met |
| Static IR drop, top, VDD | 1.5% | 0.81% | signoff-top-4 | 7c23154 | met |
| Static IR drop, top, VSS | 1.5% | 0.82% | signoff-top-4 | 7c23154 | met |
| Static IR drop per rail, both levels added | 3% | VDD 0.92%, VSS 0.93% (sums of the rows above) | signoff-channel-6, signoff-top-4 | cdfb3dc, 7c23154 | met |
| Die outline, fixed at RTL freeze | 4,360 x 2,180 um (9,504,800 um2) | 9,504,800 um2 | signoff-top-4 | 7c23154 | met |
| Aspect ratio | about 2:1 | 2.00 | signoff-top-4 | 7c23154 | met |
| Partition outline, fixed at RTL freeze | 1,040 x 1,760 um (1,830,400 um2) | 1,830,400 um2 | signoff-channel-6 | cdfb3dc | met |
| Pin sides | partitions in a row on the south edge with the front-end buses in channel order, AXI4-Lite and AXI4-Stream north, clocks and reset mid-west | as specified | own floorplan check, top-b4 floorplan | 7c23154 | met |
| Layers | partitions Metal1 to Metal5 and TopMetal1, the top adds TopMetal2 | signals on Metal2 to Metal5, supply pins on TopMetal1 (partition) and TopMetal2 (top) | signoff-channel-6, signoff-top-4 | cdfb3dc, 7c23154 | met |
| DRC, partition | no marker | none, 862 rules | signoff-channel-6 | cdfb3dc | met |
| LVS, partition | clean | clean | signoff-channel-6 | cdfb3dc | met |
| DRC, top | no marker | none on the 590 main rules; the extra rules are left out, as at any release over 10,000 cells | signoff-top-4 | 7c23154 | met |
| LVS, top | clean | clean, with the partition taken from its passing run | signoff-top-4 | 7c23154 | met |
| Antenna | clean | none at either level | signoff-channel-6, signoff-top-4 | cdfb3dc, 7c23154 | met |
| Scan shift through every chain | all pass | 8 partition and 48 chip chains pass | own `scan_shift`, channel-eco10 and top-b4 | cdfb3dc, 7c23154 | met |
| Cells per partition, synthesized without ABC buffers | estimate 18,000; corrected plan 28,600 | 28,580 | channel-p7 | a0a2e40 (record) | over the estimate, at the corrected plan |
| Cells per partition, synthesized, sign-off count | 54,000 (1.5 x 36,000) | 30,535 (28,508 without buffers and ties) | signoff-channel-6 | cdfb3dc | met |
| Cells per partition, placed |  | 34,842 (flow report, fill cells aside) | channel-eco10 | cdfb3dc | recorded |
| Cells at the top without the partitions, synthesized without ABC buffers | estimate 14,000; corrected plan 27,100 | 27,092 | top-p9 | a0a2e40 (record) | over the estimate, at the corrected plan |
| Cells at the top, synthesized, sign-off count | 42,000 (1.5 x 28,000) | 29,528 (27,043 without buffers and ties) | signoff-top-4 | 7c23154 | met |
| Cells at the top, placed |  | 37,213 (flow report, fill cells aside) | top-b4 | 7c23154 | recorded |
| Placed cells, whole chip | about 86,000 | 176,581 (4 x 34,842 + 37,213) | channel-eco10, top-b4 | cdfb3dc, 7c23154 | over the estimate |
| SRAMs | 20 | 20: 16 of 256x32 in the partitions, 4 of 256x16 at the top | signoff-top-4 | 7c23154 | met |
| Sign-off verdict, partition | SIGNOFF PASS | SIGNOFF PASS | signoff-channel-6 | cdfb3dc | met |
| Sign-off verdict, top | SIGNOFF PASS | SIGNOFF PASS | signoff-top-4 | 7c23154 | met |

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
| `make test` | The CI test: model tests, four-state check, lock, design, bench, mutants and coverage, the partition through global placement with its floorplan and scan checks, and `signoff --early` on both levels |
| `make model` | Unit tests of the reference model |
| `make cases` | Writes the bench's case files from the model |
| `make bench` | The bench through `signoff` |
| `make xcheck` | Icarus four-state check of the control outputs after reset |
| `make -f flow/flow.mk channel-abstract` | Builds the partition to GDS, runs its nine ECO rounds (the last three on sign-off's own extraction) and writes its views, one corner a session |
| `make -f flow/flow.mk top-final` | Builds the top around the partition's views |
| `make -f flow/flow.mk handoff` | Hand-off views of both levels in `build/handoff/`, after a sign-off run of each: GDS, LEF, Liberty per corner, sign-off's netlist and its SPEF per corner, and stand-alone constraints of each mode, read back in OpenSTA |
| `make signoff` | Everything above from a clean checkout: both levels to GDS, the supply feed points, `signoff` on both levels, the hand-off views and the project's own checks |
| `make own-checks` | The own checks alone: scan shift, utilization and channel width, insertion delay and skew, flat timing, pulse width |

`.ci/run` installs what CI uses and runs `make test`.
