.. ===========================================================================
.. 025-link-phy-window.rst : PHY input registers ahead and repair after route
.. ===========================================================================

=========================================================
Run 025: PHY Input Window and Repair After Routing
=========================================================

1. Run
======

Run 025 rebuilt the partition from run 021's placed database (``3_place.odb``)
through the clock tree, routing, the new repair after detailed routing, the
final stage and the views, at 5 to 8 threads beside other work, and ran
``signoff run signoff/d2d_link.toml -D results=build/link-trial/... -j 9``.
The RTL, floorplan and placement are run 021's. The clock tree stage took
7 minutes, global route 15, detailed route 123 and the repair after it,
with its own detailed route, 62.

2. Cause
========

A PHY input has 650 ps between its latest and earliest budget (628 and -22
ps), so at the register the data must arrive within a window of the other
239 ps of the period, less the 35 ps of uncertainty and the 5% OCV of both
clock paths. Hold at FF needs about 53 ps of data delay, and setup at SS
leaves about 173 ps. Cells slow down about 2.3 times from FF to SS (a BUFx2
took 14.1 ps at FF and 32.8 ps at SS), so every ps of hold delay at FF costs
2.3 ps of setup at SS. In run 021 the input registers of lanes 14 and 15
were clocked up to 21.6 ps after the mean at FF, which asked for that much
more delay at FF, and the flow repaired hold on estimated wires, on which
those paths read better than on sign-off's extraction. The window closed from
both sides:

.. code-block:: text

   lane  7  setup   -2.8  hold   -4.3   (run 021, sign-off, ps)
   lane 14  setup    4.6  hold  -13.4

3. Fixes
========

The registers of each lane now have a leaf buffer of their own, fed from the
tree two levels above their old leaf (``advance_port_registers`` in
``flow/lib/clock.tcl``), and are trimmed to 15 ps ahead of the mean, within
the 30 ps window (``flow/d2d_link/cts_post.tcl``). At the clock tree stage:

.. code-block:: text

   advance_port_registers: 16 groups of port registers on leaf buffers of their own, 0 emptied leaf buffers removed
   balance_port_registers: round 0, port registers -6.9 to 12.7 ps from -15.0 ps after the mean at any corner, 0 nets early, 0 pins late

By sign-off's measure the registers moved 25 to 30 ps earlier at SS and 15
to 29 ps earlier at FF (section 4). The new buffer drives a long wire, whose
delay does not scale with the corner, so a branch built from the bulk's own
cells would move them more evenly.

The second fix is a repair after detailed routing (``flow/lib/route_eco.tcl``,
the flow's ``POST_DETAIL_ROUTE_TCL``). It extracts the routed wires with the
platform's rules in a session of its own, reads them at both corners,
repairs slew, setup (Vt and size only) and hold with the level's margins
(5 ps and 5 ps here), legalizes the new and resized cells with the others
locked, and routes the changed nets again:

.. code-block:: text

   route eco before   slow  setup    -5.8 ps   hold     9.6 ps
   route eco before   fast  setup   116.4 ps   hold   -13.8 ps
   route eco repaired slow  setup     5.1 ps   hold     9.6 ps
   route eco repaired fast  setup   120.1 ps   hold   -11.5 ps
   route eco: 6 cells added, 15 resized, 0 removed, 42 nets rerouted
   route eco: 0 DRC violations after rerouting

The flow's PHY hold figures carry its 10 ps PHY hold margin. The repair
swapped the Vt of 15 cells for setup and could add no hold buffer on the PHY
inputs, since one BUFx2 costs more setup at SS than those paths have.

4. Results
==========

Sign-off gave ``SIGNOFF FAIL`` with 28 checks passed: the pending setup row
had nothing left under it, and hold at FF missed by 0.66 ps:

.. code-block:: text

   fail pending/setup/*/SS: nothing fails under the pending row d2d_link:slack:setup/*/SS: remove the row
   fail hold/func/FF: -0.000656 ns (at least 0), phy_rx_data[252] to g_rx_lane[15].u_rx_lane/rx_word_q[12]$_DFF_P_/D;
        3 of 13101 endpoints miss, by 0.001505 ns in all

The figures of sign-off are compared with run 021's in the following table.

============================== ================= =================
Sign-off figure                Run 021           Run 025
============================== ================= =================
Setup at SS                    -2.8 ps (5)       +2.7 ps
Hold at FF                     -13.4 ps (153)    -0.66 ps (3)
Hold at TT                     +3.9 ps           +8.8 ps
PHY registers from the mean    +2.6 to +31.7 SS  -21.4 to -9.3 SS
                               -2.2 to +21.6 FF  -11.3 to -1.6 FF
Port skew                      32.7 ps           31.3 ps
Clock slew at TT               45.4 ps           31.6 ps
Static IR drop                 0.49%             0.49%
Utilization                    50.9%             50.9%
============================== ================= =================

Per lane at sign-off, setup at SS is 3.7 to 19.4 ps and hold at FF -0.7 to
+9.7 ps. The three misses are on lanes 9, 13 and 15, by 0.3 to 0.7 ps. A
BUFx2 would cost them about 28 ps of setup at SS, so the last step needs a
finer one, such as a slower Vt of the input buffer, which the repair does
not offer for hold.

5. Not Run
==========

The top was not rebuilt against this partition, so the flat timing and the
top's levels check of run 025 were not run.
