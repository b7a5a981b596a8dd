.. ===========================================================================
.. 040-eco-flags-vt-margin.rst : flags without reset, ECO Vt margin
.. ===========================================================================

==========================================================
Run 040: Late Change's Flags Without Reset, ECO Vt Margin
==========================================================

1. Flags of the Added Stage
===========================

In run 039b the changed partition met setup only because its repair clocked
the two error flags of the added W stage, ``w_stage3_corrected_q`` and
``w_stage3_uncorrectable_q``, later by three and two buffers. The flags had
a synchronous reset, so ``rst_n`` reached them and sign-off counted them as
port registers, and port skew failed at 101.4 ps against 44.45 ps. Their
decoder paths also ran through the enable and reset gates of an
``SDFFE`` register.

The flags are read only while the stage is valid: codes 6 and 7 are gated
by the stage's push, and the uncorrectable flag zeroes the beat that the
push writes into the W slice. They now sit in the stage's gated register
with its data and last bit, without a reset (``eco/secded_rtl.patch``,
``55ef95a``). The stage's valid, zero and read flags keep their reset. The
changed bench passes all 15 runs, and ``reset-check-eco`` passes with its
bad case, a manager that takes codes 6 and 7 from the decoder unqualified,
failing as before (the case was taken again from the new manager).

The repair now also leaves every register that ``rst_n`` reaches on its own
clock, since sign-off counts it as a port register. The repair's figures on
the first route are compared in the following table (slack with the 50 ps
allowance on the added registers, flow figures).

============================== ================== ==================
Figure                         run 039b           run 040
============================== ================== ==================
setup at SS before the repair  -85.3 ps           -2.7 ps
registers clocked later        flags, 3 and 2     4 W data bits, 1
                               buffers            buffer each
cells added / resized          43 / --            42 / 2
second route                   0 after 6          0 after 8
                               iterations         iterations
============================== ================== ==================

2. Vt Step Margin
=================

The chain of ``55ef95a`` reached sign-off in ``make signoff`` of ``bc4a288``,
and the changed partition failed setup at SS by 0.44 ps on two paths:

.. code-block:: text

   FAIL  slack        fail setup/func/SS: -0.00044 ns (at least 0), rst_n to
                      g_rx_lane[1].u_rx_lane/g_entry[0].u_gate/u_icg/ENA;
                      2 of 13315 endpoints miss
   FAIL  clocks       fail pending/port_skew/*: nothing fails under the pending
                      row d2d_link_eco:clocks:port_skew/*: remove the row

The Vt step after the second route swaps the cells of each path below its
margin to SLVT. The margin was written as ``5 * 1e-12``, but slack in these
sessions is in the SDC's unit, ps, so the margin was about 0 ps and the step
stopped at +0.2 ps in its own timing. The margin is now 5 ps, and the step
swaps in rounds, each on a fresh extraction, until no path is below it
(``flow/d2d_link/eco_vt.tcl``, ``411e752``). On the same second route it
swapped 101 cells to SLVT (99 of them frozen) where it had swapped 20, and
the flow read +5.1 ps at SS. The final step's Vt pass now holds register
inputs to 3 ps at FF in the changed partition (``eco/eco.mk``), for the
top's path into link 6 that missed hold by 0.12 ps in run 039b. No buffer
needed a slower Vt on this database.

3. Sign-off
===========

``make signoff NUM_CORES=15 SIGNOFF_FLAGS=--record`` ran in one piece on a
clean clone of ``bc4a288`` in 4,740 s. The ECO chain of ``55ef95a`` had been
built from its patched synthesis just before (patch 587 s, each route about
25 min at 14 threads), and every stage of both frozen levels and of the chain
was kept by its key. The frozen levels repeated run 037 figure for figure.
The clone lay outside the checkout's folder, so sign-off found no lock to
compare and counted 27 checks for the partition.

.. code-block:: text

   SIGNOFF PASS d2d_link: 27 passed
   SIGNOFF FAIL d2d_link_eco (not signed off): 26 passed; failed: slack, clocks
   SIGNOFF FAIL d2d_top_eco (not signed off): 27 passed; failed: slack; open: levels

The top's ``slack`` failed only because its pending hold row had nothing
left to cover (hold +2.4 ps at FF with that partition). The chain was then
run again from the Vt step at ``411e752``, and the sign-offs and scripts of
the changed levels were run by target on its databases, with ``--record``:

.. code-block:: text

   SIGNOFF PASS d2d_link_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS d2d_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures of the changed levels are given in the following table.

=============================== ================ ================
Figure                          run 039b         run 040
=============================== ================ ================
partition setup at SS / TT /    +0.2 / +74.9 /   +3.7 / +77.6 /
FF (ps)                         +115.9           +117.0
partition hold at FF / TT /     +1.6 / +8.4 /    +1.8 / +7.6 /
SS (ps)                         +2.1             +3.2
partition port skew at SS (ps)  101.4            31.6
partition IR drop               0.49%            0.49%
partition utilization, SLVT     52.96%, 20.8%    52.96%, 20.9%
partition mutants, all /        93.3% / 95.0%    93.3% / 95.0%
control
top setup at SS (ps)            +10.5            +10.5
top hold at FF (ps)             -0.12            +2.4
top port skew at SS (ps), IR    31.7, 2.19%      31.7, 2.19%
flat setup at SS (ps)           +2.1             +10.5
flat hold at FF (ps)            -10.4 (515       -8.2 (537
                                endpoints)       endpoints)
flat port window at SS / TT /   59.6 / 44.3 /    57.2 / 43.3 /
FF (ps)                         35.9             36.3
=============================== ================ ================

The top's hold at FF is now +2.4 ps on ``phy_rx_data[1729]`` into link 6's
``phy_rx_data[193]``, and ``phy_rx_data[1672]`` into link 6, which missed by
0.12 ps in run 039b, no longer binds. ``targets-d2d_link_eco`` (53.0%, SLVT
20.9%, 10 chains, longest 632), ``scan-check-eco`` (10 chains) and
``reset-check-eco`` with its bad case pass.

Flat timing of the changed levels still fails on hold at FF (-8.2 ps on 537
endpoints, worst ``phy_rx_data[1584]`` into link 6's lane 3 input register)
and on the port-register window, for the causes of the frozen levels, which
are unchanged (``flat_timing`` in ``signoff/pending``).

.. figure:: ../doc/images/d2d_link_eco_routed.png

   The changed partition of run 040 after its second route

4. Steps
========

The steps of run 040 are given in the following table.

================================== =============== ===========================
Step                               Commit          Outcome
================================== =============== ===========================
changed bench, ``reset-check-eco`` ``55ef95a``     pass (15 runs)
ECO chain from the patched         ``55ef95a``     patch 2,517 cells added;
synthesis                                          routes 0 violations after 8
                                                   iterations each
``make signoff``, clean clone      ``bc4a288``     4,740 s; frozen levels
                                                   PASS, changed partition
                                                   FAIL on setup (-0.44 ps),
                                                   flat timing FAIL
ECO chain from the Vt step         ``411e752``     flow +5.1 ps at SS
``signoff-d2d_link_eco``           ``411e752``     PASS, 29 checks
``signoff-d2d_top_eco``            ``411e752``     PASS, 30 checks
``targets-d2d_link_eco``,          ``411e752``     pass
``scan-check-eco``
``flat-timing-eco``                ``411e752``     FAIL on hold and the port
                                                   window, setup met
``handoff-eco``                    ``96341fb``     done (both levels' views)
``signoff run --release``, four    ``96341fb``     PASS at every level
levels
================================== =============== ===========================

``signoff run --release`` was then run at each level in the checkout, at
``96341fb``, and passed at all four. It also compares each run's figures
with ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS d2d_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS d2d_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS d2d_link_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS d2d_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

5. Not Run
==========

The sign-offs of the changed levels at ``411e752`` were run by target after
the ``make signoff`` of ``bc4a288``, not by a second ``make signoff``. Flat
timing fails at both, so the design is not signed off. A dry run of
``.ci/run`` on a clean clone of ``5f1c8b0`` passed in 613 s at 15 threads.
