# Pitcairn-DCR

Pitcairn-DCR is the four-channel dual-comb ranging engine of a scanning
profilometer, in IHP SG13G2 at 133 MHz. Each channel takes two 12-bit samples
a cycle from its scan head, finds up to two echoes with a coarse search, tracks
each with an early-late correlator that steers the front-end's sample delay
line, and averages 512 samples around each echo. Results leave on AXI4-Stream;
firmware controls the block over AXI4-Lite. The design has two levels: the
channel partition `dcr_channel`, hardened once and placed four times, and the
top `pitcairn_dcr`.

![Routed top (top-r2), partitions in a row over the south band of port buffers](runs/pitcairn_dcr_route.png)

The specification is `doc/interface.rst` (ports, registers, records) with
`doc/plan.rst` (structure, floorplan, clocks, constraints); the review of the
plan is `doc/design_review.rst` and the test plan `doc/verification.rst`.

## Status

Both levels are routed to GDS and have been through `signoff` whole, in both
modes, with the project's own checks on the same databases. The design is
**not signed off**: every miss is listed in `signoff/pending`. The RTL is
frozen with T = 64, the partition outline at 1,040 x 1,760 um and the die at
4,360 x 2,180 um (see `doc/plan.rst`, RTL freeze).

The routed partition is run `channel-eco7`: the flow's route and six
scripted ECO rounds, the last three of which move the SRAM capture registers
to their pins, repair slew and capacitance on a global route of the nets they
edit, and keep 0.45 ns of setup. The routed top is run `top-r2`, on the second
top floorplan (`runs/top_floorplan2.rst`): a band of rows for the front-end
port buffers under the partitions, every port buffered by the flow, no row
without a supply strap, scan ports beside their chains, trunk repeaters every
800 um and the top's channel-clock registers balanced to the partition with
clock buffers. The figures below come from the databases built by the
scripts of commit `e183b4f` (partition) and `f77f994` (top, whose GDS was
merged with `channel-eco7`); `make` builds the same from the committed
files, except that the flow's default top variant is `base` where these runs
used `r2`. Records are in `runs/`, this pass in `runs/signoff_pass3.rst`.

The partition's whole run `signoff-channel-4` ended **SIGNOFF PASS**: every
check passed, DRC on all 862 of the kit's rules and LVS among them. The top's
whole run `signoff-top-3` passed 27 checks, DRC on the kit's 590 main rules
with no marker among them; its electrical check is open (clock fanout and
eight long nets, below), and its LVS and levels checks ran while the
partition's run was still going, so they could not take the partition as
signed off (LVS: "nothing shows that this macro is clean"; levels: "no run of
its own has judged this GDS"). Run again alone after the partition's run
(`signoff-top-lvs3`), both passed, so the top's one open class is
electrical. The
top's decks ran the kit's main rules but not its extra ones, which
`signoff/pitcairn_dcr.toml` leaves out, with its reason, as sign-off does at a
release above 10,000 cells. Every own check passes.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, samples per channel cycle over four channels | 8 | 8.000 | bench `test=workload` | met |
| Steer loop latency, port to port | 12 cycles | 10 | bench `test=workload` (sign-off goal) | met |
| Acceptance run length | 40,000 core cycles | 29,132 | bench `test=acceptance` | met |
| Coverage, lines / branches | 90% / 90% | partition 98.7% / 97.1%, top 97.9% / 96.4% | signoff-channel-4, signoff-top-3 | met |
| Mutants | 26 of 30 and 14 of 20 | partition 29 of 30 and 18 of 20, top 26 of 30 and 16 of 20 | signoff-channel-4, signoff-top-3 | met |
| Gate simulation, three random starts and all ones | all runs pass | 22 of 22 at each level | signoff-channel-4, signoff-top-3 | met |
| Setup, func and shift, slow, extracted | 0 | partition +0.237 ns, top +0.398 ns | signoff-channel-4, signoff-top-3 | met |
| Hold, every mode and corner | 0 | partition +0.068 ns, top +0.017 ns | signoff-channel-4, signoff-top-3 | met |
| Recovery and removal, slow and fast | 0 | met at both levels (top recovery +2.21 ns, removal +0.49 ns slow) | signoff-channel-4, signoff-top-3 | met |
| Slew, capacitance, fanout, port buffers | library and specification limits | partition: all met; top: every port buffered and slew met, 10 clock buffers at fanout 16 against 8, 8 pins over 300 fF (worst 369 fF) | signoff-channel-4, signoff-top-3 | open at the top |
| Insertion delay, core_clk / cfg_clk | 2.7 ns | 2.385 / 1.607 ns | own `insertion_delay_skew`, top-r2 with channel-eco7 | met |
| Insertion delay, ch_clk through the partition | 4.6 ns | 3.419 to 4.089 ns | own `insertion_delay_skew`, top-r2 with channel-eco7 | met |
| Skew, core_clk / cfg_clk | 0.5 ns | 0.457 / 0.140 ns | own `insertion_delay_skew`, top-r2 with channel-eco7 | met |
| Skew, ch_clk through the partition | 0.6 ns | 0.589 ns in each channel | own `insertion_delay_skew`, top-r2 with channel-eco7 | met |
| Partition utilization | 52% | 51.97% | signoff-channel-4 (own `utilization`: 52.0%) | met |
| Channels between partitions | 50 um | 40 um | own `channel_width`, top-r2 | met |
| Static IR drop, partition / top | 1.5% / 1.5% | 0.09% VDD, 0.11% VSS / 0.72% VDD, 0.72% VSS | signoff-channel-4, signoff-top-3 | met |
| DRC, partition | no marker | none, 862 rules | signoff-channel-4 | met |
| LVS, partition | clean | clean | signoff-channel-4 | met |
| DRC, top | no marker | none, 590 main rules (extra rules not run) | signoff-top-3 | none, 590 main rules (extra rules not run)STATE |
| LVS, top | clean | clean, with the partition taken from its passing run | signoff-top-lvs3 | met |
| Antenna | clean | none at either level | signoff-channel-4, signoff-top-3 | met |
| Scan shift through every chain | all pass | 8 partition and 48 chip chains pass | own `scan_shift`, channel-eco7 and top-r2 | met |
| Flat timing, both levels with SPEF, both modes and corners | 0 | setup +0.285 ns, hold +0.025 ns (fast); boundary hold +0.186 ns | own `flat_timing`, top-r2 with channel-eco7 | met |
| Minimum pulse width at register and SRAM clock pins | no violation | none, worst +3.19 ns | own `pulse_width`, top-r2 with channel-eco7 | met |
| Cells, partition / top (synthesized, without ABC buffers) | estimate 18,000 / 14,000; corrected plan 28,600 / 27,100 | 28,508 / 27,043 logic cells (sign-off); placed 34,622 / 36,439 | signoff-channel-4, signoff-top-3 | over the estimate, at the corrected plan |
| Sign-off verdict | SIGNOFF PASS | partition SIGNOFF PASS, top SIGNOFF FAIL in the whole run (electrical open; LVS and levels, judged before the partition had passed, pass alone) | signoff-channel-4, signoff-top-3, signoff-top-lvs3 | partition met, top open |

Open, beyond the table: the top's clock tree has ten upper-level nodes with
16 loads against the library's fanout limit of 8, which came with the trunk
repeaters at 800 um, and eight long nets over 300 fF. An ECO on the routed top
(`top-eco2`, `make -f flow/flow.mk top-eco`) split the clock nodes but its
slew and capacitance repair left buffers with up to 34 loads, so it is not
taken (`runs/signoff_pass3.rst`). The kit's extra DRC rules have not run on
the top.

The template length stays at 64 taps. It is the only length from 32 to 96 whose
early and late halves are each one 16-cycle half-period of the dither, which a
centred symmetric pulse needs to give zero error. The cell counts are above the
plan's estimates; the plan's Size section gives the corrected plan by unit.

The steer-loop latency is held by sign-off's own goal on the bench figure, so
the project has no script of its own for it.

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
| `make -f flow/flow.mk channel-abstract` | Builds the partition to GDS, runs its six ECO rounds and writes its views, one corner a session |
| `make -f flow/flow.mk top-final` | Builds the top around the partition's views |
| `make -f flow/flow.mk top-eco` | The top's ECO on its routed database (`top-eco2`); not taken by the hand-off or `make signoff`, see `runs/signoff_pass3.rst` |
| `make -f flow/flow.mk handoff` | Hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty per corner, netlist, SPEF and the constraints of each mode |
| `make signoff` | Everything above from a clean checkout, the supply feed points, `signoff` on both levels and the project's own checks |
| `make own-checks` | The own checks alone: scan shift, utilization and channel width, insertion delay and skew, flat timing, pulse width |

`.ci/run` installs what CI uses and runs `make test`.
