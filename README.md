# Borba-D2D

Borba-D2D is the die-to-die link subsystem of a chiplet-based server processor's I/O die, in ASAP7 at
1.125 GHz. Eight link partitions (`d2d_link`) stand in a row along the die edge, each joining a 16-lane PHY
(16 bits per lane per cycle each way) to an AXI4 manager port into the die fabric, with CRC-16 flits, go-back-N
replay and credit flow control. The top (`d2d_top`) holds the APB register block, the shared training sequencer
and the error counters. Each partition holds eight SRAM macros, 64 in the block.

![The block after routing (run 037): eight partitions under the top's M7, M8 and M9 grid at the locked outline of 1,010 x 145.26 um](doc/images/d2d_top_routed.png)

**Release 1.4 is commit `96341fb`. Status: not signed off, because flat timing fails.** Both levels were built
again from their synthesis with three RTL mends (commit `d38e636`: link loss on flits of training words instead
of TS1 words on a lane, no lane error when alignment stops at a legal skew, TRAIN_FAILS judged at the partition's
ports), and their stages, sign-offs and scripts were run by target at commit `6927ac9` (run 037, release 1.1). The
mends were taken by building both levels again rather than as an ECO, so no metal-change script or patch belongs to
them. `make signoff` of commit `bc4a288` kept every stage of both levels by its key and repeated their figures
(run 040): the partition and the top are SIGNOFF PASS. The project's scripts pass: floorplan and target checks, scan shift through every chain, four-state
reset and the hand-off of both levels. Flat timing of the two levels meets setup (+3.4 ps at SS) and fails on hold
at FF (-7.4 ps on 376 paths from the top into the partitions) and on the port-register window (50.8 ps at SS,
39.5 ps at TT and 33.0 ps at FF against 30 ps). The late change (SEC-DED on the W queue) was taken on that partition
by the ECO chain of commit `411e752`, whose scripts are those of the release (run 040). The changed partition is
SIGNOFF PASS (29 checks), with setup +3.7 ps at SS, hold +1.8 ps at FF and port skew 31.6 ps, and the unchanged top
assembles it and is SIGNOFF PASS (30 checks), with hold +2.4 ps at FF. `signoff run --release` passes at all four
levels in the checkout: the partition (29 checks), the top (30), the changed partition (30) and the top with it (31). Flat timing of the changed levels meets setup
(+10.5 ps) and fails on hold (-8.2 ps) and the port window (57.2 ps), for the causes of the frozen levels. Both misses
stand in `signoff/pending` with their figures, causes and attempts. The RTL last changed in commit `d38e636`, and the
late change's RTL patch in commit `55ef95a`.

## Targets and results

Figures name the run that made them. Run 037 built both levels at commit `6927ac9` by the targets of
`make signoff`, one after another: the partition's stages and views, its sign-off, the top's stages, its
sign-off, the scripts, flat timing and the hand-off. Run 040 ran `make signoff` of commit `bc4a288` in one piece,
which kept every stage by its key and repeated run 037's figures. The late change's chain had been built from its
synthesis just before, at commit `55ef95a`. The chain was run again from its Vt step at commit `411e752`, and the changed levels' sign-offs (with
`--record`), scripts, flat timing and hand-off were run by target on its databases. Timing rests on the
typical-only SRAM views with a 10% derate, and power and drop on their typical power, so those figures are
estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Payload flits per cycle, RX / TX | 1.0 / 1.0 | 1.0 / 1.0 (partition), 1.0 / 1.0 (minimum of eight links) | `d2d_link_tb`, `d2d_top_tb +test=workload` |
| Acknowledge loop | at most 12 cycles | 10 cycles | `d2d_link_tb +test=workload`, pipeline model |
| Partition cells after synthesis | about 25,000, `DESKEW_DEPTH` 3 to 6 | 22,868 at `DESKEW_DEPTH` 6 | run 037 |
| Top's own cells after synthesis | about 13,000 | 13,147 | run 037 |
| Partition setup at SS / hold at FF | 0 / 0 | +1.0 ps, TNS 0 / +1.0 ps (hold at TT +9.0 ps, at SS +6.5 ps) | run 037, sign-off |
| Top setup at SS / hold at FF | 0 / 0 | +10.5 ps, TNS 0 / +3.3 ps (hold at TT +6.9 ps, at SS +21.2 ps) | run 037, sign-off |
| Flat setup / hold across both levels | 0 / 0 | +3.4 ps at SS / -7.4 ps at FF, 376 endpoints (TT +4.4 ps, SS +8.3 ps) | `make flat-timing`, run 037 |
| Port registers against the top's mean | within 30 ps | -10.5 to +50.8 ps at SS, -9.0 to +39.5 ps at TT, -10.2 to +33.0 ps at FF | `make flat-timing`, run 037 |
| Partition port registers against its own mean | within 44.45 ps | port skew 28.4 ps at SS, 21.6 ps at TT, 18.5 ps at FF | run 037, sign-off |
| Partition utilization | 53% with the late change | 51.0% of a 14,786 um2 core (frozen, run 037); 52.96% with the change (run 040) | sign-off |
| Partition outline | at most 15,327 um2 | die 117 x 131 um (15,327 um2), core 114.84 x 128.84 um | run 025 |
| Block outline and aspect | about 7:1, at most 147,000 um2 | die 1,010 x 145.26 um (146,713 um2, 6.95:1), core 1,007.84 x 143.1 um, 87.2% utilization | run 037 |
| Channels between partitions | at most 10 um | 9.96 um | `make targets-d2d_top`, run 019 |
| SLVT share | at most 35% of cells | partition 20.4%, top 14.2% | `make targets-d2d_link`, `targets-d2d_top`, run 037 |
| Static IR drop | 0.6% partition, 2.4% top | partition 0.49% VDD / 0.48% VSS, top 1.80% VDD / 2.15% VSS | run 037, sign-off |
| Clock slew at TT | at most 60 ps | partition 39.3 ps, top 45.8 ps | run 037, sign-off |
| Scan chains | at most about 600 flops | partition 621 or 622, top 331, 332 and 99; all 88 chains shift on the final databases (runs 037 and 040); the changed partition's 10 chains (631 or 632) shift (run 040) | `make signoff-scripts`, `make scan-check-eco` |
| Four-state reset | no control output unknown | none, at both levels and on the partition's netlist, for the frozen design and for the late change, codes 6 and 7 included | `make reset-check` and `make reset-check-eco`, runs 037 and 040 |
| Coverage, lines / branches | 90% / 90% | partition 99.6% / 99.6%, top 99.1% / 98.6% | sign-off, in CI |
| Mutants, all / control | 26 of 30 / 14 of 20 | partition 29 / 19, top 28 / 17 (run 038); changed partition 28 / 19 (run 040) | sign-off, in CI |
| Late change: single-bit / double-bit W-queue errors | corrected / flagged | corrected with code 6 / flagged with code 7 (runs `secded_single`, `secded_double`, `secded_counts`) | `d2d_link_eco` and `d2d_top_eco` benches, run 023 |
| Late change: W path / acknowledge loop | at most one cycle more / unchanged | 10 cycles, against 9 frozen / 10 cycles | `d2d_link_eco` bench, run 023 |
| Late change: partition setup at SS / hold at FF | 0 / 0 | +3.7 ps, TNS 0 (TT +77.6 ps, FF +117.0 ps) / +1.8 ps (TT +7.6 ps, SS +3.2 ps) | `d2d_link_eco` sign-off, run 040 |
| Late change: partition port registers | within 44.45 ps | port skew 31.6 ps at SS | `d2d_link_eco` sign-off, run 040 |
| Late change: top setup at SS / hold at FF | 0 / 0 | +10.5 ps, TNS 0 / +2.4 ps (hold at TT +6.9 ps, at SS +21.2 ps); port skew 31.7 ps, IR 2.19%, routing and DRC pass | `d2d_top_eco` sign-off, run 040 |
| Late change: flat setup / hold | 0 / 0 | +10.5 ps at SS / -8.2 ps at FF, 537 endpoints; port window 57.2 ps at SS, 43.3 ps at TT, 36.3 ps at FF | `make flat-timing-eco`, run 040 |
| Sign-off at both levels and flat | SIGNOFF PASS | partition SIGNOFF PASS, top SIGNOFF PASS, flat timing FAIL (runs 037 and 040); changed partition SIGNOFF PASS (29 checks), unchanged top with it SIGNOFF PASS (30 checks), changed flat timing FAIL (run 040); `signoff run --release` PASS at all four levels (run 040) | runs 037 and 040 |

## Open items

The misses of the command stand in `signoff/pending` with their figures and causes. In short:

- Flat (runs 037 and 040): setup is met (+3.4 ps at SS), and hold at FF misses by 7.4 ps on 376 paths from the
  top's PHY inputs into the PHY input registers of the later links (link 6 worst), whose clock arrives up to 16.6 ps
  after the top's mean at FF. The port-register window is 50.8 ps at SS, 39.5 ps at TT and 33.0 ps at FF against
  30 ps, since the port registers inside each partition span about 50 ps and the partitions' mean lies 17 to 29 ps
  after the top's at SS.
- Flat timing of the changed levels (run 040) fails for the same causes: hold at FF -8.2 ps on 537 paths, and a port
  window of 57.2 ps at SS, with setup met (+10.5 ps).
- The flow's SPEF names three nets of the added clock gate in a form that the flow's sessions do not find
  (STA-1648), so the flow's repair, Vt step and Liberty views of the changed partition time them without wires.
  Sign-off extracts its own.
- Release 1.4 (`96341fb`) is not signed off, because flat timing fails.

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
machine's threads. A dry run of `.ci/run` on a clean clone of commit `5f1c8b0` with an empty home folder passed in 613 s with
`NUM_CORES=15` on an otherwise idle machine, 555 s of it the flow's chain and 432 s the top's function checks. CI
passed in 696 s at the landing of commit `e9063e1`.

`make signoff NUM_CORES=15` rebuilds both levels from the checkout to GDS, writes the partition's views, takes the late change
as an ECO on the finished partition, runs `signoff run` in full on the frozen and the changed levels, and then the
project's own scripts: the floorplan and target checks on the finished databases, `reset-check` and `reset-check-eco`, `scan-check` on
the final databases and `scan-check-eco` on the changed partition, `flat-timing` of both the frozen and the changed levels, and `handoff` of both, each with
its failing case. Steps that share no files run side by side, with the threads split between them: the top's flow
beside the partition's sign-off, and the top's sign-off beside the ECO with both ECO sign-offs and the scripts.
Every step runs, and `build/signoff/steps.txt` lists which passed. Each level's keyed flow stages run at `FLOW_CORES` (10)
threads whatever `NUM_CORES` is, because the results repeat exactly only at a fixed count, and a step that needs
only a level's netlist would otherwise build the level again at its own count. `SIGNOFF_FLAGS=--record` writes
each level's figures to `runs/signoff.csv`.

The top's last stage repairs the routed top on its extracted wires (`flow/lib/repair_routed.tcl`): slew and
hold, with the partitions' inputs set aside, then a new global route of the changed nets alone and a detailed
route of the top along its own global route, and last a setup repair by Vt alone, which changes no wire. After the repair the
partition trunk's shared chains take another Vt, in the counts that bring the eight partition clock pins closest
together at SS and FF. The ECO script patches and places the late change on the routed partition with every frozen
cell held, spreads the decoder and the added stage evenly over the kept area, and routes the partition in full
(`flow/lib/route_full.tcl`). The patch finds each net of the new netlist in the routed database by its value under
65,536 random assignments of the registers and ports, and copies the gates of those that it does not find; a
register's namesake is a register only. The patch also blocks every routing layer in the strips between the
core's west and east edges and the die edge, where the frozen partition has no wire, so that the changed abstract's
obstruction stays that of the frozen one. `flow/d2d_link/eco_repair.tcl` then
reads that route's extracted wires, delays to the mean the added registers whose clock nets clock no kept register,
and repairs slew, setup and hold with frozen cells kept in place. For setup, the added registers carry 50 ps more
clock uncertainty than the constraints give, the loss of their paths from the first route to the second in run 038,
and an added register that is still short, and that no port and not `rst_n` reaches, is first clocked later by
buffers on its own clock pin while the paths that it starts keep their margin. The repaired partition is then routed again along the first route's
guides (`flow/lib/route_guided.tcl`): only the changed nets get a new global route, every wire is dropped, and the
detailed router follows the kept guides, so that the frozen nets take about the paths that they had. It takes the
keep-outs out before it writes its database. Last, `flow/d2d_link/eco_vt.tcl` mends setup by Vt to 5 ps, on the added
cells first and then on frozen cells, whose places and footprints stay, timed by the mode's own constraints as
sign-off times them, in rounds on fresh extractions. The final report's Vt pass holds the changed partition's
register inputs to 3 ps of hold at FF, against 1 ps in the frozen one. `make scan-check-eco` shifts a pattern through the changed partition's chains as the patch stitched
them.

A checkout is laid anew for each run, so the dates of its files say nothing about what `build/` holds. Before a
level's flow runs, `scripts/stage_keys.py` computes each stage's key from the content of the files that the stage
reads (listed in the level's `config.mk`), the tools' versions and scripts, and the thread count, chained through
the stages. A stage whose key matches the one stored with its results is kept, and the first stage that differs
is built again with every stage after it. The partition's views are kept by the same rule, and the top's keys
include the partition's views, routed database and GDS, a GDS being keyed without its write dates. A stage whose
key holds is not handed to the flow at all. With an empty `build/` every stage is built. The ECO's steps
(`eco/eco.mk`) are kept the same way, each by a key of the files it reads: the patched synthesis with its splice,
the patch, the first route, the repair, the second route, the Vt step, the fill, the final report and the views. Every
step runs at 14 threads, the count of the run that made the ECO database, and the
patch's key holds the frozen database and the sign-off version in place of sign-off's parasitics, whose file
carries the date of each run. Each ECO step takes a lock, so that a second checkout on the same `build/` waits for
it, and a step that failed keeps a failed key and fails again at once on the same inputs, since the routes take
hours. Removing `build/eco/keys/NAME.failed` runs it again. The second route stops after 30 iterations and fails
if it has not ended within 2 h 30 min. `make signoff NUM_CORES=15` from an empty build folder took 4 h 12 min
(run 035): the partition's flow 55 min to its views, 38 min of it in detailed routing, the top's flow 1 h 16 min,
and the late change's steps 2 h 43 min, 49 min in its first route and 40 min in its second. The top's sign-offs
took 52 to 71 min beside the other steps, the partition's 9 to 14 min. `make signoff` of commit `b8d6038` with
every level stage kept but the top's last took 1 h 39 min (run 034). `make signoff` of commit `bc4a288`, with every stage
kept by its key, the late change's included, took 1 h 19 min (run 040). In run 037 the partition's stages took
1 h 20 min to its views beside the bench runs, its last stage and views again 16 min, the top's stages 2 h 2 min
beside the late change's routes, and the top's sign-off 41 min beside the scripts and flat timing.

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
