# Borba-D2D

Borba-D2D is the die-to-die link subsystem of a chiplet-based server processor's I/O die, in ASAP7 at
1.125 GHz. Eight link partitions (`d2d_link`) stand in a row along the die edge, each joining a 16-lane PHY
(16 bits per lane per cycle each way) to an AXI4 manager port into the die fabric, with CRC-16 flits, go-back-N
replay and credit flow control. The top (`d2d_top`) holds the APB register block, the shared training sequencer
and the error counters. Each partition holds eight SRAM macros, 64 in the block.

![The block after routing (run 019): eight partitions under the top's M7, M8 and M9 grid, the shared logic in the north strip](doc/images/d2d_top_routed.png)

**Status: not signed off.** `make signoff` has rebuilt both levels from a clean checkout to GDS and run the
sign-off on each, and flat timing across them (runs 017 and 019). Neither level passes; every miss stands in
`signoff/pending` with its figure and cause. Run 019's partition netlist could not be read, because two of its
nets shared their buffers' names; the partition was rebuilt with the names apart (run 020) and the top judged
again against it, but a full `make signoff` from that commit has not been run. RTL freeze stands at commit
`5c9cb9c`; the late change has not been started.

## Targets and results

Figures name the run that made them. Run 019 was built by `make signoff` from commit `3644ea3`, and run 020
rebuilt its partition from commit `191bd35` (both with the RTL of `5c9cb9c`). Timing rests on the typical-only SRAM views with a 10% derate, and power and drop on their typical
power, so those figures are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Payload flits per cycle, RX / TX | 1.0 / 1.0 | 1.0 / 1.0 (partition), 1.0 / 1.0 (minimum of eight links) | `d2d_link_tb`, `d2d_top_tb +test=workload` |
| Acknowledge loop | at most 12 cycles | 10 cycles | `d2d_link_tb +test=workload`, pipeline model |
| Partition cells after synthesis | about 25,000, `DESKEW_DEPTH` 3 to 6 | 22,862 at `DESKEW_DEPTH` 6 | run 020 |
| Top's own cells after synthesis | about 13,000 | 13,115 | run 019 |
| Partition setup at SS / hold at FF | 0 / 0 | -2.8 ps (5 endpoints) / -13.4 ps (153 endpoints), PHY inputs | run 020, sign-off |
| Top setup at SS / hold at FF | 0 / 0 | -39.8 ps (95 endpoints) / -11.5 ps (22 endpoints) | run 019, sign-off |
| Flat setup / hold across both levels | 0 / 0 | -42.0 ps at SS (reset into the partitions) / -11.5 ps at FF | `make flat-timing`, runs 019 and 020 |
| Port registers against the top's mean | within 30 ps | -39.2 to +28.1 ps at SS, within 23.9 ps at FF | `make flat-timing`, runs 019 and 020 |
| Partition utilization | 53% | 50.9% of a 14,786 um2 core | run 019 |
| Partition outline | | die 117 x 131 um, core 114.84 x 128.84 um | run 019 |
| Block outline and aspect | about 7:1 | die 1,010 x 153 um (6.6:1), core 1,007.84 x 150.84 um | run 019 |
| Channels between partitions | at most 10 um | 9.96 um | `make targets-d2d_top`, run 019 |
| SLVT share | at most 35% of cells | partition 19.3%, top 15.5% | `make targets-d2d_link`, `targets-d2d_top`, run 019 |
| Static IR drop | 0.6% partition, 2.4% top | partition 0.43% (VDD), top 2.14% (VSS) | runs 020 and 019, sign-off |
| Scan chains | at most about 600 flops | partition 621 or 622, top 331, 332 and 99; all 88 chains shift | `make scan-check`, runs 019 and 020 |
| Four-state reset | no control output unknown | none, at both levels and on the partition's netlist | `make reset-check`, run 019 |
| Coverage, lines / branches | 90% / 90% | partition 99.6% / 99.6%, top 99.1% / 98.6% | sign-off, in CI |
| Mutants, all / control | 26 of 30 / 14 of 20 | partition 29 / 19, top 28 / 17 | sign-off, in CI |
| Sign-off at both levels and flat | SIGNOFF PASS | partition SIGNOFF FAIL, top SIGNOFF FAIL, flat timing FAIL | runs 019 and 020 |

## Open items

The misses of the command stand in `signoff/pending` with their figures and causes. In short:

- Partition: setup at SS and hold at FF on the PHY input registers. Their clock branch arrives 33 ps before the
  mean at SS and 48 ps after it at FF, most likely because it has more wire delay than the gated bulk that sets
  the mean.
- Top: setup from the core register block's capture_addr registers, behind a clock gate whose branch launches
  them 108 ps late; hold from the register slices into the same block; data slew on two pins; and DRC rule
  M4.W.3 at the via arrays from M5 to M4 under the partition's M5 straps.
- Flat: the reset reaches the partitions' pins with a slow edge, which the partition's view does not count, and
  the partitions' port registers lie up to 39.2 ps from the top's mean at SS.
- A full `make signoff` from the commit that names the SRAM clock branch nets apart has not been run.
- The late change (SEC-DED on the W queue) has not been started.

## Building and testing

The test command is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the reference model's self-test,
the flow of `d2d_link` through placement at 889 ps with the project's placement and floorplan checks and the scan
shift simulation of its chains, the four-state reset simulation, the top's synthesis, and `signoff run --early`
on the placed partition and on the top's netlist. Each of the project's checks is also shown failing on its bad
case in `tests/cases/`. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds both levels from the checkout to GDS, writes the partition's views, runs `signoff run` in
full on each level, and then the project's own scripts: the floorplan and target checks on the finished
databases (`targets-d2d_link`, `targets-d2d_top`), `reset-check`, `scan-check` on the final databases and
`flat-timing`, each with its failing case. Every step runs, and `build/signoff/steps.txt` lists which passed. It
took 4 h 20 min with 12 threads (run 019).

Other targets: `make model` runs the two Murphi models (rumur, outside CI, about three minutes); the stages
`synth-`, `floorplan-`, `place-`, `cts-`, `route-`, `final-` of each level; `views-d2d_link` (LEF and Liberty,
one corner a session); `pictures` (the routed pictures in `doc/images`). The top takes the partition's views and
GDS from the partition's results folder. Every stage keeps its database under `build/`, which is a folder of its
own and never committed.

Tools the project needs, all installed with the machine: `signoff` (the sign-off command; only its SIGNOFF PASS
signs the design off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, Python 3, rumur for the models and ImageMagick for the pictures. Icarus cannot parse
two constructs of the CRC units (a packed-array package parameter and a two-dimensional packed register), so
the four-state reset simulation runs on copies of `d2d_rx_crc.sv` and `d2d_tx_crc.sv` in which they are written
as a flat parameter with the same bits and an unpacked array, and prints the difference.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` the SRAM models |
| `tb/` | `d2d_link_tb`, `d2d_top_tb`, chiplet and fabric models |
| `model/` | reference model (`d2d_ref.py`) and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and hooks per level, and the Tcl library |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | the project's own checks and picture scripts |
| `doc/` | specification (`plan.rst`), interface manual, review table, port budgets |
| `runs/` | run table and records |
| `tests/cases/` | inputs the project wrote: CRC vectors and the checks' bad cases |
