.. ===========================================================================
.. 003-link-clock-tree.rst : first clock tree of the link partition
.. ===========================================================================

=========================================
Run 003: First Clock Tree of the Link
=========================================

1. Run
======

``make cts-d2d_link`` built the tree on the placed partition of run 002's
RTL with two changes made since: scan ports with 430 ps in mode ``func`` and
the RTL of that hour. Before the tree, the hook took the 15 SRAM clock pins
off the clock net. After it, the hook put each pin on the leaf net of the
nearest flip-flop that shared its clock, read the constraints again so that
port budgets count from the registers' mean arrival, and repaired setup and
hold:

.. code-block:: text

   detach_sram_clocks: 15 SRAM clock pins detached
   attach_sram_clocks: 15 SRAM clock pins on register leaves
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1688 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

2. Findings
===========

The tree step's own report is taken before the hook runs. It still counts
port budgets from the ideal clock, so every output loses the insertion
delay, and it reads -229 ps. Once the constraints are read again, setup
missed by 15 ps before repair and by 9.8 ps after it, all on PHY inputs
into the lane input registers. Those registers sit on the south edge, the
farthest from the clock pin, yet the tree reaches them early (144 ps
against a mean of about 250 ps), so their inputs lose time against the
mean-based budget.

Hold repair added 4.1% of area and stopped at -15.8 ps with its 10 ps
margin. The remaining hold misses are on the PHY inputs, whose minimum input
delay is -30 ps, and on the write data pins of the queue SRAMs.

The following table gives the figures at the slow corner for setup and the
fast corner for hold.

============================== ================== ==================
Figure                         Tree step report   After the hook
============================== ================== ==================
Setup WNS                      -229.5 ps          -9.8 ps
Setup TNS                      -80.85 ns          -0.07 ns
Hold WNS                                          -13.8 ps
Hold TNS                                          -1.43 ns
Clock latency, min to max                         144 to 361 ps
Run time of the tree step                         227 s
============================== ================== ==================

3. Open
=======

The PHY and AXI port registers must arrive within 30 ps of the mean, which
this tree does not give: the port registers need a balanced branch of their
own. Hold at the SRAM write pins needs room for about five buffers an input,
which the 2.5 um pin lanes may not hold. Routing, parasitics and sign-off
timing were not run.
