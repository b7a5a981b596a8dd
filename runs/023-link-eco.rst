.. ===========================================================================
.. 023-link-eco.rst : the late change as an ECO on the routed partition
.. ===========================================================================

======================================================
Run 023: Late Change as an ECO on the Routed Partition
======================================================

1. Run
======

Run 023 applied the SEC-DED change of the W queue to the routed partition of
run 021 with the ECO step of ``make eco-d2d_link NUM_CORES=4``, on a clone of
commit ``efcb441`` with the ECO targets and scripts added. The frozen database,
its synthesis, its chain report and its sign-off parasitics were copies of
run 021's, and make did not rebuild them. The patched RTL was synthesized
with the frozen flow's settings in 2 min 24 s, and the modules whose RTL is
unchanged were taken from the frozen netlist, so the changed netlist holds
the manager, the queues, the link control, the added clock gate and the
partition's own top from the new synthesis and 159 modules from the frozen
one.

The bench of the changed partition passed on RTL (``signoff run
signoff/d2d_link_eco.toml --only lock,design,bench``), 14 runs in 59 s,
among them ``secded_single`` and ``secded_double``, and so did the top's 13
runs with ``secded_counts``. Coverage of the changed partition was 99.6% of
lines and 99.6% of branches, and 29 of 30 mutants (19 of 20 in control) were
caught. The bench figures are given in the following table.

============================= ========= =========================
Figure                        Frozen    Changed partition
============================= ========= =========================
RX and TX flits per cycle     1.0       1.0
Acknowledge loop (cycles)     10        10, in every run
W path (cycles)               9         10, in every run
============================= ========= =========================

2. Netlist Patch
================

The script matches registers by name and finds every net of the new
netlist in the routed database by its value under 8,192 random assignments
of the ports and register outputs. Where no routed net matches, the driving
gate is copied. It reported:

.. code-block:: text

      62 s  registers: 151 renamed, 167 added, 0 removed
      74 s  sinks: 980 changed or added
      81 s  cells: 1678 added, 461 removed, 957 pins rewired
      84 s  patch: every sink of the new netlist matches

The 151 renamed registers are the W read register (145 bits, ``w_data`` to
``w_word_q``) and six error flags, which keep their places. The 461 removed
cells are gates of the three changed modules, 39 repair and hold buffers on
the rewired nets and 9 tie cells of the W macros' spare columns, which now
take the check bits. After the patch every input of a register, clock gate
or macro and every output port carries the same function as in the new
netlist.

3. Placement and Scan
=====================

The added cells were placed in the area kept free north of the W queue
(30.0 to 61.0 um by 119.0 to 128.8 um) and in the channel between the W
macros' pin lanes (45.5 to 58.5 um by 49.6 to 117.9 um), with every frozen
cell LOCKED during ``detailed_placement`` and PLACED again after it.

.. code-block:: text

      85 s  placement: 330 encoder cells, 1058 cells of the decoder and added stage
      86 s  placement: 1532 cells in the rooms, 146 beside their neighbours, 5085 fill cells removed
      95 s  scan: 166 flops on 10 chains, longest 638

The 146 cells beside their neighbours are changed control logic of the
manager (88), the queues (54), the receive link (3) and the link control
(1), whose inputs and loads lie far from the kept area. The 166 added scan
flops went onto the ten chains, 16 or 17 each, which now hold 637 or 638
flops.

Timing repair was limited to the 1,322 endpoints that the added cells
reach. Setup repair on estimated wires took 14 minutes and brought the
decoder's worst path (``u_axi_manager/w_stage3_corrected_q``) from -239 ps
to +0.2 ps with 422 buffers, 195 resized cells and 17 clones. Hold repair
left one scan input at -6.4 ps on estimated wires (RSZ-0064). Eleven frozen
cells took another Vt, and seven that repair had resized were given their
frozen master back, so that no frozen cell had to move. With every endpoint
timed again after legalization, the script read -70.0 ps of setup and
-18.7 ps of hold on estimated wires, which includes the frozen paths.

4. Routing
==========

The wires of 2,205 nets were destroyed and routed again globally in
11 minutes. The first detailed route stopped after 9 minutes of pin access
and 8 minutes of routing with

.. code-block:: text

   [ERROR DRT-1231] Pin g_tx_lane\[8\].u_tx_lane/tx_pin\[8\]$_SDFF_PN0_/SE does not have access point

on a frozen scan flop of the transmit lanes. The script destroyed the wires
of that cell's nets and started detailed routing again. In a fresh session
the detailed router does not keep the frozen wires. Its first iteration
ripped up and routed the whole partition, at the same CPU time as the frozen
run's first iteration, and ended with twice its violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17394.
   [INFO DRT-0267] cpu time = 02:47:18, elapsed time = 00:42:55, memory = 12177.58 (MB), peak = 13271.47 (MB)

The frozen run's first iteration ended with 9,143 violations, and its whole
detailed route took 88 minutes at about 6.4 threads. At 4 threads the ECO's
route would have needed well over an hour more, so it was stopped at the
start of the second iteration. Most of the added violations are likely to lie
in the kept area and the channel, which took 1,532 cells and the repair's
buffers in about 1,190 um2. That was not checked.

5. Routing With the Frozen Wires Held
=====================================

Holding the other wires as special nets, so that the router treats them as
fixed shapes, was tried on run 021's own database, read from its DEF. The
3,014 nets with a pin on a cell in the kept area or the channel lost their
wires, and the other 29,815 signal and clock nets were made special with
their 457,036 shapes. Global routing took 2 s. The detailed route at 4
threads is compared with the ECO's in the following table, which gives the
time of each iteration and the violations after it.

========================= ==================== ====================
Item                      Wires held           ECO route of run 023
========================= ==================== ====================
Nets routed               3,014                every net
Pin access                9 min 28 s           9 min 21 s
First iteration           11 min 12 s, 1,847   42 min 55 s, 17,394
Second iteration          14 min 20 s, 233     stopped
Third iteration           3 min 42 s, 114      --
Fourth iteration          2 min 13 s, 2        --
Detailed route in all     31 min 31 s, 0       --
Peak memory               8.0 GB               13.3 GB
========================= ==================== ====================

The held nets' wires are then exactly the frozen ones. The trial did not
splice the routed nets back into the database, and its layout was not
checked beyond the router's own count, so it shows the cost of the step and
not yet a result. The ECO script does not yet route this way.

6. Checks on the Placed Database
================================

The database after placement and scan (``6_eco_placed.odb``, before timing
repair) was judged as the final layout of ``signoff/d2d_link_eco.toml`` with
``--only frozen``. Outline, pins, pin order, ports and placement passed, and
the exceptions cover 612 changes, the 461 removed and 151 renamed cells. A
first run failed because the exception for fill matched nothing, since the
check does not count fill, and that exception was removed:

.. code-block:: text

   fail listed: 1 frozen.except names that match no change: FILLER_*

The floorplan check (``CHECK_LEVEL=d2d_link_eco``) read 52.4% utilization of
the 14,786 um2 core on the same database, within 52.0 to 54.0%, before the
662 cells of timing repair. It failed on the chain length, because the level
of the late change keeps the frozen limit of 625 flops, while the
specification allows the chains to grow to 640:

.. code-block:: text

   ok    utilization 52.4% of 14786 um2, planned 53.0%, within 52.0 to 54.0%
   FAIL  chain 0 holds 638 flops, above 625

The check now holds the level of the late change to 640 flops a chain.

The top's assembly was tried with run 021's partition standing in for the
changed one. The frozen top's DEF, read against the partition's abstract and
streamed with its GDS, passed ``--only frozen`` of
``signoff/d2d_top_eco.toml`` (netlist, ports, placement, pins, pin order and
outline).

7. Slack Before the Change
==========================

The slack before the change is given in the following table, from the frozen
run's sign-off. The ECO script read the same parasitics with both corners
loaded and found -1.2 ps of setup and -22.8 ps of hold.

============= =========== ===========
Corner        Setup       Hold
============= =========== ===========
SS            -2.8 ps     +16.7 ps
TT            +72.4 ps    +3.9 ps
FF            +116.0 ps   -13.4 ps
============= =========== ===========

The slack after the change is not known, because the route did not finish.

8. Not Run
==========

The following were not run: the end of detailed routing, fill, the final
report, the GDS and the views of the changed partition, the utilization
check on the finished database, the top's stream with the changed partition,
and the full sign-off of both levels. The counts of moved cells and of
rerouted nets that the script gives at its end were not reached.
