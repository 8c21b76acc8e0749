# Pitcairn-DCR

Pitcairn-DCR is the four-channel dual-comb ranging engine of a scanning
profilometer, in IHP SG13G2 at 133 MHz. Each channel takes two 12-bit samples
a cycle from its scan head, finds up to two echoes with a coarse search, tracks
each with an early-late correlator that steers the front-end's sample delay
line, and averages 512 samples around each echo. Results leave on AXI4-Stream;
firmware controls the block over AXI4-Lite. The design has two levels: the
channel partition `dcr_channel`, hardened once and placed four times, and the
top `pitcairn_dcr`.

![Routed top (top-v7-eco1), cell density with the partitions in a row over the south band of port buffers](runs/pitcairn_dcr_route.png)

The specification is `doc/interface.rst` (ports, registers, records) with
`doc/plan.rst` (structure, floorplan, clocks, constraints); the review of the
plan is `doc/design_review.rst` and the test plan `doc/verification.rst`.

## Status

**Both levels are signed off: SIGNOFF PASS for the partition and for the
top, on commit `a5a025d`.** Release 1.2 is not made: no `--release` run has
been made of this design.

The eighth pass (`runs/pass8.rst`) mended three faults of release 1.1:
span-bin groups that skipped frames on a free stream after every placement, a
chip reset during a template write that could write a tap of the other echo,
and port budgets counted from the block's own clock arrival instead of from
the neighbours', which are balanced to the insertion limits. The ninth pass
(`runs/pass9.rst`) mended the flat timing miss that it left: every buffer or
inverter of the top that drives a partition pin has the partition's assumed
drive (`sg13g2_buf_4`), and the top's ECO round sizes up size-1 drivers near
their limits. The tenth and eleventh passes (`runs/pass10.rst`,
`runs/pass11.rst`) changed only the bench. The `registers` run ends with five
stops of channel 3 drained by a held stream, timed at the ports against the
plan's stop controller. The `stalls` run lets the stream take one word in six
cycles after a stall, so that a formatter waits before every word of a bin
record. A thirteenth run, `frames`, runs channel 0 for 264 frames so that bin
headers name frames above 255. At 357,548 core cycles it is far over the
bench's 40,000, so sign-off runs it as an extra bench in its coverage and
mutation checks only, and not at a release.

The layout comes from one `make signoff` at eight threads, started on
`4079737` from a clean checkout with an empty build folder. The checkout was
fast-forwarded to `a5a025d`, which changes only the bench, its cases, the
sign-off configurations' extra bench and documents, while the partition's ECO
rounds ran and before either level's sign-off run. It built the partition
`channel-p8-eco10` and the top `top-v7-eco1` again, and the figures below
equal the tenth pass's:

- Partition (`signoff-channel-16`): **SIGNOFF PASS**, 30 checks. Setup
  +0.339 ns, hold +0.091 ns, 30.76 mW, IR 0.09%, DRC clean on all 862 rules.
- Top (`signoff-top-21`): **SIGNOFF PASS**, 31 checks, `record` and `levels`
  among them. Setup +0.068 ns and hold +0.040 ns at the budgets from the
  neighbours' clocks, 175.94 mW, IR 0.83% and DRC clean on the 590 main
  rules. Its mutation run catches 26 of 30 mutants and 16 of 20 in control
  logic.
- Hand-off views and constraints: every constraint check passes at both
  levels, both modes and both corners.
- Own checks: all pass, with the tenth pass's figures. The flat chip meets
  setup by +0.068 ns and hold by +0.040 ns.

The make ended with every step passed. The later commits change documents and
records only.

**Release 1.1 is signed off** (tag `v1.1` on `78ec55f`'s records,
`runs/pass6.rst`: `signoff-channel-8`, `signoff-top-7`, `release-channel-2`,
`release-top-2`). It carries the three faults above.

The RTL is frozen with T = 64, the partition outline at 1,040 x 1,760 um and
the die at 4,360 x 2,180 um (see `doc/plan.rst`, RTL freeze). How the block
is placed, clocked, supplied and driven in the chip is in
`doc/integration.rst`. No item is pending, so the project has no
`signoff/pending`. The cell counts are compared with the specification's
estimates in the table, which are not limits. The top's DRC runs the kit's
main rules and leaves out its extra ones, as sign-off does at a release over
10,000 cells, with the reason in `signoff/pitcairn_dcr.toml`. The partition
passes the extra rules in its own run.

A figure marked "in no run record" is in no record under `runs/`, so it
stands unconfirmed until a run records it.

| Target | Limit | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| `core_clk` period, func | 7.5 ns (133.3 MHz) | 7.5 ns | signoff-top-21 | a5a025d | met |
| `cfg_clk` period, func, edges aligned with `core_clk` | 15.0 ns (66.7 MHz) | 15.0 ns, timed together with `core_clk` | signoff-top-21 | a5a025d | met |
| `ch_clk0` to `ch_clk3` period, func | 7.499 ns (133.3 MHz, +100 ppm) | 7.499 ns | signoff-channel-16, signoff-top-21 | a5a025d | met |
| Every clock in shift | 40 ns (25 MHz) | 40 ns | signoff-channel-16, signoff-top-21 | a5a025d | met |
| Setup uncertainty, `core_clk` and `ch_clk` | 0.25 ns | 0.25 ns | signoff-channel-16, signoff-top-21 | a5a025d | met |
| Setup uncertainty, `cfg_clk` | 0.45 ns | 0.45 ns | signoff-top-21 | a5a025d | met |
| Hold uncertainty | 0.05 ns | 0.05 ns | signoff-channel-16, signoff-top-21 | a5a025d | met |
| On-chip variation | 5% | 5% on cells and nets | signoff-channel-16, signoff-top-21 | a5a025d | met |
| Front-end sample input delay, `ch_clkN` | 3.0 ns after the front-end's clock, 4.6 ns after the pin | 3.0 ns plus 0.71 to 0.76 ns (slow) over our mean, setup and hold met | signoff-top-21 | a5a025d | met |
| Phase command output delay, `ch_clkN` | 3.4 ns, hold to the front-end's clock | 3.4 ns, minimum -0.49 to -0.53 ns (fast) from our mean, setup and hold met | signoff-top-21 | a5a025d | met |
| AXI4-Stream input and output delay, `core_clk` | 3.75 ns, from the DMA's clock at 2.7 ns | 3.75 ns plus 0.56 ns (slow) at the input, minimum -0.34 ns (fast) at the outputs, setup and hold met | signoff-top-21 | a5a025d | met |
| AXI4-Lite input and output delay, `cfg_clk` | 8.25 ns, from the host's clock at 2.7 ns | 8.25 ns plus 1.17 ns (slow) at the inputs, minimum -0.62 ns (fast) at the outputs, setup and hold met | signoff-top-21 | a5a025d | met |
| Insertion delay, `core_clk` | 2.7 ns | 2.416 ns | own `insertion_delay_skew`, top-v7-eco1 with channel-p8-eco10 | a5a025d | met |
| Insertion delay, `cfg_clk` | 2.7 ns | 1.686 ns | own `insertion_delay_skew`, top-v7-eco1 with channel-p8-eco10 | a5a025d | met |
| Insertion delay, `ch_clk` through the partition | 4.6 ns | 4.110 to 4.307 ns | own `insertion_delay_skew`, top-v7-eco1 with channel-p8-eco10 | a5a025d | met |
| Skew, `core_clk` | 0.5 ns | 0.363 ns | own `insertion_delay_skew`, top-v7-eco1 with channel-p8-eco10 | a5a025d | met |
| Skew, `cfg_clk` | 0.5 ns | 0.207 ns | own `insertion_delay_skew`, top-v7-eco1 with channel-p8-eco10 | a5a025d | met |
| Skew, `ch_clk` through the partition | 0.6 ns | 0.450 ns in every channel | own `insertion_delay_skew`, top-v7-eco1 with channel-p8-eco10 | a5a025d | met |
| Recovery and removal, slow and fast corners with OCV | 0 | met at both levels (sign-off's recovery and removal items; the figures are in its reports, in no run record) | signoff-channel-16, signoff-top-21 | a5a025d | met |
| Steer loop latency, port to port | 12 cycles | 10 | bench `test=workload` in signoff-channel-16, signoff-top-21 | a5a025d | met |
| Throughput over four channels | 8 samples per cycle | 8.000 | bench `test=workload` in signoff-channel-16, signoff-top-21 | a5a025d | met |
| Acceptance run length | 40,000 core cycles | 39,000 | case file of `test=acceptance`; every bench run within 40,000 (at most 39,500) by sign-off's goal in signoff-top-21, with the extra `test=frames` (357,548) outside the bench | a5a025d | met |
| Acceptance stops and restarts per channel | at least 5, at random phase, under full load | 5, 5, 6 and 8 (channels 0 to 3) planned by the case file; the bench's count (its `INFO chN: S stops, R restarts` line) is in no run record | bench `test=acceptance` | 651bc93 | met by the schedule |
| Acceptance results against the model | running channels bit for bit, restarted ones from their first full frame | `BENCH PASS` | bench `test=acceptance` in signoff-channel-16, signoff-top-21 | a5a025d | met |
| Span bins on a free stream | no group skips a frame | every group's records exactly `A` frames apart; first records staggered by `g mod 4` | bench `test=readout` and `test=workload` in signoff-top-21 | a5a025d | met |
| Templates through a chip reset | no tap changes that no write addressed | none in four orders of register clearing | own `make template-reset` | f658bd7 | met |
| Coverage, lines / branches | 90% / 90% | partition 98.7% / 97.1%, top 97.9% / 96.5% | signoff-channel-16, signoff-top-21 | a5a025d | met |
| Mutants | 26 of 30 and 14 of 20 | partition 29 of 30 and 18 of 20, top 26 of 30 and 16 of 20 | signoff-channel-16, signoff-top-21 | a5a025d | met |
| Gate simulation, three random starts and all ones | all runs pass | 22 of 22 (partition), 24 of 24 (top) | signoff-channel-16, signoff-top-21 | a5a025d | met |
| Setup, func and shift, slow, extracted | 0 | partition +0.339 ns, top +0.068 ns | signoff-channel-16, signoff-top-21 | a5a025d | met |
| Hold, every mode and corner | 0 | partition +0.091 ns, top +0.040 ns | signoff-channel-16, signoff-top-21 | a5a025d | met |
| Flat timing, both levels with SPEF, both modes and corners | 0 | setup +0.068 ns (slow), through a partition pin +0.230 ns (`feN_frame`); hold +0.040 ns (fast), through a partition pin +0.096 ns | own `flat_timing`, top-v7-eco1 with channel-p8-eco10 | a5a025d | met |
| Minimum pulse width at register and SRAM clock pins | no violation | none, worst +3.23 ns | own `pulse_width`, top-v7-eco1 with channel-p8-eco10 | a5a025d | met |
| Slew, capacitance, fanout, port buffers | library and specification limits | all met at both levels; at the top the nearest are a partition antenna diode at 2.27 ns of slew (2.51), an SRAM output at 28.8 fF (64) and fanout 8 (8) | signoff-channel-16, signoff-top-21 | a5a025d | met |
| Partition utilization | 52% | 52.5% (own `utilization`, passing range 51% to 53%) | own `utilization`, channel-p8-eco10 | a5a025d | met |
| Plain channels between partitions | 50 um | 40 um | own `channel_width`, top-v7-eco1 | a5a025d | met |
| Static IR drop, partition, VDD / VSS | 1.5% | 0.09% / 0.09% | signoff-channel-16 | a5a025d | met |
| Static IR drop, top, VDD / VSS | 1.5% | 0.82% / 0.83% | signoff-top-21 | a5a025d | met |
| Static IR drop per rail, both levels added | 3% | VDD 0.91%, VSS 0.92% (sums of the rows above) | signoff-channel-16, signoff-top-21 | a5a025d | met |
| Die outline, fixed at RTL freeze | 4,360 x 2,180 um (9,504,800 um2) | 9,504,800 um2 | signoff-top-21 | a5a025d | met |
| Aspect ratio | about 2:1 | 2.00 | signoff-top-21 | a5a025d | met |
| Partition outline, fixed at RTL freeze | 1,040 x 1,760 um (1,830,400 um2) | 1,830,400 um2 | signoff-channel-16 | a5a025d | met |
| Pin sides | partitions in a row on the south edge with the front-end buses in channel order, AXI4-Lite and AXI4-Stream north, clocks and reset mid-west | as specified | signoff-top-21 (placement) | a5a025d | met |
| Layers | partitions Metal1 to Metal5 and TopMetal1, the top adds TopMetal2 | signals on Metal2 to Metal5, supply pins on TopMetal1 (partition) and TopMetal2 (top) | signoff-channel-16, signoff-top-21 | a5a025d | met |
| DRC, partition | no marker | none, 862 rules | signoff-channel-16 | a5a025d | met |
| LVS, partition | clean | clean | signoff-channel-16 | a5a025d | met |
| DRC, top | no marker | none on the 590 main rules; the extra rules are left out, as at any release over 10,000 cells | signoff-top-21 | a5a025d | met |
| LVS, top | clean | clean, with the partition taken from its run | signoff-top-21 | a5a025d | met |
| Antenna | clean | none at either level | signoff-channel-16, signoff-top-21 | a5a025d | met |
| Scan shift through every chain | all pass | 8 partition and 48 chip chains pass | own `scan_shift`, top-v7-eco1 with channel-p8-eco10 | a5a025d | met |
| Cells per partition, synthesized, sign-off count | 54,000 (1.5 x 36,000) | 30,827 (28,804 without buffers and ties); the plan's estimate was 18,000 | signoff-channel-16 | a5a025d | met |
| Cells per partition, placed |  | 35,049 (sign-off's count) | signoff-channel-16 | a5a025d | recorded |
| Cells at the top, synthesized, sign-off count | 42,000 (1.5 x 28,000) | 29,530 (27,045 without buffers and ties); the plan's estimate was 14,000 | signoff-top-21 | a5a025d | met |
| Cells at the top, placed |  | 38,267 (sign-off's count) | signoff-top-21 | a5a025d | recorded |
| Placed cells, whole chip | about 86,000 | 178,463 (4 x 35,049 + 38,267) | signoff-channel-16, signoff-top-21 | a5a025d | over the estimate |
| SRAMs | 20 | 20: 16 of 256x32 in the partitions, 4 of 256x16 at the top | signoff-top-21 | a5a025d | met |
| Sign-off verdict, partition | SIGNOFF PASS | SIGNOFF PASS (signoff-channel-16, 30 checks) | signoff-channel-16 | a5a025d | met |
| Sign-off verdict, top | SIGNOFF PASS | SIGNOFF PASS (signoff-top-21, 31 checks) | signoff-top-21 | a5a025d | met |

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
| `make test` | The CI test: model tests, four-state check, template reset check, lock, design, bench, mutants and coverage (with the extra `frames` run), the partition through global placement with its floorplan and scan checks, and `signoff --early` on both levels |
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
