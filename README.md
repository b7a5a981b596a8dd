# Borba-D2D

Borba-D2D is the die-to-die link subsystem of a chiplet-based server processor's I/O die, in ASAP7 at
1.125 GHz. Eight link partitions (`d2d_link`) stand in a row along the die edge, each joining a 16-lane PHY
(16 bits per lane per cycle each way) to an AXI4 manager port into the die fabric, with CRC-16 flits, go-back-N
replay and credit flow control. The top (`d2d_top`) holds the APB register block, the shared training sequencer
and the error counters. Each partition holds eight SRAM macros, 64 in the block.

![The block after routing (run 031): eight partitions under the top's M7, M8 and M9 grid at the locked outline of 1,010 x 145.26 um](doc/images/d2d_top_routed.png)

**Release 1.0 is commit `94efb9e`. Status: not signed off.** `make signoff` of a clean checkout of the release
commit ran through in 1 h 26 min with every stage kept by its key (run 036), after run 035 had built every stage
of both levels and every step of the late change from an empty build folder (commit `f459ed3`, 4 h 12 min). It
gives SIGNOFF PASS for the partition (27 checks) and for the top (28 checks), with the figures of runs 030 to 034,
and the project's scripts pass: floorplan and target checks, scan shift through every chain, four-state reset and
the frozen level's hand-off. Flat timing fails on setup at SS by 5.4 ps (PHY inputs of link 7, where 5% OCV on
some 630 ps of unshared clock path each way takes about 60 ps) and on the port-register window at SS and TT. The
late change (SEC-DED on the W queue) is routed at 53.35% utilization and signed off OPEN: setup -60.6 ps at SS
(`rst_n` into the changed W slice's output clock gate), hold -8.5 ps at FF on eight scan hops, and one port
register 135 ps late, an added flop that heads scan chain 9. The unchanged top assembles the changed partition and
meets its own timing (setup +2.7 ps at SS, hold +3.9 ps at FF, IR 2.20%), and is SIGNOFF OPEN only because the
partition is. The hand-off views of both versions are built by `make handoff` and `make handoff-eco`. Flat timing of the changed levels misses setup by 19.0 ps at SS, hold by 8.5 ps at FF and the port window.
Every miss stands in `signoff/pending` with its figure, cause and attempts. RTL freeze stands at commit `5c9cb9c`.

## Targets and results

Figures name the run that made them. Run 035 is `make signoff` of commit `f459ed3` from an empty build folder,
whose figures for both levels and flat equal those of runs 030, 032 and 034, and run 036 is `make signoff` of the
release commit `94efb9e`, which gave the same figures. Run 030 rebuilt both levels from a clean checkout with the RTL of `5c9cb9c`;
its partition is that of runs 027 and 028. Run 031 rebuilt the top's last stage with the repair after routing
(commit `6a3f716` for the route, `0d802e9` for the Vt step), and run 032 rebuilt it again with the trunk balanced by
Vt (commit `3315e69`). Timing rests on the
typical-only SRAM views with a 10% derate, and power and drop on their typical power, so those figures are
estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Payload flits per cycle, RX / TX | 1.0 / 1.0 | 1.0 / 1.0 (partition), 1.0 / 1.0 (minimum of eight links) | `d2d_link_tb`, `d2d_top_tb +test=workload` |
| Acknowledge loop | at most 12 cycles | 10 cycles | `d2d_link_tb +test=workload`, pipeline model |
| Partition cells after synthesis | about 25,000, `DESKEW_DEPTH` 3 to 6 | 22,862 at `DESKEW_DEPTH` 6 | run 027 |
| Top's own cells after synthesis | about 13,000 | 13,115 | run 022 |
| Partition setup at SS / hold at FF | 0 / 0 | +2.7 ps, TNS 0 / +1.1 ps (hold at TT +8.8 ps) | runs 027, 028 and 030, sign-off |
| Top setup at SS / hold at FF | 0 / 0 | +5.5 ps, TNS 0 / +4.0 ps (hold at TT +5.8 ps, at SS +10.0 ps) | runs 031 (`0d802e9`) and 032 (`3315e69`), sign-off |
| Flat setup / hold across both levels | 0 / 0 | -5.4 ps at SS, 136 endpoints, TNS -227 ps / +1.3 ps at FF (TT +5.8 ps, SS +10.0 ps) | `make flat-timing`, runs 032 and 034 |
| Port registers against the top's mean | within 30 ps | -16.4 to +41.1 ps at SS, -14.2 to +32.6 ps at TT, -13.3 to +29.5 ps at FF (per link in run 034) | `make flat-timing`, runs 032 and 034 |
| Partition port registers against its own mean | within 30 ps | port skew 31.3 ps; PHY inputs -21.4 to -9.3 ps at SS, -11.3 to -1.6 ps at FF | runs 025 and 027, sign-off |
| Partition utilization | 53% with the late change | 50.9% of a 14,786 um2 core (frozen); 53.35% with the change, routed | runs 030 and 034, sign-off |
| Partition outline | at most 15,327 um2 | die 117 x 131 um (15,327 um2), core 114.84 x 128.84 um | run 025 |
| Block outline and aspect | about 7:1, at most 147,000 um2 | die 1,010 x 145.26 um (146,713 um2, 6.95:1), core 1,007.84 x 143.1 um, 87.2% utilization | run 031 |
| Channels between partitions | at most 10 um | 9.96 um | `make targets-d2d_top`, run 019 |
| SLVT share | at most 35% of cells | partition 19.3%, top 14.6% | `make targets-d2d_link`, `targets-d2d_top`, run 030 |
| Static IR drop | 0.6% partition, 2.4% top | partition 0.49%, top 1.81% VDD / 2.16% VSS | runs 030 and 031, sign-off |
| Clock slew at TT | at most 60 ps | partition 31.6 ps, top 45.6 ps | runs 030 and 031, sign-off |
| Scan chains | at most about 600 flops | partition 621 or 622, top 331, 332 and 99; all 88 chains shift on the final databases | `make signoff-scripts`, run 032 |
| Four-state reset | no control output unknown | none, at both levels and on the partition's netlist | `make reset-check`, run 019 |
| Coverage, lines / branches | 90% / 90% | partition 99.6% / 99.6%, top 99.1% / 98.6% | sign-off, in CI |
| Mutants, all / control | 26 of 30 / 14 of 20 | partition 29 / 19, top 28 / 17 | sign-off, in CI |
| Late change: single-bit / double-bit W-queue errors | corrected / flagged | corrected with code 6 / flagged with code 7 (runs `secded_single`, `secded_double`, `secded_counts`) | `d2d_link_eco` and `d2d_top_eco` benches, run 023 |
| Late change: W path / acknowledge loop | at most one cycle more / unchanged | 10 cycles, against 9 frozen / 10 cycles | `d2d_link_eco` bench, run 023 |
| Late change: partition setup at SS / hold at FF | 0 / 0 | -60.6 ps, 59 endpoints / -8.5 ps, 8 endpoints | `d2d_link_eco` sign-off, run 035 |
| Late change: partition port registers | within 44.45 ps | 135.0 ps, one added register at the head of scan chain 9 | `d2d_link_eco` sign-off, run 035 |
| Late change: top setup at SS / hold at FF | 0 / 0 | +2.7 ps / +3.9 ps, IR 2.20% | `d2d_top_eco` sign-off, runs 035 and 036 |
| Late change: flat setup / hold | 0 / 0 | -19.0 ps at SS, 9 endpoints / -8.5 ps at FF; port registers -7.8 to +52.6 ps at SS | `make flat-timing-eco`, run 035 |
| Sign-off at both levels and flat | SIGNOFF PASS | partition SIGNOFF PASS, top SIGNOFF PASS, flat timing FAIL; changed partition SIGNOFF OPEN, changed top SIGNOFF OPEN on its partition, flat FAIL | `make signoff` of `94efb9e` (release 1.0), run 036 |

## Open items

The misses of the command stand in `signoff/pending` with their figures and causes. In short:

- Flat (runs 032, 034 and 035): setup at SS from the top's PHY inputs into link 7's PHY input registers, -5.4 ps. The input
  delay refers to a register of the top, and that register's branch and the partition's branch part at the clock
  port, so the 5% derate acts on about 630 ps of clock path each way, against about 300 ps in the partition's own
  sign-off. Balancing the trunk took it from -9.2 ps and brought flat hold from -2.7 to +1.3 ps at FF. The
  port-register window is missed at SS and TT, since the port registers inside each partition span about 53 ps.
  Both need the partition's PHY input budget or its port-register spread changed, that is, the partition built
  again and the late change taken again on it.
- Late change (run 035): setup at SS on `rst_n` into the changed W slice's output clock gate, -60.6 ps, whose
  path runs from the shared reset inverter in `g_rx_lane[0]` over two repair buffers and read +87.2 ps on the
  placement's estimate; hold at FF on eight scan hops of the W slice, -8.5 ps; and the port window on
  `w_stage3_data_q[135]`, which the patch put at the head of scan chain 9, 135 ps after the mean on the added
  gate's tree. Earlier attempts are a full second route (run 033, -279.1 ps), a guided second route with the
  decoder spread (run 034) and a fix step that puts each chain's first frozen flop back at its head and repairs
  setup and hold on the routed database (run 035), whose route of 327 changed nets stopped twice on SI pins
  without access (DRT-1231) and which was withdrawn. The flow's SPEF of the changed partition names three nets of
  the added clock gate in a form that the view sessions do not find, so its Liberty views time them without wires. The scan shift check does
  not run on the changed partition's chains.
- Release 1.0 (`94efb9e`) is not signed off. No `signoff run --release` has been made, since the changed levels
  and flat timing do not pass.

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
machine's threads. CI passed in 656 s at the landing of commit `87e962a`, and a dry run of `.ci/run` on a clean clone of commit `775e978` passed in 909 s with `NUM_CORES=6` beside an 8-thread route. Dry runs of `.ci/run` on clean clones passed in
1,218 s with `NUM_CORES=5` (commit `0d29b4b`) and in 1,278 s with `NUM_CORES=4` beside the flows (commit
`f049406`), nearly all of it the top's mutants.

`make signoff NUM_CORES=15` rebuilds both levels from the checkout to GDS, writes the partition's views, takes the late change
as an ECO on the finished partition, runs `signoff run` in full on the frozen and the changed levels, and then the
project's own scripts: the floorplan and target checks on the finished databases, `reset-check`, `scan-check` on
the final databases, `flat-timing` of both the frozen and the changed levels, and `handoff` of both, each with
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
(`flow/lib/route_full.tcl`). `flow/d2d_link/eco_repair.tcl` then
reads that route's extracted wires, delays the added registers' clock nets to the mean, and repairs slew, setup
and hold with frozen cells kept in place. The repaired partition is then routed again along the first route's
guides (`flow/lib/route_guided.tcl`): only the changed nets get a new global route, every wire is dropped, and the
detailed router follows the kept guides, so that the frozen nets take about the paths that they had. Last,
`flow/d2d_link/eco_vt.tcl` mends setup by Vt, on the added cells first and then on frozen cells, whose places and
footprints stay.

A checkout is laid anew for each run, so the dates of its files say nothing about what `build/` holds. Before a
level's flow runs, `scripts/stage_keys.py` computes each stage's key from the content of the files that the stage
reads (listed in the level's `config.mk`), the tools' versions and scripts, and the thread count, chained through
the stages. A stage whose key matches the one stored with its results is kept, and the first stage that differs
is built again with every stage after it. The partition's views are kept by the same rule, and the top's keys
include the partition's views, routed database and GDS, a GDS being keyed without its write dates. A stage whose
key holds is not handed to the flow at all. With an empty `build/` every stage is built. The ECO's steps
(`eco/eco.mk`) are kept the same way, each by a key of the files it reads: the patched synthesis with its splice,
the patch, the first route, the repair, the second route, the Vt step, the fill, the final report and the views. Its placement and
first route run at 8 threads and the rest at 14, the counts of the runs that made the ECO database, and the
patch's key holds the frozen database and the sign-off version in place of sign-off's parasitics, whose file
carries the date of each run. Each ECO step takes a lock, so that a second checkout on the same `build/` waits for
it, and a step that failed keeps a failed key and fails again at once on the same inputs, since the routes take
hours. Removing `build/eco/keys/NAME.failed` runs it again. The second route stops after 30 iterations and fails
if it has not ended within 2 h 30 min. `make signoff NUM_CORES=15` from an empty build folder took 4 h 12 min
(run 035): the partition's flow 55 min to its views, 38 min of it in detailed routing, the top's flow 1 h 16 min,
and the late change's steps 2 h 43 min, 49 min in its first route and 40 min in its second. The top's sign-offs
took 52 to 71 min beside the other steps, the partition's 9 to 14 min. `make signoff` of commit `b8d6038` with
every level stage kept but the top's last took 1 h 39 min (run 034).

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
