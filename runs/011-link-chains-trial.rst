.. ===========================================================================
.. 011-link-chains-trial.rst : partition with scan chains, to global route
.. ===========================================================================

====================================================
Run 011: Partition with Scan Chains, to Global Route
====================================================

1. Run
======

The partition of run 009 (117 x 128 um) was run again from synthesis with
three changes: scan chains stitched by location after global placement,
a clock tree of BUFx8 and BUFx12f only, and a 20% slew and capacitance
margin in repair. The flow's PHY input minimum was held 25 ps below the
budget, because sign-off had read the PHY input hold 20 ps worse than the
flow in run 009. The run went to global route with 8 threads and was then
stopped, because what it showed called for the changes of section 4.

Synthesis gave the same 22,869 cells. Detailed placement met setup with
ideal clocks. The ten chains hold 621 or 622 flops each, and the
floorplan check traced all 6,213 scan flops from ``scan_in`` to
``scan_out`` on the placed and the globally routed database.

2. Clock Tree and Ports
=======================

After the tree the port-register balancing brought the PHY and AXI
registers to within 12 ps of the mean at SS, where it measured:

.. code-block:: text

   balance_port_registers: round 3, mean 361.7 ps, port registers 350.2 to 381.8 ps, 0 nets early, 0 pins late

Measured at both corners, as sign-off measures it (midway between early
and late, each against that corner's mean), the PHY registers were
within the window but the AXI registers were not:

.. code-block:: text

   MEANS slow 338.2 ps fast 192.6 ps
   GROUP phy_rx*  n=256  slow +1.3 to +16.2 ps   fast +0.2 to +9.3 ps
   GROUP axi_*    n=649  slow -9.4 to +17.0 ps   fast -9.6 to +34.0 ps

A chain of clock buffers and a gated branch scale differently from SS to
FF, so balancing at SS alone left AXI registers 34 ps late at FF.

3. PHY Input Hold
=================

Hold repair after the tree stopped with the PHY input registers 51.5 ps
short, with the flow's extra 25 ps included:

.. code-block:: text

   final |  0 |  79 |  0 | +8.1% | -51.519 | -10665.089 | g_rx_lane[2].u_rx_lane/rx_word_q[1]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The path at FF showed why. Its launch is the budget's reference register,
which the flow, with both corners loaded, takes as the register nearest
the mean at both corners. That register (a gated deskew entry) arrived
175 ps at FF against a mean of 193 ps, so the PHY register, 9 ps after the
mean, was 27 ps after the reference. With 5% OCV on both clock paths and
no common path credited between a reference pin and a register, the hold
window at the PHY input was about 35 ps narrower in the flow than in
sign-off, which takes each corner's own mean. The same path had 83 ps of
setup slack at SS, which the repair could not spend because the hold it
was asked for would have cost more than that.

4. Changes That Followed
========================

* The flow's constraints move each budget by the reference register's
  offset from that corner's mean, the maximum by the SS offset and the
  minimum by the FF one (``FLOW_REFERENCE_OFFSETS``).
* The port-register balancing judges every register at SS and FF against
  each corner's mean.
* The PHY input minimum counts the top's port buffer (at least 8 ps at
  FF), which gives -22 ps in place of -30 ps. The Port Budgets document
  gives the derivation.
* The flow's extra PHY hold margin falls from 25 ps to 10 ps.
* The outline grows by 3 um in height, to 117 x 131 um (section 5).

5. Area
=======

Hold repair added 5,817 buffers, 3,674 of them on scan inputs, where a
flop's output feeds its neighbour's SI directly. After global route the
partition held 7,579 um2 of cells and macros, 52.5% of the 14,445 um2
core:

.. code-block:: text

   Design area 7579 um^2 52% utilization.

The late change's 270 um2 would bring it to 54.3%, above the 53% target.
The outline therefore grows to 117 x 131 um (core 14,796 um2), where the
same design sits at 51.2% and 53.0% with the late change. The top grows
to 1,010 x 153 um.

6. Figures
==========

The figures of the run are listed below, setup at SS and hold at FF from
the flow's own timing with estimated wires and typical-only SRAM views,
so they are estimates.

=============================== ===================================
Figure                          Run 011
=============================== ===================================
Cells after synthesis           22,869
Cells after global route        33,120
Global route overflow           0
Setup WNS / TNS after the tree  -1.5 ps / -0.71 ns
Setup WNS after global route    -5.8 ps
Hold WNS after global route     -51.2 ps (PHY inputs, 25 ps margin)
Utilization after global route  52.5% of 14,445 um2
=============================== ===================================

Detailed route, the final report and sign-off were not run on this
database.
