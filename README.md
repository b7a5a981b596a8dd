# Borba-D2D

Borba-D2D is the die-to-die link subsystem of a chiplet-based server processor's I/O die, in ASAP7 at
1.125 GHz. Eight link partitions (`d2d_link`) stand in a row along the die edge, each joining a 16-lane PHY
(16 bits per lane per cycle each way) to an AXI4 manager port into the die fabric, with CRC-16 flits, go-back-N
replay and credit flow control. The top (`d2d_top`) holds the APB register block, the shared training sequencer
and the error counters. Each partition holds eight SRAM macros, 64 in the block.

![The block after routing (run 019): eight partitions under the top's M7, M8 and M9 grid, the shared logic in the north strip](doc/images/d2d_top_routed.png)

**Status: not signed off.** `make signoff` has rebuilt both levels from a clean checkout to GDS and run the
sign-off on each, and flat timing across them (runs 017 and 019). Neither level passes; every miss stands in
`signoff/pending` with its figure and cause. Since then the partition was rebuilt with legal supply vias at its
SRAMs (run 021, sign-off open on its PHY input timing alone), and the block was brought to the locked outline of
1,010 x 145.26 um (run 022, routed, not yet signed off). RTL freeze stands at commit `5c9cb9c`. The late change
(SEC-DED on the W queue) exists as a reviewed specification and as patches for a copy in `eco/`, whose benches
pass on RTL and synthesis netlists; the ECO on the routed database is not yet written into the flow.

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
| Partition setup at SS / hold at FF | 0 / 0 | -2.8 ps (5 endpoints) / -13.4 ps (153 endpoints), PHY inputs | runs 020 and 021, sign-off |
| Top setup at SS / hold at FF | 0 / 0 | -39.8 ps (95 endpoints) / -11.5 ps (22 endpoints) | run 019, sign-off |
| Flat setup / hold across both levels | 0 / 0 | -42.0 ps at SS (reset into the partitions) / -11.5 ps at FF | `make flat-timing`, runs 019 and 020 |
| Port registers against the top's mean | within 30 ps | -39.2 to +28.1 ps at SS, within 23.9 ps at FF | `make flat-timing`, runs 019 and 020 |
| Partition utilization | 53% | 50.9% of a 14,786 um2 core | run 019 |
| Partition outline | | die 117 x 131 um, core 114.84 x 128.84 um | run 019 |
| Block outline and aspect | about 7:1, at most 147,000 um2 | die 1,010 x 145.26 um (146,713 um2, 6.95:1), core 1,007.84 x 143.1 um | run 022, flow |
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

- Partition: setup at SS and hold at FF on the PHY input registers. By sign-off's measure their clock arrives 5
  to 33 ps after the mean at SS and 2 to 23 ps at FF, so the branch tracks the bulk; the misses come from hold
  buffers put in on estimated wires (run 021). A repair after detailed routing on extracted parasitics is the
  planned fix.
- Top: setup from the core register block's capture_addr registers, behind a clock gate whose branch launches
  them 108 ps late; hold from the register slices into the same block; data slew on two pins (run 019). The
  DRC markers of rule M4.W.3 came from the partition's supply vias, which run 021 replaced; a probe of the
  partition's GDS finds none, but the top's DRC has not been run on it.
- Top at the locked outline (run 022): routed, not signed off. Its global route had no overflow and an estimated
  setup slack of -5.0 ps.
- Flat: the reset reaches the partitions' pins with a slow edge, which the partition's view does not count, and
  the partitions' port registers lie up to 39.2 ps from the top's mean at SS.
- No full `make signoff` has been run since commit `3644ea3`.
- The late change: its ECO script on the routed partition, its sign-off configurations and its runs are not
  yet written. The patches in `eco/` are applied by hand to a copy so far.

## Building and testing

The test command is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the reference model's self-test,
the flow of `d2d_link` through placement at 889 ps with the project's placement and floorplan checks and the scan
shift simulation of its chains, the four-state reset simulation, the top's synthesis, and `signoff run --early`
on the placed partition and on the top's netlist. Each of the project's checks is also shown failing on its bad
case in `tests/cases/`. The function checks of the two levels and the chain of flow steps run side by side, a
third of the threads each, and each step's time is written to `build/ci/times.txt`. `.ci/run` installs what it
needs and calls it with all the machine's threads.

`make signoff` rebuilds both levels from the checkout to GDS, writes the partition's views, runs `signoff run` in
full on each level, and then the project's own scripts: the floorplan and target checks on the finished
databases (`targets-d2d_link`, `targets-d2d_top`), `reset-check`, `scan-check` on the final databases and
`flat-timing`, each with its failing case. Every step runs, and `build/signoff/steps.txt` lists which passed. It
took 4 h 20 min with 12 threads (run 019).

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
| `scripts/` | the project's own checks and picture scripts |
| `doc/` | specification (`plan.rst`), interface manual, review table, port budgets, integration datasheet and pin lists |
| `runs/` | run table and records |
| `eco/` | the late change as patches to a copy of `rtl/`, `model/` and `tb/` |
| `tests/cases/` | inputs the project wrote: CRC vectors and the checks' bad cases |
