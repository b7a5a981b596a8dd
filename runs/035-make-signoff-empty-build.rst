.. ===========================================================================
.. 035-make-signoff-empty-build.rst : make signoff from an empty build folder
.. ===========================================================================

=======================================================
Run 035: Make Signoff from an Empty Build, ECO Levels
=======================================================

1. Runs
=======

Run 035 is ``make signoff NUM_CORES=15 SIGNOFF_FLAGS=--record`` on a clean
clone of commit ``f459ed3`` with an empty build folder, on a machine that
held no earlier results. It is the first run that built every stage of both
levels and every step of the late change from nothing, and the first that
reached the changed top, the flat timing of the changed levels and their
hand-off. It started at 23:41 and ended at 03:53 (4 h 12 min). Beside it,
a fix step on the changed partition was tried in a folder of its own. The
steps are given in the following table.

=========== ===================================== ======================================
Commit      Step                                  Outcome
=========== ===================================== ======================================
``f459ed3`` ``make signoff`` from an empty        both frozen levels SIGNOFF PASS with
            build folder                          the figures of run 034, the changed
                                                  partition OPEN, the changed top FAIL
                                                  on one crossing entry, flat timing
                                                  of both versions FAIL, hand-off of
                                                  the changed levels FAIL, see 2 to 5
``1a35209`` fix step on the changed partition     scan heads and repair as planned, the
                                                  route of 327 changed nets stopped
                                                  twice on DRT-1231, withdrawn in
                                                  ``719b9fa``, see 6
=========== ===================================== ======================================

2. Build Times
==============

The partition's stages ran at 10 threads and took 55 min to its views, 38
min of it in detailed routing. Its sign-off took 9 min. The top's stages then
took 1 h 16 min, beside the partition's sign-off and the late change. The
late change's synthesis ran at the start, and its patch as soon as the
partition's views were written, in a second ``make`` of the step's target in
the same clone (``ECO_FROZEN_SIGNOFF`` pointing at a ``--only slack`` run of
the partition, whose parasitics the patch reads and whose key leaves them
out). The chain in ``make signoff`` later found every step kept by its key.
The late change's times are given in the following table.

================================ =============== =========
Step                             Ended           Time
================================ =============== =========
synthesis and splice             23:44           3 min
patch and placement (8 threads)  00:49           10 min
first route (8 threads)          01:38           49 min
repair                           01:40           2 min
second route along the guides    02:20           40 min
Vt step, fill, final, views      02:27           7 min
``d2d_link_eco`` sign-off        02:41           14 min
``d2d_top_eco`` sign-off         03:33           52 min
================================ =============== =========

Every step repeated run 034 figure for figure: the first route's violation
counts (11,426, 2,360, ... 0), the repair's 94 cells, the second route's 17
iterations and the Vt step's 14 swaps. The frozen partition's sign-off gave
exactly run 030's figures, and the top's repair after routing again read
-5.1 ps at SS before and +5.5 ps after its Vt swaps.

3. Verdicts
===========

The command's verdicts:

.. code-block:: text

   SIGNOFF PASS d2d_link: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN d2d_link_eco (not signed off): 26 passed; open: slack, clocks; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS d2d_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL d2d_top_eco (not signed off): 27 passed; failed: crossings; open: levels; not applicable: lock, antenna, rebuilt, faults, record

The figures of the four configurations are given in the following table.

============================= ============ ============ ============ ============
Figure                        d2d_link     d2d_top      d2d_link_eco d2d_top_eco
============================= ============ ============ ============ ============
setup at SS (ps)              +2.7         +5.5         -60.6        +2.7
setup at TT / FF (ps)         +79.6 /      +99.6 /      +70.8 /      +106.5 /
                              +117.9       +141.1       +115.1       +148.6
hold at FF / TT / SS (ps)     +1.1 / +8.8  +4.0 / +5.8  -8.5 / -5.8  +3.9 / +5.8
                              / +9.5       / +10.0      / -4.0       / +10.0
port skew (ps)                31.3         34.6         135.0        34.6
IR drop                       0.49%        2.16%        --           2.20%
utilization                   50.87%       87.2%        53.35%       87.2%
============================= ============ ============ ============ ============

The changed partition misses setup at SS on ``rst_n`` into the enable of the
changed W slice's output clock gate, hold on eight scan hops of the W slice,
and the port window on ``u_axi_manager/w_stage3_data_q[135]`` (section 5).
All three stand in the pending list, hence OPEN.

The changed top meets its own timing with the changed partition's views.
Its crossings check failed on the entry for ``err_event``, which the frozen
top needs because codes 6 and 7 are tied low in the frozen partition, whose
timing view then has no clock arc on them. With the change both bits come
from registers, so nothing matches the entry:

.. code-block:: text

   other/g_link[*].u_link.err_event fail g_link[*].u_link.err_event: matches no crossing that an earlier entry has not taken

The entry was dropped from ``signoff/d2d_top_eco.toml`` in ``acf3f10``, and
``--only crossings`` then passed on the same databases. The levels check is
open for as long as the changed partition is, and stands in the pending
list since ``c61e006``.

4. Flat Timing and Hand-off
===========================

Flat timing of the frozen levels gave run 032's figures: setup -5.4 ps at SS
on 136 endpoints, hold +1.3 ps at FF, port window 41.1 ps at SS. Flat timing
of the changed levels is the first of its kind:

.. code-block:: text

   FLAT setup_wns_ns func SS -0.0190
   FLAT setup_failing_endpoints func SS 9
   FLAT hold_wns_ns func FF -0.0085
   FLAT hold_failing_endpoints func FF 300
   FLAT port_window_ps func SS 52.6
   FLAT port_window_ps func TT 42.5
   FLAT port_window_ps func FF 38.0

The setup miss runs from ``axi_wready`` of each link into the same output
clock gate enable as the partition's own miss, the hold misses are the
partition's scan hops in all eight links, and the port registers stand
about 11 ps later against the top's mean than in the frozen flat run, at
every corner.

``handoff`` passed. ``handoff-eco`` wrote the changed partition's views and
then stopped at the changed top:

.. code-block:: text

   make[4]: *** No rule to make target 'build/eco/d2d_top/results/asap7/d2d_top/base/6_final.spef', needed by 'build/handoff/eco/d2d_top/d2d_top_slow.lib'.  Stop.

The changed top is the frozen top's DEF read against the changed
partition's abstract, and its own wires are the frozen top's, so the step
now copies the frozen top's SPEF beside the DEF (``94efb9e``).

The flow's SPEF of the changed partition names three nets of the added
clock gate (``u_axi_manager/u_w_stage3_gate/ecoopen_request``, ``u_icg``
and ``eco_0_``) in a form that the view sessions do not find (31 warnings
``STA-1650`` in each), so the changed partition's Liberty views time those
three nets without wires. Sign-off extracts its own parasitics and is not
affected. This was not mended.

5. Causes of the ECO Misses
===========================

A probe on the repaired database showed where the port-window miss comes
from. The patch put the added flops of chain 9 ahead of the chain's first
frozen flop, so ``w_stage3_data_q[135]`` takes ``scan_in[9]`` through its
hold buffers and is a port register:

.. code-block:: text

   Startpoint: scan_in[9] (input port clocked by core_clk)
   Endpoint: u_axi_manager/w_stage3_data_q[135]$_DFF_P_
    429.9  686.4 v input external delay
      ...  twelve hold buffers
   1022.4   data arrival time

The register hangs on the added clock gate's own tree, 135 ps after the mean
at SS. Chain 1 starts the same way, with registers of ``u_link_ctrl`` that
the change renamed, which stand inside the window.

The setup miss is the path from ``rst_n`` through the shared reset inverter
in ``g_rx_lane[0]`` and two repair buffers into the gate's OR and ICG enable
(59.4 ps of setup at SS), which read +87.2 ps on the placement's estimate
and -60.6 ps routed.

6. Fix Step (Withdrawn)
=======================

``flow/d2d_link/eco_fix.tcl`` (``1a35209``) ran on the Vt step's database
in a copy of the ECO folder. It gave each chain that started with added
flops its first frozen flop back at the head (chains 1 and 9), then
repaired slew, setup and hold with the frozen cells' footprints kept, and
routed the changed nets alone among the kept wires:

.. code-block:: text

   before    slow  setup   -52.3 ps   hold    -4.0 ps
   before    fast  setup   119.2 ps   hold   -10.2 ps
   scan: 2 chains start at a frozen flop again
   repaired  slow  setup     3.1 ps   hold     6.6 ps
   repaired  fast  setup   115.9 ps   hold   -10.2 ps
   fix: 35 cells added, 9 added cells resized, 112 frozen cells of another Vt, 7 frozen cells resized back
   fix: 0 frozen cells away from their frozen places
   fix: 327 nets to route

The detailed route stopped twice on SI pins of the W slice's spare
registers without an access point, where the hold buffers now stand:

.. code-block:: text

   [ERROR DRT-1231] Pin u_axi_manager/u_w_slice/g_spare\[1\].spare_q\[83\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_axi_manager/u_w_slice/g_spare\[1\].spare_q\[66\]$_DFF_P_/SI does not have access point

Each time the net lost its wires and routing started again, from 1,522,
2,229 and 2,969 violations at the first iteration. The third start was
killed by the kernel for memory (18 GB) while the flat runs of section 4
ran beside it. The step was withdrawn in ``719b9fa``, since in the chain of
``make signoff`` it would leave no changed database at all. The hold at FF
that the flow reads on its hold repair stays at -10.2 ps, because those
endpoints are outputs, which the repair sets aside as in the frozen flow.

7. Not Run
==========

No ``signoff run --release`` was made, since the changed levels and flat
timing do not pass. The scan shift check does not run on the changed
partition's chains.
