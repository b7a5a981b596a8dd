.. ===========================================================================
.. 029-top-clean-build.rst : the top with its new trees from a clean checkout
.. ===========================================================================

=======================================================
Run 029: Top With Its New Trees From a Clean Checkout
=======================================================

1. Run
======

Run 029 built the top from an empty folder on the clean checkout of run 028
(commit ``0c82a43``) with ``make final-d2d_top NUM_CORES=10``, against run
028's partition views, routed database and GDS. Its flow holds the clock,
reset and control trees of run 026's trial t8, which that run judged only as
trials started from run 022's placement. The run was judged at global
route. Detailed routing had started when the runs of the session ended, so
it did not finish, and sign-off, flat timing and the scan shift simulation
were not run on it.

2. Clock Tree Stage
===================

The stage's own report reads:

.. code-block:: text

   core clock roots: 2048 sinks, 20 of them clock gates, and u_reset_sync/u_core_reset/stage\[0\]\[1\]$_DFF_P_
   trial route: top registers +20.1 ps (SS) and +18.7 ps (FF) from the partitions', core reset +12.6 ps inside its budget
   clone_wide_buffers: 14 buffers over 24 loads within 100.0 ps of failing, 16 copies added
   partition inputs rst_n      slew  10.6 ps (g_link[5].u_link/rst_n), margin  +89.1 ps to 350 ps (g_link[0].u_link/rst_n)
   partition inputs cfg_*      slew  13.8 ps (g_link[1].u_link/cfg_far_b_depth[4]), margin  +79.1 ps to 300 ps (g_link[5].u_link/cfg_far_b_depth[7])
   clock slow: g_link[0].u_link/clk   pin  319.1 ps, registers  594.3 ps, from top mean   -0.5 ps
   clock slow: g_link[7].u_link/clk   pin  316.6 ps, registers  591.8 ps, from top mean   -3.1 ps
   clock fast: g_link[0].u_link/clk   pin  187.1 ps, registers  351.9 ps, from top mean   -1.9 ps
   clock fast: g_link[7].u_link/clk   pin  185.1 ps, registers  349.9 ps, from top mean   -3.8 ps

The eight partition clock pins lie within 2.5 ps of each other at SS and
2.0 ps at FF, on the stage's estimate. The gated branches came out within
-9.9 to +6.8 ps of the free registers.

3. Global Route
===============

Global route had no overflow (11.06% of the resources used, 272,135 um of
wire). The flow's repair ended with:

.. code-block:: text

   final |       0 |       0 |        1 |      0 |     0 |    +0.0% |   14.695 |   -10339.7 |        0.0 |      0 | g_link\[7\].u_link/phy_rx_data[98]
   [INFO RSZ-0046] Found 164 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 200 hold buffers.
   final |       0 |     200 |            0 |    +0.0% |  10.073 |   0.000 | g_slice[5].u_slice/err_count[45]$_SDFFE_PP0P_/SI

The figures are compared with trial t8 of run 026 in the following table.
Both are the flow's, with the SS and FF corners in one session.

=============================== =================== ===================
Figure at global route          Run 026, t8         Run 029
=============================== =================== ===================
Setup WNS of the flow's repair  +0.1 ps             +14.7 ps
Hold after repair, overflow     0, 0                +10.1 ps, 0
Partition clock pins, SS spread 14.5 ps             2.5 ps (tree stage)
Partitions from top mean, SS    -4.0 to +7.3 ps     -3.1 to -0.5 ps (tree stage)
rst_n margin to 350 ps, slew    +62.8, 12 ps        +89.1, 10.6 ps
cfg margin to 300 ps, slew      +63.4, 15 ps        +79.1, 13.8 ps
Hold buffers, tree and route    2,070 + 497         1,639 + 200
Design area                     125,662 um2 (87%)   125,622 um2 (87%)
=============================== =================== ===================

Run 029 starts from its own placement and a partition whose clock tree and
views are those of run 028, so the two columns differ in more than the
tree. The trunk net that run 026's t8 routed partly on M2 did not show as a
spread of the partition pins here, but the pins were not measured after
global route.

4. Not Run
==========

Detailed route, the final stage, sign-off, flat timing and the scan shift
simulation of this top were not run to the end. The clock arrivals after
global route were not measured with sign-off's arrival measure, and the
cause of the tree stage's 1,639 hold buffers (882 endpoints) was not
analysed.
