# Borba-D2D

Borba-D2D is the die-to-die link subsystem of a chiplet-based server processor's I/O die, in ASAP7 at
1.125 GHz. Eight link partitions (`d2d_link`) stand in a row along the die edge, each joining a 16-lane PHY
(16 bits per lane per cycle each way) to an AXI4 manager port into the die fabric, with CRC-16 flits, go-back-N
replay and credit flow control. The top (`d2d_top`) holds the APB register block, the shared training sequencer
and the error counters. Each partition holds eight SRAM macros, 64 in the block.

![The block after routing (run 014): eight partitions under the top's M8 and M9 grid, the shared logic in the north strip](doc/images/d2d_top_routed.png)

**Status: not signed off.** Both levels have been built to GDS and judged by a full `signoff run` each, and flat
timing has run across them. Neither level passes; every miss stands in `signoff/pending` with its figure and
cause. RTL freeze stands at commit `5c9cb9c`; the late change has not been started.

## Targets and results

Figures name the run that made them; runs 012 and 014 were built from commit `5c9cb9c` (RTL). Timing rests on
the typical-only SRAM views with a 10% derate, so every timing figure is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Payload flits per cycle, RX / TX | 1.0 / 1.0 | 1.0 / 1.0 (partition), 1.0 / 1.0 (minimum of eight links) | `d2d_link_tb`, `d2d_top_tb +test=workload` |
| Acknowledge loop | at most 12 cycles | 10 cycles | `d2d_link_tb +test=workload`, pipeline model |
| Partition cells after synthesis | about 25,000, `DESKEW_DEPTH` 3 to 6 | 22,862 at `DESKEW_DEPTH` 6 | run 012 |
| Top's own cells after synthesis | about 13,000 | 13,123 | run 014 |
| Partition setup at SS / hold at FF | 0 / 0 | -8.4 ps (13 endpoints) / -5.1 ps (19 endpoints) | run 012, sign-off |
| Top setup at SS / hold at FF | 0 / 0 | -9.3 ps (419 endpoints, PHY inputs into the partitions) / -1.8 ps (5 endpoints) | run 014, sign-off |
| Flat setup / hold across both levels | 0 / 0 | -36.6 ps at SS (reset into the partitions' clock gates) / -12.6 ps | `make flat-timing`, run 014 |
| Port registers against the top's mean | within 30 ps | -40.9 to +14.6 ps at SS, within 26.8 ps at FF | `make flat-timing`, run 014 |
| Partition utilization | 53% | 51.4% of a 14,786 um2 core (53.2% with the late change's 270 um2) | run 012 |
| Partition outline | | die 117 x 131 um, core 114.84 x 128.84 um | run 012 |
| Block outline and aspect | about 7:1 | die 1,010 x 153 um (6.6:1), core 1,007.84 x 150.84 um | run 014 |
| Channels between partitions | at most 10 um | 9.96 um | `make targets-d2d_top` |
| SLVT share | at most 35% of cells | partition 18.9%, top 16.8% | `make targets-d2d_link`, `targets-d2d_top` |
| Static IR drop | 0.6% partition, 2.4% top | partition 1.53%, top 10.4% (VDD) | runs 012, 014, sign-off |
| Scan chains | at most about 600 flops | partition 621 or 622, top 331, 332 and 99; all 88 chains shift | `make scan-check` |
| Four-state reset | no control output unknown | none, at both levels and on the partition's netlist | `make reset-check` |
| Coverage, lines / branches | 90% / 90% | partition 99.6% / 99.6%, top 99.1% / 98.6% | sign-off, in CI |
| Mutants, all / control | 26 of 30 / 14 of 20 | partition 29 / 19, top 28 / 17 | sign-off, in CI |
| Sign-off at both levels and flat | SIGNOFF PASS | partition SIGNOFF FAIL, top SIGNOFF FAIL, flat timing FAIL | runs 012, 014 |

## Open items

The misses of the command stand in `signoff/pending` with their figures and causes. In short:

- Partition: setup -8.4 ps on the W slice's ready into its spare-entry clock gates; hold -5.1 ps at FF on the PHY
  input registers, whose window is a few ps wide after 5% OCV; a static drop of 1.5% over the queue macros
  against 0.6%; and one clock leaf net that carried four SRAM clock pins, which breaks clock slew, data slew and
  the port-register window on its 31 registers. The flow now gives each SRAM clock pin a leaf buffer of its own
  (run 013, through global route); the routed partition of run 012 predates that change.
- Top: a static drop of 10.4% against 2.4% over the partitions, each of which draws 86 mW in the workload
  against the plan's 40 mW; PHY inputs 9.3 ps short of setup into the partitions; 539 ps of slew on a
  `scan_en` branch and three scan outputs without a port buffer; and the levels check, which needs the
  partition's own run to pass.
- Flat: the reset from the top's synchronizer into the partitions' clock gates misses setup by 36.6 ps at SS,
  and the partitions' clock arrives about 20 ps ahead of the top's registers at SS, which puts their port
  registers up to 40.9 ps from the top's mean.
- `make signoff` has not yet been run end to end from a clean checkout; its steps were run one by one in runs
  012 to 014.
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
takes about five hours on 8 threads.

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
