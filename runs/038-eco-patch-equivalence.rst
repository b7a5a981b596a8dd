.. ===========================================================================
.. 038-eco-patch-equivalence.rst : late change on run 037's partition
.. ===========================================================================

===============================================
Run 038: Late Change on Run 037's Partition
===============================================

1. First Sign-off
=================

The late change's second route on run 037's partition, along the first
route's guides at 14 threads, ran again from its start and ended with no
violation after 16 iterations (about 1 h 25 min). Its Vt step, fill, final
report and views followed, and ``make signoff-d2d_link_eco`` failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
         fail registers: 1 of 6315 registers' next states differ from the
         synthesised netlist: u_axi_manager.bursts_accepted_q[2]
   FAIL  gatesim      21 of 24 items passed
         fail final/test=credits: ... 6000 cycles without every request answered
         fail final/test=far_reset: ... far reset left 0 strobe-less beats
         fail final/test=link_loss: ... 6000 cycles without every request answered
   OPEN  slack        31 of 36 items passed
         fail setup/func/SS: -0.055821 ns, u_req_queues/w_word_q[73] to
         u_axi_manager/w_stage3_uncorrectable_q; 10 of 13319 endpoints miss
         fail hold/func/FF: -0.007952 ns, u_req_queues/aw_read_pointer_q[0] to
         u_req_queues/w_word_q[119] SI; 11 of 13319 endpoints miss
   FAIL  rtl          4 of 6 items passed
         fail registers: 16 of 6370 registers' next states differ from the RTL:
         u_axi_manager.bursts_accepted_q[2], u_axi_manager.beat_q[0] ...
   FAIL  clocks       10 of 11 items passed
         fail pending/port_skew/*: nothing fails under the pending row

The rest passed, among them bench, frozen, drc, lvs, ir, routing and
crossings, and utilization was 53.06%. The port window of the changed
partition now passes, since every scan chain keeps its frozen head, so its
pending row was removed.

2. Equivalence
==============

Sign-off's equivalence check, run with ``-D results`` on a trial folder that
held the patch's placed database before any route, failed on the same
register, so the fault lies in the patch. Two causes were found one after
the other.

* Synthesis numbers the registers that it leaves unnamed. Two such frozen
  registers, ``u_axi_manager/_1231_`` and ``_1232_``, shared their names
  with gates of the new netlist, so the patch took them for kept registers.
  They were neither renamed nor removed, and their new partners were added
  beside them. A register's namesake is now a register only, so the two are
  removed and leave their chains.
* With that mended, ``burst_count_q[2]`` differed instead. The patch finds a
  net of the new netlist in the routed database by its signature, its value
  under random assignments of the registers and ports. Under 8,192
  assignments a frozen net matched the counter's next state, although the
  two differ where the burst's 8-bit beat compare holds. The signatures now
  take 65,536 assignments (``78a10c5``), and indexing the routed database
  takes 6.5 min instead of 10 s.

The placed patch then passed (``PASS equiv 6 of 6 items``). It removes 544
frozen cells instead of 478, because the frozen logic that had been kept by
the false match now goes.

3. Setup and Hold
=================

Both timing misses of the first sign-off come from the repair's clock
delays. The worst setup path is the decoder's syndrome, from the W word
registers to the flags of the added stage:

.. code-block:: text

    367.0 ^ u_req_queues/w_word_q[73]$_DFF_P_/CLK   (behind eco_clock_delay_112375)
    507.9 v u_req_queues/w_word_q[73]$_DFF_P_/QN
   1206.4 ^ u_axi_manager/w_stage3_uncorrectable_q$_SDFFE_PN0P_/D
   1150.6   data required time (capture clock 311.6 ps)
    -55.8   slack (VIOLATED)

The patch renames the frozen W word registers (``w_data`` to ``w_word_q``),
which keep their places. The repair took them for added registers and put
16 delay buffers on their leaves of the W read tree, 40 ps later than in the
frozen design. That cost the syndrome 40 ps of setup and the scan hops into
those registers their hold. The flow's extraction read the same -55.8 ps as
sign-off. The repair now leaves an added register alone when its clock net
also clocks kept registers, a register being kept when it has a frozen name
or stands at a frozen register's place with its master (``b2e4e4f``). On
the new first route it added no delay buffer, and it then read setup
+5.6 ps at SS.

A fix step on the second route's wires (``flow/d2d_link/eco_fix.tcl`` at
``aa216b8``) was tried after the Vt step. It timed the mode's own
constraints without the flow's extra PHY hold margin, clocked later each
added register that missed setup while the paths that it starts kept their
margin, took SLVT on failing paths, buffered the scan hops that missed hold,
and routed only the changed nets. On the first sign-off's database it put 9
delay buffers and 23 hold buffers beside the W read path, and its route of
57 nets went from 933 to 577 violations in three iterations. On the second
route of the mended repair it put 4 delay buffers on the two flags and 2
hold buffers, and its route of 9 nets stood at 601 and then 598 violations.
The detailed router reroutes the whole crowded area around such changes,
which the guided route had needed 16 iterations to clear. Both attempts were
stopped, and the step was taken out of the chain (``80b51e9``).

4. Second Sign-off
==================

The chain was run again at ``80b51e9``: the patch (11 min, the index of
the routed database 6.5 min of it), the first route at 14 threads (0
violations, 40 min), the repair without delay buffers (2 min), the second
route along the first route's guides (0 violations), the Vt step, the fill,
the final report and the views. The Vt step took setup from -44.0 to
-17.7 ps at SS in the flow. ``make signoff-d2d_link_eco`` then gave:

.. code-block:: text

   SIGNOFF OPEN d2d_link_eco (not signed off): 28 passed; open: slack
   OPEN  slack        setup/func/SS: -0.017672 ns, u_req_queues/w_word_q[66]$_DFF_P_/QN
                      to u_axi_manager/w_stage3_uncorrectable_q$_SDFFE_PN0P_/D;
                      10 of 13315 endpoints miss, by 0.04939 ns in all
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed

The figures of the changed partition are given in the following table.

============================= ================ ================
Figure                        first sign-off   second sign-off
============================= ================ ================
setup at SS (ps)              -55.8            -17.7
setup at TT / FF (ps)         --               +75.4 / +114.1
hold at FF / TT / SS (ps)     -8.0 / -0.4 / -- +1.0 / +8.8 / +5.7
equivalence, RTL, gate runs   FAIL             PASS
port skew at SS (ps)          pass             31.6
IR drop                       --               0.49%
utilization                   53.06%           52.96%
mutants, all / control        --               93.3% / 95.0%
============================= ================ ================

.. figure:: ../doc/images/d2d_link_eco_routed.png

   The changed partition after its second route (run 038)

The remaining setup misses are the two flags (-17.7 and -11.9 ps) and
``rst_n`` into the enables of three frozen clock gates of lane 1 over
repair buffers (-3.0 to -3.9 ps). They stand in the pending list.

5. Changed Top and Flat Timing
==============================

The unchanged top, read against the changed partition's abstract and
stream, meets its own timing: setup +10.5 ps at SS, hold +1.2 ps at FF
(+6.9 TT, +21.2 SS), port skew 31.7 ps, IR drop 2.19%, and DRC passes on the
merged GDS. Its routing check fails:

.. code-block:: text

   FAIL  routing      5 of 9 items passed
         fail rules/Short/M2: 11 ... apb_prdata[27] and inst:g_link[3].u_link at
         499.179 135.081 um, inst:g_link[1].u_link and net9817 at 245.265 133.875 um ...
   SIGNOFF FAIL d2d_top_eco (not signed off): 28 passed; failed: routing; open: levels

The changed partition's abstract obstruction on every layer reaches x =
116.303 um against 115.884 um in the frozen one, because the change's full
routes used the strip between them. Links 1 and 3 stand at x = 129.072 and
382.992 um, so the obstruction now ends at 245.375 and 499.295 um, where
the top's wires pass the partitions' north-east corners. The fix is to keep
the change's routes inside the frozen obstruction, which needs both routes
run again.

Flat timing of the changed levels:

.. code-block:: text

   FLAT setup_wns_ns func SS -0.0156
   FLAT setup_failing_endpoints func SS 16
   FLAT hold_wns_ns func FF -0.0090
   FLAT hold_failing_endpoints func FF 503
   FLAT port_window_ps func SS 61.5
   FLAT port_window_ps func TT 46.4
   FLAT port_window_ps func FF 38.6

The setup misses run from the top's PHY inputs into link 4's PHY input
registers and the hold misses into the later links' (link 6 worst), as in
the frozen levels. The changed partition's port registers stand about 7 ps
later against the top's mean than the frozen partition's.

6. Steps
========

The steps of run 038 are given in the following table.

================================== =============== ===========================
Step                               Commit          Outcome
================================== =============== ===========================
top mutants with the early-lane    ``c2ed0ee``     28 of 30 caught, 17 of 20
phase (``--only`` run)                             control; the fill count is
                                                   caught by ``training``
second route on run 037's          ``6927ac9``     0 violations after 16
partition, Vt step, final, views                   iterations
``signoff-d2d_link_eco``           ``6927ac9``     FAIL, see 1
equivalence of the placed patch    ``78a10c5``     PASS
fix step on the first database     ``aa216b8``     route stopped at 577
patch, first route, repair         ``b2e4e4f``     setup +5.6 ps at SS in the
                                                   repair
second route, Vt step              ``b2e4e4f``     setup -17.7 ps at SS
fix step                           ``aa216b8``     route stopped at 598
fill, final report, views          ``80b51e9``     done
``signoff-d2d_link_eco``           ``80b51e9``     OPEN on setup, 28 passed,
                                                   see 4
``targets-d2d_link_eco``           ``80b51e9``     pass: 53.0%, SLVT 20.6%,
                                                   10 chains, longest 632
``reset-check-eco``,               ``80b51e9``     pass, and the bad case
``test-reset-check-eco``                           fails as it must
``eco-d2d_top``,                   ``80b51e9``     FAIL on routing, see 5
``signoff-d2d_top_eco``
``flat-timing-eco``                ``80b51e9``     FAIL, see 5
``handoff-eco``                    ``80b51e9``     done: views of the changed
                                                   partition and the top
================================== =============== ===========================

7. Not Run
==========

``make signoff`` itself did not run, and no ``signoff run --release`` was
made. ``test-handoff`` was not run on the changed levels' hand-off.
