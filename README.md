# Borba-D2D

Borba-D2D is the die-to-die link subsystem of a chiplet-based server processor's I/O die, in ASAP7 at
1.125 GHz. Eight link partitions (`d2d_link`) stand in a row along the die edge, each joining a 16-lane PHY
(16 bits per lane per cycle each way) to an AXI4 manager port into the die fabric, with CRC-16 flits, go-back-N
replay and credit flow control. The top (`d2d_top`) holds the APB register block, the shared training sequencer
and the error counters. Each partition holds eight SRAM macros, 64 in the block.

![The block after routing (run 022): eight partitions under the top's M7, M8 and M9 grid at the locked outline of 1,010 x 145.26 um](doc/images/d2d_top_routed.png)

**Status: not signed off.** `make signoff` has rebuilt both levels from a clean checkout to GDS and run the
sign-off on each, and flat timing across them (runs 017 and 019), but not since commit `3644ea3`. Every miss
stands in `signoff/pending` with its figure and cause. Since then the partition's supply vias were made legal
(run 021), its PHY input registers were clocked ahead of the mean, a repair on extracted wires was added after
detailed routing (run 025), and the last hold misses take a slower Vt before the final report (run 027). The
partition then gave SIGNOFF PASS, first in a trial built in steps (run 027) and then rebuilt from an empty build
folder on a clean checkout of commit `0c82a43` with the same figures (run 028). The block was brought to the locked outline of 1,010 x 145.26 um and signed off there with its
old clock tree (run 022). Its new clock, reset and control trees (run 026) were judged at global route only. RTL
freeze stands at commit `5c9cb9c`. The late change (SEC-DED on the W queue) is specified, reviewed and given as
patches in `eco/`, and `make eco-d2d_link` takes it as an ECO on the routed partition; its one run (run 023)
reached detailed routing and was stopped there, so no ECO database is signed off.

## Targets and results

Figures name the run that made them. Run 019 was built by `make signoff` from commit `3644ea3`. Runs 021 and 025
rebuilt the partition, and run 022 the top, from later commits with the RTL of `5c9cb9c`. Timing rests on the
typical-only SRAM views with a 10% derate, and power and drop on their typical power, so those figures are
estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Payload flits per cycle, RX / TX | 1.0 / 1.0 | 1.0 / 1.0 (partition), 1.0 / 1.0 (minimum of eight links) | `d2d_link_tb`, `d2d_top_tb +test=workload` |
| Acknowledge loop | at most 12 cycles | 10 cycles | `d2d_link_tb +test=workload`, pipeline model |
| Partition cells after synthesis | about 25,000, `DESKEW_DEPTH` 3 to 6 | 22,862 at `DESKEW_DEPTH` 6 | run 027 |
| Top's own cells after synthesis | about 13,000 | 13,115 | run 022 |
| Partition setup at SS / hold at FF | 0 / 0 | +2.7 ps / +1.1 ps (hold at TT +8.8 ps) | runs 027 and 028, sign-off |
| Top setup at SS / hold at FF | 0 / 0 | -41.3 ps (238 endpoints) / -6.1 ps (11 endpoints) | run 022, sign-off |
| Flat setup / hold across both levels | 0 / 0 | -42.0 ps at SS (reset into the partitions) / -11.5 ps at FF | `make flat-timing`, runs 019 and 020 |
| Port registers against the top's mean | within 30 ps | -39.2 to +28.1 ps at SS, within 23.9 ps at FF | `make flat-timing`, runs 019 and 020 |
| Partition port registers against its own mean | within 30 ps | port skew 31.3 ps; PHY inputs -21.4 to -9.3 ps at SS, -11.3 to -1.6 ps at FF | runs 025 and 027, sign-off |
| Partition utilization | 53% with the late change | 50.9% of a 14,786 um2 core (frozen); 52.4% with the change, placed | runs 025 and 023 |
| Partition outline | at most 15,327 um2 | die 117 x 131 um (15,327 um2), core 114.84 x 128.84 um | run 025 |
| Block outline and aspect | about 7:1, at most 147,000 um2 | die 1,010 x 145.26 um (146,713 um2, 6.95:1), core 1,007.84 x 143.1 um | run 022 |
| Channels between partitions | at most 10 um | 9.96 um | `make targets-d2d_top`, run 019 |
| SLVT share | at most 35% of cells | partition 19.3%, top 15.5% | `make targets-d2d_link`, `targets-d2d_top`, run 019 |
| Static IR drop | 0.6% partition, 2.4% top | partition 0.49%, top 2.15% (VSS) | runs 027 and 022, sign-off |
| Clock slew at TT | at most 60 ps | partition 31.6 ps, top 74.4 ps | runs 027 and 022, sign-off |
| Scan chains | at most about 600 flops | partition 621 or 622, top 331, 332 and 99; all 88 chains shift | `make scan-check`, runs 019 and 020 |
| Four-state reset | no control output unknown | none, at both levels and on the partition's netlist | `make reset-check`, run 019 |
| Coverage, lines / branches | 90% / 90% | partition 99.6% / 99.6%, top 99.1% / 98.6% | sign-off, in CI |
| Mutants, all / control | 26 of 30 / 14 of 20 | partition 29 / 19, top 28 / 17 | sign-off, in CI |
| Late change: single-bit / double-bit W-queue errors | corrected / flagged | corrected with code 6 / flagged with code 7 (runs `secded_single`, `secded_double`, `secded_counts`) | `d2d_link_eco` and `d2d_top_eco` benches, run 023 |
| Late change: W path / acknowledge loop | at most one cycle more / unchanged | 10 cycles, against 9 frozen / 10 cycles | `d2d_link_eco` bench, run 023 |
| Sign-off at both levels and flat | SIGNOFF PASS | partition SIGNOFF PASS (clean checkout, not yet inside one `make signoff`), top SIGNOFF FAIL, flat timing FAIL | runs 028, 022, 019 and 020 |

## Open items

The misses of the command stand in `signoff/pending` with their figures and causes. In short:

- Partition: it passes sign-off when rebuilt from a clean checkout (run 028), but not yet within one
  `make signoff` run together with the top, the ECO and flat timing.
- Top (run 022, with the old clock tree): setup at SS from the capture_addr registers behind a clock gate that
  launched them about 130 ps late, hold at FF from the register slices into the core register block, data slew on
  seven pins and clock slew at TT on the core reset synchronizer. The new clock, reset and control trees (run 026)
  remove those causes at global route (setup +0.1 ps, capture_addr +15.7 ps, reset 62.8 ps inside its budget,
  control slews under 17 ps). Built from a clean checkout against run 028's partition (run 029), the top reached
  global route with +14.7 ps of setup, +10.1 ps of hold after repair and no overflow, and its partition clock pins
  within 2.5 ps of each other at SS; it was not routed to the end, so the trees are not yet measured by sign-off. The partition's repair after routing failed at
  the top, where the detailed router lost a pin's access point after each of three whole routes (run 024), so it
  is left out of the top's flow.
- Flat (runs 019 and 020): the reset into the partitions and the port registers of links 2 and 3 against the top's
  mean. The new trees address both, unmeasured.
- Late change: the ECO's detailed route in a fresh session routes the whole partition again (run 023, stopped);
  routing only the changed nets with the others held is the planned fix. No ECO database exists yet, so neither
  `d2d_link_eco` nor `d2d_top_eco` is signed off, and the hand-off of the ECO level cannot be built.
- No full `make signoff` has been run since commit `3644ea3`, so no release has been made.

## Building and testing

The test command is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the reference model's self-test,
the flow of `d2d_link` through placement at 889 ps with the project's placement and floorplan checks and the scan
shift simulation of its chains, the four-state reset simulation, the top's synthesis, and `signoff run --early`
on the placed partition and on the top's netlist. Each of the project's checks is also shown failing on its bad
case in `tests/cases/`. The function checks of the two levels and the chain of flow steps run side by side: the
top's checks, whose mutants dominate, take half the threads, the partition's a sixth and the chain the rest, and
the top's synthesis and early sign-off run beside them on one thread. Each step's time is written to
`build/ci/times.txt`. `.ci/run` installs what it needs and calls it with all the
machine's threads. The last CI run took 2,048 s on 15 threads with a third of them for each branch, above the aim
of 20 minutes. A dry run of `.ci/run` on a clean clone with `NUM_CORES=5`, beside a flow at 10 threads, passed
with the present split in 1,620 s, nearly all of it the top's mutants; CI's own time with the split is not yet
known.

`make signoff NUM_CORES=15` rebuilds both levels from the checkout to GDS, writes the partition's views, takes the late change
as an ECO on the finished partition, runs `signoff run` in full on the frozen and the changed levels, and then the
project's own scripts: the floorplan and target checks on the finished databases, `reset-check`, `scan-check` on
the final databases, `flat-timing` of both the frozen and the changed levels, and `handoff` of both, each with
its failing case. Steps that share no files run side by side, with the threads split between them. Every step
runs, and `build/signoff/steps.txt` lists which passed. Each level's keyed flow stages run at `FLOW_CORES` (10)
threads whatever `NUM_CORES` is, because the results repeat exactly only at a fixed count, and a step that needs
only a level's netlist would otherwise build the level again at its own count. `SIGNOFF_FLAGS=--record` writes
each level's figures to `runs/signoff.csv`.

The ECO script patches and places the late change on the routed partition with every frozen cell held, and
leaves the changed nets without wires. `flow/lib/route_held.tcl` then routes only those nets, in a session read
from the DEF in which every other net is made special with its drawn shapes, so that the detailed router keeps
the frozen wires, and `flow/lib/splice_routes.py` copies the routed nets into the ECO's DEF.

A checkout is laid anew for each run, so the dates of its files say nothing about what `build/` holds. Before a
level's flow runs, `scripts/stage_keys.py` computes each stage's key from the content of the files that the stage
reads (listed in the level's `config.mk`), the tools' versions and scripts, and the thread count, chained through
the stages. A stage whose key matches the one stored with its results is kept, and the first stage that differs
is built again with every stage after it. The partition's views are kept by the same rule, and the top's keys
include the partition's views, routed database and GDS. With an empty `build/` every stage is built. The partition's flow took 2 h 2 min at 10 threads from an
empty folder, 1 h 33 min of it in detailed routing (run 028); the whole has not been run.

Other targets: `make model` runs the two Murphi models (rumur, outside CI, about three minutes); the stages
`synth-`, `floorplan-`, `place-`, `cts-`, `route-`, `final-` of each level; `views-d2d_link` (LEF and Liberty,
one corner a session); `handoff` (GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff`,
described in the integration datasheet); `pin-list` (the pin lists `doc/pins_d2d_link.csv` and
`doc/pins_d2d_top.csv`); `pictures` (the routed pictures in `doc/images`). The top takes the partition's views and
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
| `scripts/` | the project's own checks, picture scripts and stage keys |
| `doc/` | specification (`plan.rst`), interface manual, review table, port budgets, integration datasheet and pin lists |
| `runs/` | run table and records |
| `eco/` | the late change as patches to a copy of `rtl/`, `model/` and `tb/` |
| `tests/cases/` | inputs the project wrote: CRC vectors and the checks' bad cases |
