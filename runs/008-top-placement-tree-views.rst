.. ===========================================================================
.. 008-top-placement-tree-views.rst : top placement on clock tree views
.. ===========================================================================

================================================
Run 008: Top Placement on Clock Tree Views
================================================

1. Run
======

The partition grew to 117 x 126 um (run 006), so the top grew to
1,010 x 148 um and was placed again, from synthesis through detailed
placement at 889 ps with 4 threads, in 20 min 29 s. The partition entered
as views written from its clock tree database (``make views-d2d_link
LINK_VIEW_SOURCE=4_cts``), one corner a session and without driving cells,
so that its arcs carry its own insertion delay. The partitions stand at
y = 4.32 um on the eight-row strip, with 9.96 um channels and a 15.5 um
north strip.

The first attempt stopped before placement:

.. code-block:: text

   [ERROR MPL-0006] Found macro that does not fit in the core.
      Height  |            146.00 |   145.80

The stock macro placer runs after the floorplan script and checks every
fixed macro against the core with its own halo of 10 um. Its halo is now
set to that of the rows (1.08 um).

2. Results
==========

With the partition's insertion delay in its views, the paths from the top
into the partitions no longer miss. The status read paths of the core
registers, which missed by 54 ps in run 005, now pass through the read
multiplexer pipelined over three stages in the RTL. The top's clocks are
still ideal, so these figures hold only once the top's registers are
balanced to the partitions' insertion delay, as planned.

The following table compares run 005 with this run, at the slow corner for
setup and the fast corner for hold.

============================== =================== ===================
Figure                         Run 005             Run 008
============================== =================== ===================
Partition outline              117 x 117 um        117 x 126 um
Partition views from           placement           clock tree
Core register read             one stage           three stages
Top outline                    1,010 x 140 um      1,010 x 148 um
Top cells after synthesis      13,231              13,123
Top cells after placement      20,952 (2,392 um2)  20,912 (2,389 um2)
WNS / TNS, global placement    -60.4 ps / -0.97 ns -4.0 ps / -0.06 ns
WNS / TNS, detailed placement  -53.7 ps / -0.86 ns 0 / 0
Worst hold, ideal clocks       +3.3 ps             +4.4 ps
Utilization, partitions in     80.8%               82.1%
============================== =================== ===================

3. Not Checked
==============

The views rest on an unrouted partition, so the figures are estimates. The
top's clock tree, routing and power analysis were not run. The floorplan
check passed, and the M9 straps lie under the bump columns as the sign-off
configuration's sources assume (VDD 3.2 um west of each column's center,
VSS 3.2 um east).
