.. ===========================================================================
.. 019-make-signoff.rst : make signoff with the new grids, and its rerun
.. ===========================================================================

==================================================
Runs 019 and 020: ``make signoff`` With New Grids
==================================================

1. Runs
=======

Run 019 is ``make signoff NUM_CORES=12`` on a fresh clone of commit
``3644ea3``, with an empty ``build/``. It is the first routed run of the
grids of runs 015 and 016, the SRAM clock branches, the slew guard and the
BUFx4 delay cells of run 018, the scan port buffers, the slew repair after
global-route timing repair and the split top clock leaves. It took
4 h 20 min and ended with ``EXIT 2``.

Run 020 rebuilt the partition alone (``make signoff-d2d_link
NUM_CORES=6``) on a fresh clone of commit ``191bd35``, which names the
SRAM clock branch nets apart from their buffers. It took 2 h 41 min, beside
run 019. The top of run 019 was then judged again against the partition of
run 020 (``--only power,ir,levels`` and ``--only slack``), and the scan
shift simulation and flat timing ran on both.

The following table gives the time of the longest stages of run 019.

=============================== ============== ==============
Stage                           Partition      Top
=============================== ============== ==============
Synthesis                       1 min 53 s     42 s
Global placement                2 min 42 s     3 min 24 s
Clock tree                      4 min 10 s     9 min 32 s
Global route                    9 min 33 s     12 min 30 s
Detailed route                  44 min 53 s    42 min 50 s
Sign-off (12 threads)           7 min          65 min
=============================== ============== ==============

2. Results of the Flow
======================

Both levels routed with no overflow and no violation after detailed route.
The partition's design area was 7,521 um2 at 51% utilization. Its 15 SRAM
clock pins hung on 6 branches of their own, and port balancing inserted 48
delay buffers and estimated the port registers at -12.3 to +28.0 ps of the
mean. The top's design area was 125,521 um2 at 83%, with 49 buffers on 48
split clock leaves and 132 hold buffers after global route, where its setup
slack was estimated at +0.5 ps.

Run 020's partition is the same layout. Wire length (201,270 um), cell area
(4,631.5 um2) and every slack equal run 019's, and its LEF and Liberty
views are identical byte for byte.

3. Sign-off of the Partition
============================

In run 019 the routed netlist could not be read:

.. code-block:: text

   ERROR: Cannot add cell `\sram_clock_branch_0' because a signal with the same name was already created

The SRAM clock branch buffers and their output nets shared a name. The
checks that read the netlist (rtl, structure, crossings, equiv, power, ir,
gatesim) stopped, and the SPEF left 21 clock nets without parasitics. Run
020 passed all of them:

========================= =============================== ===============================
Item                      Run 017                         Run 020
========================= =============================== ===============================
Verdict                   SIGNOFF FAIL, 23 checks passed  SIGNOFF FAIL, 24 checks passed
Setup WNS at SS           +0.6 ps                         -2.8 ps, 5 endpoints
Hold WNS at FF            -9.1 ps, 113 endpoints          -13.4 ps, 153 endpoints
Static drop VDD / VSS     1.53% / 1.45%                   0.43% / 0.41% (limit 0.6%)
Port-register skew at SS  54.8 ps (limit 44.5 ps)         32.7 ps
Clock slew at TT          119.5 ps (limit 60 ps)          45.4 ps
Data slew                 330 ps at FF                    282 ps at SS (limit 320 ps)
Power                     85.8 mW                         85.8 mW
========================= =============================== ===============================

The rest of run 020's misses are pending rows that nothing failed under
(drop, port skew, both slews), which are now removed. The timing misses are
all on the PHY input registers:

.. code-block:: text

   fail setup/func/SS: -0.002754 ns (at least 0), phy_rx_data[123] to g_rx_lane[7].u_rx_lane/rx_word_q[11]$_DFF_P_/D; 5 of 13101 endpoints miss
   fail hold/func/FF: -0.013379 ns (at least 0), phy_rx_data[227] to g_rx_lane[14].u_rx_lane/rx_word_q[3]$_DFF_P_/D; 153 of 13101 endpoints miss

Their leaf arrives 33 ps before the mean at SS (290.7 ps against 323.8 ps)
and 48 ps after it at FF (210.0 ps against 161.7 ps). The branch runs about
120 um of wire from the clock pin on the north edge down to the PHY rows,
and that wire's delay is the same at both corners, while the gated bulk's
delay is mostly in cells.

4. Sign-off of the Top
======================

Run 019's top passed 22 checks and failed these:

.. code-block:: text

   fail setup/func/SS: -0.039805 ns (at least 0), u_core_regs/capture_addr[5]$_DFF_P_/QN to u_core_regs/select_read[11]$_DFF_P_/D; 95 of 8457 endpoints miss
   fail hold/func/FF: -0.011522 ns (at least 0), g_slice[1].u_slice/read_value[3]$_DFF_P_/QN to u_core_regs/g_link_regs[1].b_depth[5]$_DFF_P_/SI; 22 of 8427 endpoints miss
   fail slew/func/SS: 2 pins over; worst g_slice[0].u_slice/_1210_/Y 0.3278 ns (at most 0.32)
   fail rule/M4.W.3: 2804 of 'M4 vertical width may not be an even integer multiple of its minimum width'

The clock slew, the scan port buffers and the drop passed. The setup miss
is new. The capture_addr registers sit behind the core register block's
capture clock gate, whose branch launches them 108 ps after the leaf of
the capturing registers, and one BUFx5 drives the decode's 73 loads. The
flow's own report after routing gives the same -39.8 ps, so the loss lies
between global route and the routed wires. The DRC markers are in the
partitions. The marker probed is the M4 end of a 2 x 1 via array from M5 to
M4 under the 0.216 um M5 straps of the partition's grid of run 016. The
partition's own run drew 36 of its 168 windows and met none.

Run 019's top counted each partition at 0 mW, since the partition's power
check had stopped, and gave a drop of 0.54% on 7.9 mW. The top's note says
so. Judged again with run 020's partition at 85.8 mW each:

.. code-block:: text

   PASS  power        4 of 4 items passed, 205 s
           note: each d2d_link counts with the 85.8 mW of its own run

The block's power is 694 mW and the drop 1.80% on VDD and 2.14% on VSS,
against the 2.4% of the top's share (run 015 estimated 1.82% and 2.15%).
The levels check stays open, because the partition's run does not pass.
The record's setup and hold figures of the top were written again from
this top with ``--only slack --record``.

5. The Project's Scripts
========================

Run 019's steps:

.. code-block:: text

   FAIL  signoff-d2d_link
   FAIL  signoff-d2d_top
   PASS  targets-d2d_link
   PASS  targets-d2d_top
   PASS  reset-check
   PASS  test-reset-check
   FAIL  scan-check-final
   PASS  test-scan-check
   FAIL  flat-timing
   PASS  test-flat-timing

The scan shift simulation and flat timing failed on the same netlist error,
as they must: Icarus refused the netlist, and flat timing found 408 nets
unannotated. With run 020's partition the scan shift simulation returned
the pattern on the partition's 10 chains (91 s) and on all 88 chains of the
block (885 s). Flat timing on run 019's top and run 020's partition gave the
following figures.

=========== ============ ============ ============== ================
Mode/corner Setup WNS    Hold WNS     Failing        Port window
=========== ============ ============ ============== ================
func SS     -42.0 ps     +2.5 ps      1,489 / 0      39.2 ps
func FF     +119.4 ps    -11.5 ps     0 / 24         23.9 ps
shift SS    +728.4 ps    +2.5 ps      0 / 0          39.2 ps
shift FF    +807.2 ps    -11.5 ps     0 / 24         23.9 ps
=========== ============ ============ ============== ================

The worst setup path is still the reset from the top's core reset
synchronizer into the partitions (run 017 gave -76.7 ps). The port
registers lay from -39.2 to +28.1 ps of the top's mean at SS, outside
30 ps on links 2 and 3.

6. Causes and Next Steps
========================

* The net names were fixed in ``191bd35``. A full ``make signoff`` from
  that commit has not been run.
* Partition PHY inputs: the branch needs the same share of wire and cell
  delay as the gated bulk, or its own delay cells near the clock pin.
* Top setup: the capture clock gate's branch in the core register block,
  and the 73-load decode.
* Partition grid: via arrays from M5 to M4 whose M4 width is legal.
* Reset into the partitions: a sharp edge at each partition pin.
