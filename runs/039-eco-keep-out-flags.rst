.. ===========================================================================
.. 039-eco-keep-out-flags.rst : ECO routes kept inside the frozen abstract
.. ===========================================================================

=====================================================
Run 039: ECO Routes Inside the Frozen Abstract, Flags
=====================================================

1. Routing Keep-out
===================

In run 038 one net of the late change's first route (``net3699``, on M2 and
M3) ran in the strip between the core's east edge at x = 115.884 um and the
die edge. The partition's abstract takes the bounding box of its shapes on
each layer as its obstruction, so the changed abstract reached 0.42 um
further east than the frozen one, and the unchanged top's wires at the
north-east corners of links 1 and 3 shorted to it (30 shorts). No other
wire of the frozen or the changed partition lies outside the core's west
and east edges.

The patch now sets routing obstructions on M1 to M6 over both strips
between the core and the die edge (``flow/d2d_link/eco.tcl``). They hold
through the first route, the repair and the second route, which takes
them out before it writes its database (``flow/lib/route_guided.tcl``).
The changed abstract's obstruction then spans x = 1.08 to 115.884 um on
every layer, as the frozen one does, and the routing check of the
unchanged top passes (``PASS routing``, no shorts).

2. Setup of the Flags
=====================

In run 038 the flags of the added stage read +5.6 ps at SS in the repair,
on the first route's extracted wires, and -44.0 ps on the second route,
which the Vt step took to -17.7 ps. The repair now times the added
registers with 50 ps more setup uncertainty on their clock pins than the
constraints give, and takes it off again before hold repair
(``flow/d2d_link/eco_repair.tcl``). Three repairs were routed:

* Sizing alone with the allowance added 59 cells and resized 49 added
  ones, 24 and 35 of them in the 10 um square of the decoder at (33, 118)
  to (43, 131) um, which is about 65% full. The second route stood at 141
  to 143 violations from its 14th to its 18th iteration, every one of them
  in that square, and was stopped.
* The flags were first clocked later by buffers on their own clock pins
  (three and two), and sizing did the rest. The second route ended with
  no violation after 6 iterations, and sign-off's setup passed (+0.2 ps at
  SS, the worst path being ``axi_wready`` into the W slice's output gate).
  Port skew failed, because ``rst_n`` resets the flags, which makes them
  port registers, and they stood 101.4 and about 68 ps after the mean at
  SS against 44.45 ps.
* A port register may be clocked later only while it stays within 40 ps of
  the mean, and a buffer that takes it beyond is taken out again
  (``0e56d63``). Each flag took one buffer (38.2 ps after the mean at SS in
  the repair), and sizing added 58 cells and resized 47. The second route
  went down to one violation by its 21st iteration and held it to the
  30th, an M3 spacing marker between ``VDD`` and
  ``u_req_queues/eco_0365_`` at (39.42, 124.45) um, so the step failed.
  The repair was reverted to the second form (``ed6e0fb``), whose chain
  completes.

The three routes are compared in the following table (violations after the
given iteration of the second route).

========= ============== ============ ======== ======== ======== ==========
Run       Flag clocks    Cells added  Iter. 4  Iter. 8  Iter. 14 End
========= ============== ============ ======== ======== ======== ==========
039a      none           59           663      512      143      stopped
039b      3 and 2        43           64       --       --       0 after 6
039c      1 and 1        58           403      166      95       1 after 30
========= ============== ============ ======== ======== ======== ==========

The Vt step now reads the mode's own constraints instead of the saved ones,
which carry the frozen partition's port references. With the saved ones,
``rst_n`` into lane 1's clock gates read +7.2 ps where sign-off read
-3.9 ps.

3. Sign-off of Run 039b
=======================

The chain of ``68a6a6a`` ran from the patch: the patch (12 min), the first
route at 14 threads (0 violations after 8 iterations, 35 min), the repair,
the second route (0 violations after 6 iterations, 26 min), the Vt step
(19 cells to SLVT, 16 of them frozen, -11.7 to 0.0 ps at SS in the flow),
the fill, the final report and the views.

.. code-block:: text

   SIGNOFF OPEN d2d_link_eco (not signed off): 28 passed; open: clocks
   OPEN  clocks       port_skew/func/SS/core_clk: 0.10142 ns (at most 0.04445),
                      u_axi_manager/w_stage3_corrected_q$_SDFFE_PN0P_/CLK at 0.4188,
                      mean 0.3174; 2 of 1712 port registers over

The figures of the changed partition are given in the following table.

=============================== ================ ================
Figure                          run 038          run 039b
=============================== ================ ================
setup at SS / TT / FF (ps)      -17.7 / +75.4 /  +0.2 / +74.9 /
                                +114.1           +115.9
hold at FF / TT / SS (ps)       +1.0 / +8.8 /    +1.6 / +8.4 /
                                +5.7             +2.1
port skew at SS (ps)            31.6             101.4
abstract obstruction, x (um)    1.08 to 116.303  1.08 to 115.884
IR drop                         0.49%            0.49%
utilization, SLVT               52.96%, 20.6%    52.96%, 20.8%
equivalence, RTL, gate runs     PASS             PASS
mutants, all / control          93.3% / 95.0%    93.3% / 95.0%
=============================== ================ ================

``targets-d2d_link_eco`` passes (53.0%, SLVT 20.8%, 10 chains, longest
632), ``scan-check-eco`` passes on all 10 chains (new in this run), and
``reset-check-eco`` passes with its bad case failing.

The unchanged top with run 039b's partition passes its routing check, which
failed on 30 shorts in run 038, and DRC on the merged GDS. It meets setup
(+10.5 ps at SS), port skew (31.7 ps) and IR drop (2.19%), and its hold at
FF misses by 0.12 ps on one path:

.. code-block:: text

   OPEN  slack        hold/func/FF: -0.000123 ns (at least 0), phy_rx_data[1672] to
                      g_link[6].u_link/phy_rx_data[136]; 1 of 8451 endpoints miss
   OPEN  levels       d2d_link: build/signoff/d2d_link_eco/report.json says OPEN
   SIGNOFF OPEN d2d_top_eco (not signed off): 28 passed; open: slack, levels

The partition holds the register behind that pin (``g_rx_lane[8]``
``rx_word_q[8]``) to 2.37 ps at FF, against 2.85 ps in the frozen partition,
because the change's full routes moved the PHY input's wires. The final
step's Vt pass holds register inputs to 1 ps, which leaves this one path
0.12 ps short at the top.

Flat timing of the changed levels meets setup (+2.1 ps at SS, against
-15.6 ps in run 038) and misses hold at FF by 10.4 ps on 515 endpoints. The
port registers stand from -8.6 to +59.6 ps of the top's mean at SS (window
59.6 ps, 44.3 ps at TT, 35.9 ps at FF), as in the frozen levels.

.. figure:: ../doc/images/d2d_link_eco_routed.png

   The changed partition of run 039b after its second route

4. Steps
========

The steps of run 039 are given in the following table.

================================== =============== ===========================
Step                               Commit          Outcome
================================== =============== ===========================
patch with the keep-out            ``532f832``     cells_added 2486, 12
                                                   obstructions
first route                        ``532f832``     0 violations after 8
                                                   iterations
repair and second route (039a)     ``532f832``     stopped at 143 violations
repair and second route (039b)     ``68a6a6a``     0 violations after 6
                                                   iterations
Vt step, fill, final, views        ``68a6a6a``     done
``signoff-d2d_link_eco``           ``68a6a6a``     OPEN on port skew, 28
                                                   passed
``targets-d2d_link_eco``,          ``68a6a6a``     pass
``scan-check-eco``,
``reset-check-eco``
repair and second route (039c)     ``0e56d63``     1 violation after 30
                                                   iterations, failed
``eco-d2d_top``,                   ``68a6a6a``     OPEN on hold at FF
``signoff-d2d_top_eco``                            (-0.12 ps, one path)
``flat-timing-eco``                ``68a6a6a``     FAIL on hold and the port
                                                   window, setup met
``handoff-eco``                    ``68a6a6a``     done
================================== =============== ===========================

5. Not Run
==========

``make signoff`` itself did not run, and no ``signoff run --release`` was
made. The sign-offs and scripts of run 039b were run by command on the
databases of ``68a6a6a``'s chain, since ``make`` would have rebuilt the
chain from the repair while the script of ``0e56d63`` stood in the
checkout. ``test-handoff`` was not run on the changed levels' hand-off. The
frozen levels were not run again.
