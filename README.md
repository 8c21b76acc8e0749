# Pitcairn-DCR

Pitcairn-DCR is the four-channel dual-comb ranging engine of a scanning
profilometer, in IHP SG13G2 at 133 MHz. Each channel takes two 12-bit samples
a cycle from its scan head, finds up to two echoes with a coarse search, tracks
each with an early-late correlator that steers the front-end's sample delay
line, and averages 512 samples around each echo. Results leave on AXI4-Stream;
firmware controls the block over AXI4-Lite. The design has two levels: the
channel partition `dcr_channel`, hardened once and placed four times, and the
top `pitcairn_dcr`.

![Routed top, partitions in a row on the south edge](runs/pitcairn_dcr_route.png)

The specification is `doc/interface.rst` (ports, registers, records) with
`doc/plan.rst` (structure, floorplan, clocks, constraints); the review of the
plan is `doc/design_review.rst` and the test plan `doc/verification.rst`.

## Status

Both levels are routed to GDS and have been through `signoff` whole, in both
modes, and the project's own checks have run on the same databases. The
design is **not signed off**: every miss is listed in `signoff/pending`. The
RTL is frozen with T = 64, the partition outline at 1,040 x 1,760 um and the
die at 4,360 x 2,180 um (see `doc/plan.rst`, RTL freeze).

The routed partition is run `channel-eco4` (the flow's route plus three ECO
rounds); its whole run `signoff-channel-3` ended SIGNOFF OPEN, with gate
simulation from all ones and three electrical items open and everything else
passing, DRC on all 862 of the kit's rules and LVS among them. The routed top
is run `top-r1`, its GDS merged again with the new partition's; its whole run
`signoff-top-2` ended SIGNOFF FAIL on its LVS alone: 24 checks passed, DRC
on the kit's 590 main rules with no marker among them, and gate simulation,
static drop, hold, electrical and levels are open. Its LVS ran before the
partition's run had ended and so could not take the partition as clean; the
LVS check run alone afterwards (`signoff-top-lvs2`) passed. The top's decks ran the kit's main
rules but not its extra ones, which `signoff/pitcairn_dcr.toml` leaves out,
with its reason, as sign-off does at a release above 10,000 cells.

The partition's figures come from the database that the scripts of commit
`b61092e` built; the top's from the database that those of commit `373acf1`
built, with the GDS merged again at `b61092e`. Later commits change the ECO
script (`flow/scripts/eco_timing.tcl`: each port-buffer load looked up alone,
ports that get no buffer, a whole reroute, buffers at far macro inputs
optional) and add the top's ECO (`top-eco1`, a target of its own that the
hand-off does not take yet), so a rebuild from them gives a partition whose
scan inputs 4 to 6 are buffered, which has had no sign-off run. Records are
in `runs/`, this pass in `runs/signoff_pass2.rst`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, samples per channel cycle over four channels | 8 | 8.000 | bench `test=workload` | met |
| Steer loop latency, port to port | 12 cycles | 10 | bench `test=workload` (sign-off goal) | met |
| Acceptance run length | 40,000 core cycles | 29,132 | bench `test=acceptance` | met |
| Coverage, lines / branches | 90% / 90% | partition 98.7% / 97.1%, top 97.9% / 96.4% | signoff-channel-3, signoff-top-2 | met |
| Mutants | 26 of 30 and 14 of 20 | partition 29 of 30 and 18 of 20, top 26 of 30 and 16 of 20 | signoff-channel-3, signoff-top-2 | met |
| Setup, func and shift, slow, extracted | 0 | partition +0.015 ns, top +0.381 ns | signoff-channel-3, signoff-top-2 | met |
| Hold, every mode and corner | 0 | partition +0.018 ns, top -0.051 ns (1 scan endpoint, fast) | signoff-channel-3, signoff-top-2 | open at the top |
| Recovery and removal, slow and fast | 0 | met | signoff-channel-3, signoff-top-2 | met |
| Slew, capacitance, port buffers | library and specification limits | partition: 3 scan inputs unbuffered, 2 pins over capacitance; top: 294 ports unbuffered, 11 pins over slew, 4 over capacitance | signoff-channel-3, signoff-top-2 | open |
| Insertion delay, core_clk / cfg_clk | 2.7 ns | 2.94 / 2.10 ns | own `insertion_delay_skew`, top-r1 with channel-eco4 | open |
| Insertion delay, ch_clk through the partition | 4.6 ns | 3.58 to 4.45 ns | own `insertion_delay_skew`, top-r1 with channel-eco4 | met |
| Skew, core_clk / cfg_clk | 0.5 ns | 0.37 / 0.09 ns | own `insertion_delay_skew`, top-r1 with channel-eco4 | met |
| Skew, ch_clk through the partition | 0.6 ns | 0.78 to 0.90 ns | own `insertion_delay_skew`, top-r1 with channel-eco4 | open |
| Partition utilization | 52% | 51.9% | own `utilization`, channel-eco4 | met |
| Channels between partitions | 50 um | 40 um | own `channel_width`, top-r1 | met |
| Static IR drop, partition / top | 1.5% / 1.5% | 0.08% (VDD), 0.11% (VSS) / 4.2% (VDD) | signoff-channel-3, signoff-top-2 | open at the top |
| DRC, partition | no marker | none, 862 rules | signoff-channel-3 | met |
| LVS, partition | clean | clean | signoff-channel-3 | met |
| DRC, top | no marker | none, 590 main rules (extra rules not run) | signoff-top-2 | met, extra rules open |
| LVS, top | clean | clean, with the partition taken from its clean run | signoff-top-lvs2 | met |
| Antenna | clean | none at either level | signoff-channel-3, signoff-top-2 | met |
| Scan shift through every chain | all pass | 8 partition and 48 chip chains pass | own `scan_shift`, channel-eco4 and top-r1 | met |
| Flat timing, both levels with SPEF, both modes and corners | 0 | setup +0.421 ns, hold -0.046 ns (1 endpoint, fast); boundary +0.795 / +0.018 ns | own `flat_timing`, top-r1 with channel-eco4 | open |
| Minimum pulse width at register and SRAM clock pins | no violation | none of 21,023 pins, worst +3.19 ns | own `pulse_width`, top-r1 with channel-eco4 | met |
| Gate simulation from all-ones | all runs pass | fails at the first window pass, both levels | signoff-channel-3, signoff-top-2 | open |
| Cells, partition / top (synthesized, without ABC buffers) | 18,000 / 14,000 planned | 28,580 / 27,092 | channel-p7, top-p9 | over plan |

Open, beyond the table: the top's ECO (`top-eco1`) brings its static drop to
0.82% and its hold to +0.023 ns, but its new port buffers miss setup by
1.03 ns on the scan inputs that cross the die and seven repair buffers break
the fanout limit, so it is not taken yet (`runs/signoff_pass2.rst`). The
front-end ports can't take a top-level buffer in this floorplan (10 um between
the die's edge and the partitions, no row). Gate simulation from all ones
fails on datapath registers without a reset, which needs an RTL change, with
that failing test as its reason. The kit's extra DRC rules have not run on the top. In the partition's
ECO, buffers added on the scan-enable tree start without parasitics; one
`buf_1` there drives 175 fF (1.09 ns slew), which sign-off, holding
`scan_en` constant, does not judge.

The template length stays at 64 taps. It is the only length from 32 to 96 whose
early and late halves are each one 16-cycle half-period of the dither, which a
centred symmetric pulse needs to give zero error. The cell counts are above the
plan's estimates: the partition's template store alone has 1,536 flops and as
many hold multiplexers, and the top carries about 2,900 flops of FIFO storage.
The limits files allow 36,000 and 28,000 cells, and synthesis may reach 1.5
times that.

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
| `make -f flow/flow.mk channel-abstract` | Builds the partition to GDS, runs its three ECO rounds and writes its views, one corner a session |
| `make -f flow/flow.mk top-final` | Builds the top around the partition's views |
| `make -f flow/flow.mk top-eco` | The top's ECO on its routed database (`top-eco1`); not yet taken by the hand-off or `make signoff`, see `runs/signoff_pass2.rst` |
| `make -f flow/flow.mk handoff` | Hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty per corner, netlist, SPEF and the constraints of each mode |
| `make signoff` | Everything above from a clean checkout, the supply feed points, `signoff` on both levels and the project's own checks |
| `make own-checks` | The own checks alone: scan shift, utilization and channel width, insertion delay and skew, flat timing, pulse width |

`.ci/run` installs what CI uses and runs `make test`.
