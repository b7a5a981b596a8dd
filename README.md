# Borba-D2D

Borba-D2D is the die-to-die link subsystem of a chiplet-based server processor's I/O die, in ASAP7 at
1.125 GHz. Eight link partitions (`d2d_link`) stand in a row along the die edge, each joining a 16-lane PHY
(16 bits per lane per cycle each way) to an AXI4 manager port into the die fabric, with CRC-16 flits, go-back-N
replay and credit flow control. The top (`d2d_top`) holds the APB register block, the shared training sequencer
and the error counters. Each partition holds eight SRAM macros, 64 in the block.

![Top level after placement: eight partitions on the PHY buffer strip, the top's logic in the north strip](doc/images/d2d_top_placed.png)

![Link partition after placement: queue columns beside the north-south channel, replay buffer east](doc/images/d2d_link_placed.png)

**Status: not signed off.** The design has been taken through placement at both levels. Clock trees, routing,
GDS and the full `signoff run` at both levels and flat have not been run to completion yet; the items that are
open are listed below and in the run table.

## Targets and results

Figures are from commit `c68a1d9` (RTL) unless the run named says otherwise. Timing figures before routing rest
on the typical-only SRAM views (with a 10% derate) and on estimated wires, so they are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Payload flits per cycle, RX / TX | 1.0 / 1.0 | 1.0 / 1.0 (partition), 1.0 / 1.0 (minimum of eight links) | `d2d_link_tb +test=workload`, `d2d_top_tb +test=workload` |
| Acknowledge loop | at most 12 cycles | 10 cycles | `d2d_link_tb +test=workload`, pipeline model |
| Partition cells at first synthesis | about 25,000 planned | 21,601 (`DESKEW_DEPTH` 4, serial CRC) | run 002 |
| Partition cells after synthesis | nearest 25,000 with `DESKEW_DEPTH` 3 to 6 | 22,869 at `DESKEW_DEPTH` 6 | run 007 |
| Top's own cells at first synthesis | about 13,000 planned | 13,231 | run 004 |
| Partition setup at SS, placed, ideal clocks | WNS no worse than -44 ps | -5.5 ps, TNS -0.18 ns | run 007 |
| Top setup at SS, placed | reported | -4.0 ps / -0.06 ns after global placement, 0 / 0 after detailed placement (partition views from its clock tree database) | run 008 |
| Partition utilization | 53% | 47.4% placed in 117 x 126 um (run 007); 53.9% after the trial clock tree in 117 x 117 um (run 006) | runs 006, 007 |
| Block outline and aspect | about 7:1 | 1,010 x 148 um, 6.8:1; partition 117 x 126 um | run 008 |
| Channels between partitions | at most 10 um | 9.96 um | run 005 |
| SLVT share | at most 35% of cells | 26.1% of placed cells | run 007 |
| Port registers against the top's mean | within 30 ps | within 12 ps at SS and FF after balancing (partition alone) | run 006 |
| Coverage, lines / branches | 90% / 90% | partition 99.6% / 99.6%, top 99.1% / 98.6% | `signoff run --only coverage` in CI |
| Mutants, all / control | 26 of 30 / 14 of 20 | partition 29 / 19, top 28 / 17 | `signoff run --only mutants` in CI |
| Static IR drop | 0.6% partition, 2.4% top | not run | |
| Sign-off at both levels and flat | SIGNOFF PASS | not run | |

## Open items

- Clock tree of the top, routing, GDS and the abstract and timing views of both levels have not been run to the
  end; the partition has been through trial clock trees (runs 003 and 006).
- The full `signoff run` at both levels, flat timing across the levels, static IR drop and the project's own
  scripts for the scan shift simulation, the four-state reset simulation and the targets that the command does not
  measure have not been run.
- Scan chains are not stitched yet: the scan flip-flops are in place, each SI tied to its own flop's output until the chains are stitched.
- The late change (SEC-DED on the W queue) has not been started.

## Building and testing

The test command is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the reference model's self-test,
the flow of `d2d_link` through placement at 889 ps with the project's placement and floorplan checks (each also
shown failing on its bad cases in `tests/cases/`), the top's synthesis, and `signoff run --early` on the placed
partition and on the top's netlist. `.ci/run` installs what it needs and calls it.

Other targets: `make model` runs the two Murphi models (rumur, outside CI, about three minutes);
`make synth-d2d_link`, `floorplan-`, `place-`, `cts-`, `views-d2d_link`; `make synth-d2d_top`, `place-d2d_top`.
Every stage keeps its database under `build/`, which is a folder of its own and never committed.

Tools the project needs, all installed with the machine: `signoff` (the sign-off command; only its SIGNOFF PASS
signs the design off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, Python 3, and rumur for the models.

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
