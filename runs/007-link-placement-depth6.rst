.. ===========================================================================
.. 007-link-placement-depth6.rst : partition placement at DESKEW_DEPTH 6
.. ===========================================================================

=================================================
Run 007: Partition Placement at DESKEW_DEPTH 6
=================================================

1. Run
======

``make ci`` was run on a clean copy of the tree of commit ``c68a1d9`` with
the flow files of that afternoon, from an empty ``build/`` and an empty home
folder, at 4 threads. Its flow part took the partition from synthesis
through detailed placement at 889 ps and ran the placement and floorplan
checks, each also on its bad cases. This is the first placement of the RTL
with ``DESKEW_DEPTH`` 6, the replay pointer change and the four-beat W
slice, in the 117 x 126 um outline.

2. Result
=========

The partition comes within 6 ps of the clock before any timing repair:

.. code-block:: text

   tns max -182.66
   wns max -5.45
   ok    utilization 47.4% of 14197 um2, planned 53.0%
   ok    8 macros fixed in R0 MY with keep-outs and pin lanes
   ok    512 PHY pins in lane order, lane 0 at the west
   CHECK PLACE PASS
   CHECK FLOORPLAN PASS

Every bad case failed for the reason it was built for: an unmatched port
name in the constraints, an unconstrained output, a turned, moved,
overlapping and unplaced macro, two unconnected supply pins, and a turned
macro, a moved clock pin and two swapped PHY pins for the floorplan check.

The following table gives the figures at the slow corner with ideal clocks.

================================ ====================
Figure                           Run 007
================================ ====================
Cells after synthesis            22,869
Placed cells, taps left out      23,470
SLVT share of placed cells       26.1% (6,128)
Scan flip-flops                  6,213
WNS / TNS after placement        -5.45 ps / -0.18 ns
Utilization                      47.4% of 14,197 um2
================================ ====================

3. Not Checked
==============

No hold, clock tree, routing or drop analysis was part of this run. The
SRAM views are typical only, so the figures are estimates.
