# Pitcairn-DCR

Pitcairn-DCR is the four-channel dual-comb ranging engine of a scanning
profilometer, in IHP SG13G2 at 133 MHz. Each channel takes two 12-bit samples
a cycle from its scan head, finds up to two echoes with a coarse search, tracks
each with an early-late correlator that steers the front-end's sample delay
line, and averages 512 samples around each echo. Results leave on AXI4-Stream;
firmware controls the block over AXI4-Lite. The design has two levels: the
channel partition `dcr_channel`, hardened once and placed four times, and the
top `pitcairn_dcr`.

![Placed top, partitions in a row on the south edge](runs/pitcairn_dcr_place.png)

The specification is `doc/interface.rst` (ports, registers, records) with
`doc/plan.rst` (structure, floorplan, clocks, constraints); the review of the
plan is `doc/design_review.rst` and the test plan `doc/verification.rst`.

## Status

The full-size RTL, the reference model and the self-checking bench are in, and
both levels are placed on their planned floorplans. Nothing has been routed
yet, so the design is **not signed off**. A first clock tree of the partition
met setup and hold after repair, but its global route overflowed by 95 at the
lower corners of the SRAM stack (run channel-r1). Figures below come from commit
`a424848` (runs channel-p7 and top-p9 were placed from it) and name the run that made them (records in `runs/`).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, samples per channel cycle over four channels | 8 | 8.000 | bench `test=workload` | met |
| Steer loop latency, port to port | 12 cycles | 10 | bench `test=workload` | met |
| Acceptance run length | 40,000 core cycles | 39,000 | bench `test=acceptance` | met |
| Bench runs, all pass | at most 12 runs under 40 s | 11 pass, about 20 s | sign-off `bench` | met |
| Mutants, all modules / control | 85% / 70% | 87% / 80% | sign-off `mutants` | met |
| Partition setup WNS at placement, slow corner | -0.375 ns (milestone) | -0.063 ns | channel-p7 | met |
| Top setup WNS at placement, slow corner | -0.375 ns (milestone) | +0.229 ns | top-p9 | met |
| Global-route overflow, partition / top | 0 | 0 / 0 | channel-p7, top-p9 | met |
| Partition flops in 8 chains of 600 | 4,800 | 3,918 (8 chains of 490) | channel-p7 | met |
| Partition utilization | 52% after routing | 52.7% before clock tree | channel-p7 | open |
| Cells, partition / top (synthesized, without ABC buffers) | 18,000 / 14,000 planned | 28,580 / 27,092 | channel-p7, top-p9 | over plan |
| Hold at placement, slow corner | 0 | -0.317 ns / -0.459 ns | channel-p7, top-p9 | open, repaired with the clock tree |
| Insertion delay, skew, recovery and removal, IR drop, DRC, LVS, flat timing | see plan | not measured | | open, needs routing |
| Coverage | 90% lines and branches | not measured | | open, from RTL freeze |

The template length stays at 64 taps. It is the only length from 32 to 96 whose
early and late halves are each one 16-cycle half-period of the dither, which a
centred symmetric pulse needs to give zero error. The cell counts are above the
plan's estimates: the partition's template store alone has 1,536 flops and as
many hold multiplexers, and the top carries about 2,900 flops of FIFO storage.
The limits files allow 36,000 and 28,000 cells, and synthesis may reach 1.5
times that.

Open items are listed in `signoff/pending` with their figures.

## Use

The project needs the machine's tools on `PATH`: `signoff` (the sign-off
command, which judges what the project builds), OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3, with the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. Results go to
`build/`.

| Command | What it does |
|---|---|
| `make test` | The CI test: model tests, four-state check, lock, design, bench and mutants on the top, the partition's bench, the partition through global placement with its floorplan and scan checks, and `signoff --early` on both levels |
| `make model` | Unit tests of the reference model |
| `make cases` | Writes the bench's case files from the model |
| `make bench` | The bench through `signoff` |
| `make xcheck` | Icarus four-state check of the control outputs after reset |
| `make -f flow/flow.mk channel-place top-place` | Places the partition, writes its views and places the top |
| `make signoff` | Runs `signoff` on both levels |

`.ci/run` installs what CI uses and runs `make test`.
