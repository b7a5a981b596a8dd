.. ===========================================================================
.. 013-link-sram-clocks.rst : a leaf buffer for each SRAM clock pin
.. ===========================================================================

==============================================
Run 013: A Leaf Buffer for Each SRAM Clock Pin
==============================================

1. Run
======

Sign-off of run 012 found one clock leaf net at 297 ps of slew at TT,
whose 31 registers arrived up to 148 ps after the mean:

.. code-block:: text

   fail slew/func/TT: 296.92 ps (at most 60), u_axi_manager/ar_pending_q$_SDFF_PN0_/CLK; 31 of 6213 pins over
   fail port_skew/func/SS/core_clk: 0.14818 ns (at most 0.04445), u_axi_manager/ar_pending_q$_SDFF_PN0_/CLK at 0.4412, mean 0.293

The SRAM clock pins are taken off the clock net before the tree and put
back afterwards on the leaf net of the register that was nearest to them.
Four of them (the read and write clocks of W queue macro 1 and AW queue
macro 0, 25 fF each) landed on ``clknet_leaf_109_clk_regs``, whose buffer
stands 40 um from the W macro. After the tree each SRAM clock pin now gets
a leaf buffer of its own, of the leaf buffer's size, placed at the pin and
fed from the net above its partner's leaf, so the SRAM is clocked at the
registers' level and no leaf carries its load.

The partition of run 012 was taken again from its placement through the
clock tree and global route with 4 threads, with nothing else changed.

2. Results
==========

All 15 SRAM clock pins got their own buffer:

.. code-block:: text

   attach_sram_clocks: 15 SRAM clock pins, 15 with a leaf buffer of their own

Measured after global route as sign-off measures it (each corner against
its own mean, midway between early and late), the port registers lay
within the 30 ps window at both corners, and no pin broke the slew limit:

.. code-block:: text

   MEANS slow 330.4 ps fast 188.1 ps
   GROUP phy_rx*  n=256  slow -3.4 to +11.2 ps   fast -1.7 to +8.2 ps
   GROUP axi_*    n=649  slow -13.7 to +20.0 ps  fast -11.3 to +16.4 ps

The following table compares the two runs after global route, from the
flow's timing on estimated wires.

=============================== ================ ================
Figure                          Run 012          Run 013
=============================== ================ ================
Global route overflow           0                0
Hold WNS (PHY, 10 ps margin)    -15.2 ps         -17.7 ps
Design area                     7,597 um2        7,511 um2
Utilization                     51.4%            50.8%
=============================== ================ ================

3. Not Run
==========

Detailed route, the final report and sign-off of this database had not
ended when this record was written. The routed partition of run 012,
which the top of run 014 assembles, predates the change.
