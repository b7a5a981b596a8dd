.. ===========================================================================
.. 004-top-trial-floorplan.rst : top floorplan on trial partition views
.. ===========================================================================

==================================================
Run 004: Top Floorplan on Trial Partition Views
==================================================

1. Run
======

The top was taken through floorplan and placement on views of the partition
written from its clock tree database (run 003), not from a routed one, so
that the floorplan scripts could be tried before the partition is routed.
The command was ``make place-d2d_top LINK_VIEWS=...`` with the views kept
apart from the partition's results.

The scripts placed the eight partitions in a row on the south edge, 10 um
apart, ordered by the top bus bits that their PHY pins reach, and put every
top port that reaches one partition pin straight below or above that pin.
The 4,096 PHY pins came out in lane order and the clock pin at the center of
the north edge. The power grid reached the partitions' M6 straps from M7.

2. Findings
===========

Detailed placement failed, and global placement missed timing by 476 ps:

.. code-block:: text

   [ERROR DPL-0036] Detailed placement failed.
   wns max -476.28
   1  -476.3  phy_rx_data[1418] -> g_link[5].u_link

The flow buffers every top port. A PHY port sits on the south edge under
its partition, where the partitions leave no rows, so its buffer was placed
in the strip or a channel, up to 120 um away. The 97 cells that the
detailed placer could not legalize were such port buffers and the
repeaters on their nets. Either the PHY ports are not buffered at the top,
or the partitions stand a few rows above the south edge to leave a strip of
rows for the buffers.

The floorplan check also failed on the supply pins. The core reached the
die's east and west edges, so the rails became supply pins on M1 and M2,
beside the M9 straps. The core is now inset by 1.08 um on every side.

The following table gives the figures of the trial.

============================== ===================
Figure                         Trial
============================== ===================
Top cells after synthesis      13,231
Scan flip-flops at the top     2,367
Utilization, partitions in     79.7%
WNS after global placement     -476 ps
Detailed placement             DPL-0036, 97 cells
Run time, synthesis to place   14 min 45 s
============================== ===================

3. Not Checked
==============

The partition views came from an unrouted database with both corners in one
session, so their fast view carries the slow clock to output. Nothing past
placement was run at the top.
