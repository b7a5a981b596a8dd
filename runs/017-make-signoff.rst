.. ===========================================================================
.. 017-make-signoff.rst : make signoff from a clean checkout
.. ===========================================================================

===============================================
Run 017: ``make signoff`` From a Clean Checkout
===============================================

1. Run
======

``make signoff NUM_CORES=12`` ran on a fresh clone of commit ``04e530b``,
with a home folder of its own and an empty ``build/``. It rebuilt the
partition from its RTL to GDS, wrote its views (LEF, and SS, FF and TT
Liberty, one corner a session), ran the sign-off on it, built the top on
those views to GDS, ran the sign-off on the top, and then the project's own
scripts. The run took 4 h 47 min. Its flow holds the SRAM clock buffers of
run 013, so this is the first routed partition with them; everything else
is the flow of runs 012 and 014.

The following table gives the time of the longest stages.

=============================== ============== ==============
Stage                           Partition      Top
=============================== ============== ==============
Synthesis                       2 min 14 s     1 min 4 s
Global placement                2 min 51 s     5 min 18 s
Clock tree                      4 min 4 s      12 min 45 s
Global route                    10 min 15 s    11 min 39 s
Detailed route                  66 min 1 s     36 min 47 s
Sign-off (12 threads)           14 min         52 min
=============================== ============== ==============

2. Results of the Flow
======================

Both levels routed with no overflow and ended detailed route with no
violation:

.. code-block:: text

   d2d_link  [INFO DRT-0199]   Number of violations = 0.
   d2d_top   [INFO DRT-0199]   Number of violations = 0.

The partition's design area was 7,511 um2 at 51% utilization, with 1,538
hold buffers from the tree step. The top's chain of BUFx12f came to 12
stages against the partition's insertion of 264.0 ps at SS and 158.7 ps at
FF, and the top's design area was 125,486 um2 at 83% utilization with the
partitions.

3. Sign-off
===========

The following table gives the verdicts and the misses. The partition's
setup and the top's setup now pass.

========================= ====================================== =======================================
Item                      d2d_link                               d2d_top
========================= ====================================== =======================================
Verdict                   SIGNOFF FAIL, 23 checks passed         SIGNOFF FAIL, 23 checks passed
Setup WNS at SS           +0.6 ps                                +1.0 ps
Hold WNS                  -9.1 ps at FF, 113 endpoints (PHY)     -20.7 ps at FF, 33 endpoints
Static drop VDD / VSS     1.53% / 1.45% (limit 0.6%)             10.36% / 8.65% (limit 2.4%)
Clock slew at TT          119.5 ps on 8 pins                     101.1 ps on 17 pins
Port-register skew at SS  54.8 ps after the mean, 10 registers   passed
Data slew                 330 ps at FF, 16 scan-enable pins      391 ps at SS, 8 pins
Other                     record (wire length moved)             port buffers (scan_out[84], [87]),
                                                                 levels, record (hold moved)
Power                     85.8 mW (66.5 mW in the macros)        693.6 mW
========================= ====================================== =======================================

The lines of the partition's misses:

.. code-block:: text

   fail hold/func/FF: -0.009065 ns (at least 0), phy_rx_data[255] to g_rx_lane[15].u_rx_lane/rx_word_q[15]$_DFF_P_/D; 113 of 13101 endpoints miss
   fail port_skew/func/SS/core_clk: 0.054848 ns (at most 0.04445), u_axi_manager/ar_pending_q$_SDFF_PN0_/CLK at 0.3463, mean 0.2915; 10 of 1766 port registers over
   fail slew/func/TT: 119.48 ps (at most 60), u_axi_manager/u_w_slice/spare_read_q[1]$_SDFFE_PN0P_/CLK; 8 of 6213 pins over
   fail drop/VDD: 1.5267 % (at most 0.6), 10.7 mV at u_req_queues/u_aw_sram/g_macro[1].u_macro (64.04, 57.072)

and of the top's:

.. code-block:: text

   fail hold/func/FF: -0.020664 ns (at least 0), g_slice[0].u_slice/read_value[20]$_SDFF_PP0_/QN to u_core_regs/g_link_regs[1].b_depth[0]$_DFF_P_/SI; 33 of 8427 endpoints miss
   fail drop/VDD: 10.362 % (at most 2.4), 72.5 mV at g_link[3].u_link (441.474, 68.397)
   fail slew/func/TT: 101.07 ps (at most 60), g_slice[7].u_slice/state[0]$_SDFF_PN0_/CLK; 17 of 2417 pins over
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[84], scan_out[87]

Equivalence, LVS, routing, DRC (36 of 168 windows at the partition, 324 of
1,616 at the top), the benches on the netlists, coverage and mutants passed
at both levels, and so did the constraint checks (sdc, constrained,
exceptions) and crossings. The two pending rows for setup were removed,
since nothing failed under them, and the record's figures were written
again from this run (``--only routing`` and ``--only slack`` with
``--record``).

4. The Project's Scripts
========================

``build/signoff/steps.txt`` of the run:

.. code-block:: text

   FAIL  signoff-d2d_link
   FAIL  signoff-d2d_top
   PASS  targets-d2d_link
   PASS  targets-d2d_top
   PASS  reset-check
   PASS  test-reset-check
   PASS  scan-check-final
   PASS  test-scan-check
   FAIL  flat-timing
   PASS  test-flat-timing

The target checks passed on both finished databases: partition 50.8% of
14,786 um2, SLVT 19.6% of 32,155 cells, 10 chains of 621 or 622 flops
traced port to port; top 82.6%, aspect 6.60:1, SLVT 16.0% of 23,325 cells,
channels within 10 um, 8 chains of at most 332 flops. The four-state reset
simulation passed on both levels' RTL and on the partition's netlist, and
failed on its bad case as it must. The scan shift simulation of the final
databases returned the pattern on the partition's 10 chains (80 s) and on
all 88 chains of the block (937 s in Icarus).

The flat timing step of the run used the script of ``04e530b``, which
took the reference register for the top's port budgets from the
partitions' registers too. It failed with the same worst figures at SS
(setup -76.7 ps, hold -2.1 ps) and at FF (hold -20.7 ps). It was run again
with the corrected script on this run's sign-off outputs:

=========== ============ ============ ============== ================
Mode/corner Setup WNS    Hold WNS     Failing        Port window
=========== ============ ============ ============== ================
func SS     -76.7 ps     -2.1 ps      1,410 / 1      36.7 ps
func FF     +128.7 ps    -20.7 ps     0 / 99         26.5 ps
shift SS    +687.2 ps    -2.1 ps      0 / 1          36.7 ps
shift FF    +792.4 ps    -20.7 ps     0 / 98         26.5 ps
=========== ============ ============ ============== ================

The worst setup path runs from the top's core reset synchronizer into a
partition, where the reset arrives at the pin with a 236 ps edge after a
BUFx12f drives 78 ps of wire, and the partition's input buffer then takes
99 ps:

.. code-block:: text

        236.3   78.4  950.3 v g_link[0].u_link/input1007/A (BUFx12_ASAP7_75t_R)
   11.3   34.8   99.0 1049.3 v g_link[0].u_link/input1007/Y (BUFx12_ASAP7_75t_R)

Each level passes this path on its own, because the partition's view takes
its ``rst_n`` setup arc at a zero input slew and its capture clock late.
The partitions' port registers lay from -36.7 to +3.1 ps of the top's mean
at SS, outside the 30 ps window on links 2 and 3.

5. Causes and Next Steps
========================

* Partition clocks: one upper clock net carried six SRAM clock buffers,
  eight W-slice flops that port balancing had moved up, and nine leaves,
  over 57 um. Its registers came 55 ps late with 119 ps of clock slew. The
  SRAM buffers now hang on a branch of their own and such moves are guarded
  by slew (run 018).
* Partition PHY inputs: their registers arrive 33 ps before the mean at SS
  and 32 ps after it at FF, because their buffered branch scales from SS to
  FF unlike the gated bulk that sets the mean. Setup passes by 0.6 ps, so
  hold at FF has no room. The branch needs cells that scale like the gated
  clock, or the gates a faster Vt.
* Static drop at both levels: the grids of runs 015 and 016 are estimated
  at 1.82% and 2.15% (top) and 0.43% and 0.41% (partition).
* Top: slew repair after global route, the scan port buffers and the split
  clock leaves of run 015 are not yet in a routed top. The reset needs a
  sharp edge at the partition pins, such as a buffer at each pin, and the
  partition's view a setup arc that counts the edge.
* Top hold: the register slices' outputs into the core register block's
  scan inputs, 20.7 ps at FF.
