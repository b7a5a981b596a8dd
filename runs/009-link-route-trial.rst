.. ===========================================================================
.. 009-link-route-trial.rst : first routing of the link partition
.. ===========================================================================

==============================================
Run 009: First Routing of the Link Partition
==============================================

1. Run
======

The partition of run 006, grown to 117 x 126 um, was taken from placement
through clock tree, global route, detailed route and the final report at
889 ps with 4 threads. Two trees were built on the same placement: the
first with BUFx24 alone, which the tree builder chose when given no
buffer list, and a second with BUFx4, BUFx8 and BUFx12f. The first was
stopped in detailed route once the second had shown the better tree, and
the second was routed to the end.

2. Clock Tree
=============

The smaller buffers gave the same insertion delay in less than half the
area, with fewer hold buffers and a faster tree at FF, which nearly closed
the PHY input hold after the tree, on estimated wires:

.. code-block:: text

   BUFx24 alone     clock buffer area 315.8 um2, hold buffers 2596
                    mean 337.8 ps (SS) 205.5 ps (FF), PHY setup -43.7 ps, PHY hold -16.6 ps
   BUFx4, 8, 12f    clock buffer area 177.6 um2, hold buffers 2329
                    mean 340.0 ps (SS) 191.7 ps (FF), PHY setup -29.4 ps, PHY hold -1.4 ps

Two faults of the port register balancing came up on the way. Moving a
late register's clock pin through the database left the parasitics out
of step:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

Pins are now moved through the timer (``disconnect_pin`` and
``connect_pin``). On the placement of the 117 x 128 um outline (section 4)
all 145 registers of the W output slice arrived 77 ps late, behind a clock
gate on an overloaded leaf net (111 fF, 197 ps slew). Moving the registers
themselves up a level slowed the upper net, so such a move is now taken
back when it makes its registers later, and registers behind a clock gate
move up by the gate's clock pin instead. On that database the slice's gate
moved up one level, and the port registers came to within -22 and +16 ps
of the mean.

3. Routing
==========

Global route found no overflow after five extra iterations, with M3 the
most used layer at 37%:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              290740         74253           25.54%             0 /  0 /  0
   M3              410629        152898           37.24%             0 /  0 /  0
   Total          1585930        344837           21.74%             0 /  0 /  0

Detailed route started from 8,025 violations, most of them on M2 (end of
line keep-out and shorts at cell pins), and converged in 2 h 19 min on 4
threads of a loaded machine:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8025.
   [INFO DRT-0199]   Number of violations = 1085.
   [INFO DRT-0199]   Number of violations = 690.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 0.

The final step wrote the database, the parasitics and the GDS, and ``make
views-d2d_link`` wrote the LEF and the slow and fast Liberty from the
extracted database. Sign-off's timing group was then run on it, with
``-D results=`` naming the trial's folder:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 47 pins over; worst u_tx_header/_1831_/A 0.3427 ns (at most 0.32)
   FAIL  slack        30 of 36 items passed
         fail hold/func/FF: -0.020003 ns (at least 0), phy_rx_data[249] to g_rx_lane[15].u_rx_lane/rx_word_q[9]$_DFF_P_/D; 222 of 13101 endpoints miss
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 82.931 ps (at most 60), u_req_queues/aw_write_pointer_q[3]$_SDFFE_PP0P_/CLK; 34 of 6213 pins over
   figures: period_ns=0.889 setup_slack_ns=0.00014 hold_slack_ns=-0.020003

Setup is met in both modes at every corner, and the port registers lie
within the window at every corner. Three faults remain. The PHY input
hold misses by 20 ps at FF, for the reason given in run 006. The clock pin
slew at TT reaches 83 ps on 34 registers, where a BUFx4 leaf drives a
large cluster, so the buffer list should start at BUFx8. The data slew
exceeds 320 ps on 47 pins of one header merge net, which the repair before
routing judged on estimated wires, so repair needs a slew margin.

4. Outline
==========

After global route and its repair, the partition held 7,294 um2 of cells
and macros, 51.4% of the 14,197 um2 core. The late change's 270 um2 would
bring it to 53.3%, above the planned 53%. The outline is therefore grown
by 2 um more, to 117 x 128 um (core 14,449 um2). One micron would be the
least that meets the plan (52.8% in a 14,325 um2 core), and the second
leaves about 70 um2 for the spread seen between runs and for the hold
buffers of the late change. The first run in the new outline reached
50.6% after global route, or 52.5% with the late change. The top grows to
1,010 x 150 um.

The following table gives the routed trial and the 117 x 128 um run as
far as global route, setup at SS and hold at FF, from the flow's own
constraints (``scan_en`` free) unless marked as sign-off's.

============================== ====================== ====================
Figure                         117 x 126 um, routed   117 x 128 um
============================== ====================== ====================
Clock buffers                  BUFx4, BUFx8, BUFx12f  same
Mean register arrival, SS / FF 309 / 177 ps           361 / 203 ps
Port registers from the mean   -24 to +19 ps (SS)     -21 to +16 ps (SS)
                               -13 to +14 ps (FF)     -10 to +14 ps (FF)
Global route overflow          0                      0
Setup WNS / TNS, flow          -26.8 ps / -2.17 ns    -9.8 ps / -0.29 ns
Setup WNS, PHY inputs          -14.1 ps               -8.3 ps
Hold WNS / TNS, flow           -17.0 ps / -0.62 ns    -13.0 ps / -1.25 ns
Setup slack, sign-off          +0.14 ps               not run
Hold slack, sign-off           -20.0 ps (FF)          not run
Detailed route violations      0                      not run
Utilization                    51.4% (7,294 um2)      50.6% (7,309 um2)
With the late change           53.3%                  52.5%
============================== ====================== ====================

The flow's figures of the routed trial use the extracted parasitics, and
those of the 117 x 128 um run the placement estimate after global route.

5. Not Checked
==============

Power, drop, DRC, LVS and the function checks were not run on the routed
trial, and its timing rests on typical-only SRAM views. The 117 x 128 um
run was in detailed route when this record was written.
