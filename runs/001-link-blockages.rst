.. ===========================================================================
.. 001-link-blockages.rst : partial blockages broke detailed placement
.. ===========================================================================

==========================================================
Run 001: Partial Blockages Break the Link's Detailed Place
==========================================================

1. Run
======

The first run of ``make place-d2d_link`` brought up the flow before the
RTL was written. Its netlist had the partition's ports, its eight macros and
about 18,700 cells, 5,713 of them flip-flops. The floorplan placed the
macros and pins by script and kept the lanes in front of the macro pins and
the room for the late change free with partial blockages (``create_blockage
-max_density 50`` and ``20``).

2. Failure
==========

Global placement honoured the partial blockages, but the detailed placer
then refused the taps and end caps that stand under them:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (851).
   [ERROR DPL-0033] detailed placement checks failed.

The 851 cells were the end caps beside the macros in the channel and the
taps in the strip reserved for the late change, all inside a partial
blockage.

3. Fix
======

Every blockage is now soft. Global placement leaves a soft blockage empty,
while the legalizer, timing repair and later changes may still use it. The
pin lanes became 2.5 um soft strips, and the channel keeps a 4 um soft
routing lane down its middle.

The following table compares the two runs.

========================== ================= =================
Figure                     Partial blockages Soft blockages
========================== ================= =================
Detailed placement         DPL-0033          legal
Cells outside rows         851               0
Utilization after place    47.5%             49.4%
========================== ================= =================

The second column is from the real RTL (run 002), which reached a legal
placement with the same macro and pin scripts.
