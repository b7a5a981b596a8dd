.. ===========================================================================
.. 024-top-route-repair.rst : the top's repair on extracted wires after routing
.. ===========================================================================

====================================================
Run 024: Top Repair on Extracted Wires After Routing
====================================================

1. Run
======

Run 024 ran the repair after detailed routing (``flow/lib/route_eco.tcl``,
the flow's ``POST_DETAIL_ROUTE_TCL``) on run 022's routed top, at 4 threads
beside other work, with the top's margins of 20 ps for setup and 5 ps for
hold. It started from run 022's ``5_2_route.odb`` in a session that skips the
detailed route itself and then sources the hook, so the tree is run 022's
and not run 026's.

2. Repair
=========

The hook extracted the routed wires with the platform's rules and read them
at SS and FF. Its figures before repair equal those of run 022's sign-off:

.. code-block:: text

   route eco before   slow  setup   -41.3 ps   hold     2.3 ps
   route eco before   fast  setup   137.8 ps   hold    -6.1 ps
   route eco before   24 setup and 21 hold endpoints violated, 7 slew and 0 capacitance pins over
   route eco repaired slow  setup    -1.1 ps   hold    13.7 ps
   route eco repaired fast  setup   136.3 ps   hold    -2.8 ps
   route eco repaired 2 setup and 10 hold endpoints violated, 1 slew and 0 capacitance pins over
   route eco: 64 cells added, 234 resized, 0 removed, 597 nets rerouted

Setup repair resized 525 cells (371 up in size, 154 to a faster Vt) and
could not mend the last two endpoints in the core register block without
buffering, which it may not do on routed nets. Hold repair put in 42 buffers
and left the register slices' scan inputs at -2.8 ps at FF, where more delay
would have broken the 20 ps setup margin.

3. Routing Again
================

The changed nets lost their wires and were routed again. Twice the detailed
router stopped in its third iteration on a pin of an unchanged cell beside
the changes, about 45 minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_train_seq/train_fails\[27\]$_SDFFE_PN0P_/D does not have access point
   route eco: DRT-1231, 1 more nets rerouted: u_train_seq/_0181_
   [ERROR DRT-1231] Pin g_slice\[1\].u_slice/cfg_replay_timeout\[3\]$_SDFF_PN0_/SE does not have access point
   route eco: DRT-1231, 1 more nets rerouted: net10296

Each time the hook destroyed that net's wires too and started the detailed
route again, which costs a whole route of the top, since the router does not
keep the earlier routing.

The third attempt stopped at the same stage on a third neighbouring pin, and
the hook ended with the error, after 4 h 20 min in all:

.. code-block:: text

   [ERROR DRT-1231] Pin u_core_regs/read_data\[22\]$_DFF_P_/SI does not have access point
   Error: detail_route_from_routed.tcl, 73 DRT-1231

4. Outcome
==========

The run failed, so it gives no routed database and no sign-off. The three
pins belong to unchanged scan flops of the north strip. Setup repair had
made 371 cells larger, and legalization fitted them between locked
neighbours, which is the likely cause; it was not checked. On the partition, where the same repair only swapped the
Vt of 15 cells and added 6, the route after it was clean at the first try
(run 025).

The repair is therefore left out of the top's flow (``flow/d2d_top/config.mk``)
until it keeps the cells' footprints (``repair_timing -match_cell_footprint``)
or holds the other wires while it routes, and the top's misses are addressed
by its new clock, reset and control trees (run 026). The figures before
repair show that the extraction in the hook agrees with sign-off's to
0.1 ps, at the top as at the partition.
