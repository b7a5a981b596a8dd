.. ===========================================================================
.. 030-make-signoff.rst : make signoff with the new trees, and its repairs
.. ===========================================================================

==============================================
Run 030: Make Signoff With the Top's New Trees
==============================================

1. Runs
=======

Run 030 is ``make signoff NUM_CORES=15 SIGNOFF_FLAGS=--record`` from a clean
checkout with an empty build folder, started three times as faults of the
target itself showed, and then finished step by step. The steps and the
commit that each ran from are given in the following table.

=========== ============================ =========================================
Commit      Step                         Outcome
=========== ============================ =========================================
``499cf2d`` partition flow and views     routed (detailed route 41 min 42 s at 10
                                         threads), then removed, see 1.1
``0d29b4b`` partition flow and views     the same six stage keys, views written
``0d29b4b`` partition sign-off           SIGNOFF PASS, 27 passed, recorded
``0d29b4b`` top flow                     routed and finished, first route of the
                                         new clock, reset and control trees
``0d29b4b`` ECO patch, place, repair     2,336 cells added, 461 removed, 0 moved
``0d29b4b`` ECO held route               stopped, 5,235 violations after 4
                                         iterations, see 4
``5aa364c`` top sign-off                 SIGNOFF FAIL, see 2
``6c41165`` top from its tree stage      stopped after the slack check, see 3
``6c41165`` partition sign-off again     SIGNOFF PASS, 27 passed, recorded
``ba61b31`` ECO held route               stopped, 633 violations, see 4
``f049406`` top from its tree stage      SIGNOFF FAIL on hold and slew, see 3
``f049406`` scripts, flat timing         scripts pass, flat timing fails, see 3
=========== ============================ =========================================

1.1 Faults of the Target
------------------------

The four-state reset check needs only the partition's netlist, and ran
beside the top's flow at five threads. The partition's stage keys hold the
thread count, so its key check found every stage changed and removed the
routed partition. The keyed stages of both levels now run at ``FLOW_CORES``
threads whatever the caller's count is (commit ``0d29b4b``), and the second
start kept all six stages with the keys of the first.

Each call of the flow's ``finish`` target streams the GDS again, because
its merge step depends on a phony target, and the stream carries the time
of writing. The top's last stage is keyed on the partition's GDS, so the
floorplan check's call of ``final-d2d_link`` gave the top a new key, and
``final-d2d_top`` then rebuilt the top's last stage while the top's sign-off
was reading it. A stage whose key holds is now not handed to the flow at
all, and a GDS is keyed without its dates (commit ``5aa364c``). The run was
stopped there and the remaining steps were run one at a time.

2. Top Sign-off on the First Route
==================================

The top's sign-off on the first route of the new trees (``make
signoff-run-d2d_top NUM_CORES=10``, 1,508 s) met setup at every corner and
the data and clock slew limits that run 022 missed:

.. code-block:: text

   fail hold/func/FF: -0.005025 ns (at least 0), scan_in[85] to g_slice[5].u_slice/err_count[91]$_SDFFE_PP0P_/SI;
        44 of 8427 endpoints miss, by 0.04954 ns in all
   fail hold/shift/FF: -0.004666 ns (at least 0), u_core_regs/read_data[30]$_DFF_P_/QN to u_core_regs/select_read[19]$_SDFF_PP0_/SI
   error run: yosys exited with 1: .../layout/final.v:26444: ERROR: Cannot add cell `\core_reset_top_delay10507'
        because a signal with the same name was already created
   fail SS: 1 of 32458 loaded nets have no or partial parasitics (unrouted or open?): core_reset_top_delay10507

The reset chain's first buffer took the name ``core_reset_top_delay`` and the
chain's nets the same base, and the database gave a buffer and a net the
same numbered name. Every check that reads the netlist stopped on it, and
flat timing found the net without parasitics. The first buffer is now named
apart. The hold misses lie on short paths between gated branches, most of
them scan hops and configuration copies, which the flow had left at +10 ps
on estimated wires. The tree stage now repairs hold with 20 ps.

The figures of this sign-off are given in the following table.

============================== ================
Figure                         First route
============================== ================
Setup WNS at SS, TT, FF        +1.8, +105.0, +146.8 ps
Hold WNS at SS, TT, FF         +6.7, +3.7, -5.0 ps
Clock slew at TT               42.4 ps
Port skew                      34.7 ps
Cell area, utilization         2,779 um2, 87.1%
Wire length                    232,520 um
============================== ================

The floorplan check on the same top found 113 registers whose scan enable
it could not follow back to ``scan_en``. Hold repair put 35 buffers ahead
of them, and the check stopped after 32. It now follows up to 256 (commit
``54f0059``).

3. Top Rebuilt From Its Tree Stage
==================================

With the reset buffer named apart and 20 ps of hold margin on every endpoint
of the tree stage (commit ``6c41165``), sign-off read setup -9.6 ps at SS on
75 endpoints, from the top's PHY inputs into the partitions' PHY pins, whose
paths now carried two hold buffers, and hold -12.5 ps at FF on 4 scan hops.
That run was stopped after its slack check. The extra margin now goes to
the top's own registers only, and the partitions' inputs keep the flow's
10 ps (commit ``f049406``). The tree stage then inserted 1,461 buffers at
1,553 register inputs beside the flow's 1,639, and global route ended at
+7.1 ps of setup and +10.0 ps of hold after 53 more buffers, with no
overflow. Detailed route took 18 min 27 s at 10 threads.

.. code-block:: text

   fail hold/func/FF: -0.005887 ns (at least 0), u_core_regs/read_data[9]$_DFF_P_/QN to
        u_train_seq/remaining[14]$_SDFFE_PN0P_/SI; 9 of 8427 endpoints miss, by 0.01529 ns in all
   fail slew/func/SS: 2 pins over; worst place9791/A 0.338 ns (at most 0.32),
        g_slice[1].u_slice/cfg_enable$_SDFF_PN1_/D 0.3244 ns (at most 0.32)
   PASS  drc          3 of 3 items passed, 1782 s
   SIGNOFF FAIL d2d_top (not signed off): 24 passed; failed: slack, clocks, levels; open: electrical

The checks ``clocks`` and ``levels`` failed only because their pending rows
no longer had a miss under them (clock slew at TT, and the levels check,
which now reads the partition's passing run on the same GDS), and the
setup row of ``slack`` likewise. Those rows were removed, so the hold and
slew misses below are what is left. The sign-off figures of the three
routes are compared in the following table.

============================== ============= ============= =============
Figure                         ``5aa364c``   ``6c41165``   ``f049406``
============================== ============= ============= =============
Setup WNS at SS                +1.8 ps       -9.6 ps       +2.8 ps
Setup WNS at TT, FF            +105, +147    --            +96.5, +138.8
Hold WNS at SS, TT             +6.7, +3.7    --            +4.5, +0.9
Hold WNS at FF (endpoints)     -5.0 (44)     -12.5 (4)     -5.9 (9)
Hold TNS at FF                 -49.5 ps      --            -15.3 ps
Data slew over 320 ps at SS    none          none          2 pins, 338 ps
Clock slew at TT               42.4 ps       --            45.5 ps
Port skew                      34.7 ps       --            35.5 ps
Static drop                    --            --            2.16%
Cell area, utilization         2,779, 87.1%  --            2,877, 87.2%
============================== ============= ============= =============

The project's scripts on the ``f049406`` databases passed: the floorplan,
Vt and scan targets of both levels (partition 50.9% of its core, 19.3%
SLVT; top 87.2%, 14.6% SLVT, 6.95:1, channels within 10 um) and the scan
shift simulation through the 10 chains of the partition and the 88 of the
block.

Flat timing of the ``f049406`` top with the partition failed:

.. code-block:: text

   FLAT FAIL func SS: setup slack -0.0097 ns, 218 endpoints miss
   FLAT FAIL func SS: port registers of g_link[2].u_link from -2.6 to 50.2 ps of the top's mean, outside 30 ps
   FLAT FAIL func FF: hold slack -0.0059 ns, 40 endpoints miss

The worst setup path runs from the top's PHY input into a partition's PHY
input register, which the partition clocks ahead of its own mean (run 025).
The top's reset into the partitions, -42.0 ps in run 020, no longer shows.
The port registers lie from -20.7 to +50.2 ps of the top's mean at SS,
-17.3 to +39.1 ps at TT and -15.7 to +32.8 ps at FF, so the spread inside
each partition (about 53 ps at SS) is wider than the window however the top
places its mean.

4. ECO Route With the Frozen Wires Held
=======================================

The ECO script patched, placed and repaired the late change on the routed
partition as in run 023, now on run 030's frozen partition:

.. code-block:: text

      20 s  slack before  setup 5.1 ps  hold -9.7 ps
      40 s  cells: 1678 added, 461 removed, 957 pins rewired
      44 s  placement: 1532 cells in the rooms, 146 beside their neighbours, 5103 fill cells removed
      49 s  scan: 166 flops on 10 chains, longest 638
     406 s  repair: 658 cells added, 11 frozen cells of another Vt, 6 resized back
     417 s  slack placed  setup -70.0 ps  hold -13.2 ps (estimated wires)
     418 s  cells_added 2336, cells_removed 461, cells_moved 0, nets_rerouted 2205

The slack before reads the sign-off parasitics with both corners in one
session, which sign-off does not, and the placed slack rests on estimated
wires for every net, so neither is a sign-off figure.

The ECO's nets were then routed by ``flow/lib/route_held.tcl`` in a session
read from the ECO's DEF, with every other signal and clock net made special
with its drawn shapes, and the routed nets were copied into the DEF by
``flow/lib/splice_routes.py``. On a small block (the flow's stock ``gcd``,
with 25 nets stripped) the held route ended with no violations and the
spliced DEF had no unrouted net. The splice was seen to fail on a base DEF
whose nets were already routed and on a routed DEF without the nets'
wires. On the partition the first attempt did not converge:

.. code-block:: text

   route held: 31842 nets held with 492342 shapes, 2845 nets to route
   [INFO DRT-0199]   Number of violations = 9932.
   [INFO DRT-0199]   Number of violations = 6953.
   [INFO DRT-0199]   Number of violations = 6512.
   [INFO DRT-0199]   Number of violations = 5410.
   [INFO DRT-0199]   Number of violations = 5235.

Run 023's trial of the same method routed 3,014 nets clean in four
iterations, but it stripped nets of the frozen database, in which no new
cell stood. Here 2,190 new cells stand in rows that the frozen wires had
crossed while they held only fill, and the held wires on M2 and M3 left
their pins without access: shorts, end-of-line keep-outs and cut spacing on
M2 to M5 stayed from one iteration to the next. The route now also routes
again every frozen net with a wire or via on M1 to M3 within 0.3 um of a
cell of the ECO's nets. That released 6,576 nets near 4,292 cells, and the
violations fell from 9,045 to 108 in 23 iterations, 96 of them on M4. The
release was then widened to M4.
The wider release (commit ``ba61b31``) released 6,805 nets and went no
better: the violations after each iteration are compared in the following
table.

========== ========================== ==========================
Iteration  Released to M3 (6,576)     Released to M4 (6,805)
========== ========================== ==========================
1          9,045                      9,718
4          1,371                      1,461
8          855                        848
11         427                        633
22         108                        --
========== ========================== ==========================

The report written after the eighth iteration of the second attempt places
570 of its 844 markers between 40 and 50 um east and 120 and 130 um north,
inside the room kept north of the W queue (30.0 to 61.0 um by 119.0 to
128.8 um), and 553 of them involve a net of the ECO's own cells. Most are
end-of-line keep-outs and shorts on M2 and M3 between the ECO's own nets.
The room holds the 330 encoder cells and much of the repair's 658 buffers,
so what is left is the density of the room itself rather than the held
wires. The second attempt was stopped after its eleventh iteration, so no
ECO database was written. Spreading the ECO's cells over more of the kept
area, or padding them, is the next step; it was not tried.

5. Not Run
==========

No ``make signoff`` ran through in one piece from one commit. The partition
sign-off (``0d29b4b``, again on ``6c41165`` after its GDS was streamed
anew), the top's sign-off, the scripts and flat timing (``f049406``) ran
from three commits whose partition stages have the same keys. The ECO
database, its sign-off, the changed top, flat timing of the changed levels
and the hand-off views were not built.
