.. ===========================================================================
.. 002-link-first-placement.rst : first placements of the link partition RTL
.. ===========================================================================

==========================================
Run 002: First Placements of the Link RTL
==========================================

1. Runs
=======

``make place-d2d_link`` took the partition's RTL through synthesis,
floorplan with the scripted macro and pin placement, power grid, scan swap,
global placement, port buffering, design repair and detailed placement at
889 ps. Both runs used 4 threads and the same floorplan: a 117 x 117 um
outline, queue columns beside a north to south channel, the replay buffer
on the east edge and PHY pins on the south edge in lane order.

2. Cause
========

The first run missed by 385 ps. Every one of the 64 worst endpoints was in a
CRC tree, from the deskew flit register into the first CRC stage on the
receive side and from the header merge into the first stage on the transmit
side. The CRC function was written as a serial loop over the 240 bits, and
synthesis kept its chain of partial remainders, 34 XOR gates deep:

.. code-block:: text

   Startpoint: u_rx_deskew/flit[226]$_DFF_P_
   Endpoint: u_rx_crc/stage1_high_q[11]$_DFF_P_
   ...
   wns max -385.17
   tns max -28759.55

3. Fix
======

The CRC was rewritten as parity over constant masks, one mask per CRC bit,
which synthesis maps into balanced XOR trees. The second run then missed by
67 ps, on paths from the sequence check into the replay buffer's control and
from ``cfg_far_b_depth`` into the R and B credit logic. No timing repair runs
before the clock tree, so these figures are before repair.

The following table compares the two runs at the slow corner after
detailed placement.

============================= ============== ==============
Figure                        Serial CRC     Masked CRC
============================= ============== ==============
Cells after synthesis         21,601         20,933
Scan flip-flops               5,336          5,449
WNS                           -385 ps        -67 ps
TNS                           -28.8 ns       -2.05 ns
Worst hold (fast)             -30 ps         -30 ps
Utilization                   49.4%          48.2%
SLVT share of placed cells                   22%
Run time, synthesis to place  9 min 52 s     12 min 30 s
============================= ============== ==============

4. Not Checked
==============

Hold is not repaired before the clock tree, so the -30 ps at the PHY inputs
(the -30 ps minimum input delay) stands here. Global routing, the clock tree
and the power grid's drop were not run.
