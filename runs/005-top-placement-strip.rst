.. ===========================================================================
.. 005-top-placement-strip.rst : top placement on a port buffer strip
.. ===========================================================================

==============================================
Run 005: Top Placement on a Port Buffer Strip
==============================================

1. Run
======

``make place-d2d_top`` took the top from synthesis through detailed
placement at 889 ps with 4 threads, in 18 min 38 s. The partition entered
as views written from its placed database (``make views-d2d_link
LINK_VIEW_SOURCE=3_place``), one corner a session and from constraints
without driving cells. The database was that of the RTL before the replay
pointer change, whose ports are the same.

The partitions no longer sit on the south edge. They stand on a strip of
eight cell rows (2.16 um) above the core's edge, at x = 2.112 um and a step
of 126.96 um, so that every partition pin lies on a top M5 track. The
channels are 9.96 um wide. The grid carries M7 at a 10.8 um pitch, M8 at
20 um and one VDD and one VSS strap on M9 under each 40 um bump column.

2. Cause and Fix
================

In run 004 the flow buffered every top port, but no rows stood near the
PHY ports, and the detailed placer failed on 97 port buffers and repeaters.
With the strip, the 4,096 PHY port buffers were legalized straight under
the partition pins that they drive or are driven by:

.. code-block:: text

   [INFO RSZ-0027] Inserted 3409 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 4722 BUFx2_ASAP7_75t_L output buffers.
   [INFO DPL-0020] Mirrored 8634 instances
   Design area 112130 um^2 81% utilization.

The worst paths left are the top's own, and no repair of setup runs
before the clock tree:

.. code-block:: text

   GROUP     16     -53.7  u_core_regs -> u_core_regs
   GROUP      1     -29.3  scan_en -> g_link[*].u_link
   GROUP      1     -27.2  u_reset_sync -> g_link[*].u_link

The first group is the status read multiplexer of the core registers,
whose sources spread along the 1 mm strip, with 890 ps of logic and
repeaters from ``capture_addr`` to ``read_data``. The other two are the
scan enable and the synchronized reset on their way to the outer
partitions, about 30 ps over the partition budgets of 430 ps and 350 ps.
The scan enable path exists only in the flow's constraints, where
``scan_en`` is left free.

The following table compares the trial of run 004 with this run, at the
slow corner with ideal clocks.

============================== =================== ===================
Figure                         Run 004             Run 005
============================== =================== ===================
Partition views from           clock tree, both    placement, one
                               corners at once     corner a session
Top cells after synthesis      13,231              13,231
Top cells after placement                          20,952 (2,392 um2)
WNS after global placement     -476 ps             -60.4 ps
TNS after global placement     -301.99 ns          -0.97 ns
WNS after detailed placement   failed              -53.7 ps
TNS after detailed placement   failed              -0.86 ns
Worst hold, ideal clocks                           +3.3 ps
Detailed placement             DPL-0036, 97 cells  legal
Utilization, partitions in     79.7%               80.8%
Outline                        1,010 x 140 um      1,010 x 140 um
============================== =================== ===================

3. Not Checked
==============

The partition views rest on an unrouted partition with ideal clocks, so
every figure here is an estimate. The first grid of this run put the VSS
strap west of the VDD strap under each bump column. The script now starts
each pair with VDD, which moves no cell. No clock tree, routing or power
analysis was run at the top, and the floorplan check passed on the placed
database.
