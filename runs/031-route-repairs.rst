.. ===========================================================================
.. 031-route-repairs.rst : repairs after routing, top and late change
.. ===========================================================================

===========================================
Run 031: Repairs After Routing, Top and ECO
===========================================

1. Runs
=======

Run 031 adds a repair after detailed routing to the top's last stage and
routes the late change's partition in full. The top starts from run 030's
routed database (commit ``f049406``), whose sign-off missed hold at FF on 9
scan hops and slew on 2 pins, and the ECO from run 030's patched and placed
partition. The steps are given in the following table.

=========== ================================ ==========================================
Commit      Step                             Outcome
=========== ================================ ==========================================
``56ff4ff`` top repair, held route           27 cells added, 1,539 nets routed clean;
                                             sign-off: setup -56.8 ps, see 2.1
``56414a0`` top repair, held route, clocks   525 nets routed clean; sign-off: hold
            held, fewer nets released        met, setup -54.1 ps, 262 routing rule
                                             violations, see 2.2
``a1321d4`` top repair, fresh global route   routed clean; sign-off: setup -89.6 ps,
                                             hold -25.3 ps at FF, see 2.3
``07dbd40`` top repair, own global route     routed clean; sign-off: hold and slew
                                             met, setup -5.1 ps on 1 endpoint, see 2.4
``0d802e9`` top repair, Vt after routing     SIGNOFF PASS, 29 passed, see 2.5
``56ff4ff`` ECO full route                   clean after 23 iterations; sign-off:
                                             setup -431 ps, see 3
``07dbd40`` ECO repair and route             repair on extracted wires, see 3
=========== ================================ ==========================================

2. Top Repair After Routing
===========================

``flow/lib/repair_routed.tcl`` reads the routed top, extracts its wires
with the platform's rules in a session of its own, and reads them at SS and
FF. Before repair its figures equal those of run 030's sign-off, and after
repair nothing is left:

.. code-block:: text

   before    slow  setup     2.8 ps   hold     4.5 ps
   before    fast  setup   138.4 ps   hold    -5.9 ps
   before    0 setup and 9 hold endpoints violated, 2 slew and 0 capacitance pins over
   repaired  slow  setup     3.2 ps   hold    17.4 ps
   repaired  fast  setup   138.4 ps   hold     4.5 ps
   repaired  0 setup and 0 hold endpoints violated, 0 slew and 0 capacitance pins over
   repair: 27 cells added, 0 resized, 0 removed, 53 nets to route

Slew repair put 3 buffers on 3 nets and hold repair 24 buffers, with the
partitions' inputs and the outputs set aside, as in the tree stage. How the
53 changed nets are routed was decided in three attempts.

2.1 Held Route With Clock Nets Released
---------------------------------------

The changed nets were routed with every other wire held, as the ECO of run
030 had tried, and every net with a wire on M4 or below within 0.3 um of a
cell on a changed net was routed again too (1,486 nets). The route was
clean after 17 iterations, but sign-off read setup -56.8 ps at SS on 48
endpoints and hold -28.3 ps at FF on 59. A branch of the core clock tree
had been routed again:

.. code-block:: text

   16   72.6464    0.0555    0.0219    0.3542 ^ clkbuf_4_9__f_core_clock_top/Y (BUFx8_ASAP7_75t_L)
   15   14.5999    0.0211    0.0934    0.4476 ^ clkbuf_leaf_78_core_clock_top/Y (BUFx8_ASAP7_75t_L)

The branch took 72.6 fF in place of about 29 fF, and its leaves came about
40 ps late. Clock nets are now always held, and only the new and resized
cells clear room around them. Sign-off's LVS also found three M2 wires of
the database missing from the GDS. Each ended on a point 3 nm past the one
before with no extension, which the stream writer merged into one path
without the extension. The splice then dropped such stub ends, which left the drawn shapes as they were.

2.2 Held Route With Clock Nets Held
-----------------------------------

With 472 nets released, the route was again clean after 17 iterations, and
sign-off met hold at every corner and passed LVS. Setup at SS missed by
54.1 ps on 8 endpoints, and slew reached 587 ps on the D pins of
``u_core_regs/g_link_regs[*].b_depth[4]``. Their net, about 200 um long, had
been released for a few um beside a new cell and came back as a staircase:
489 lines of DEF with 234 vias, against 60 lines and 29 vias before, and
194 ps of wire delay at SS. The routing check failed too:

.. code-block:: text

   fail rules/Corner_Spacing/M3: 123 in .../routing/violations.txt: axi_araddr[165] and u_core_regs/net9800 at 402.471 140.159 um
   fail rules/Lef58EolKeepOut/M4: 69 in .../routing/violations.txt: apb_prdata[2] and net3442 at 477.548 143.856 um

In all 262 corner-spacing, end-of-line and spacing violations lay between
routed and held nets. The detailed router treats the held wires as special
wires and does not apply these rules against them, so its own count of
zero missed them. The held route was therefore given up.

2.3 Full Route From a Fresh Global Route
----------------------------------------

The repaired top was then routed in full by ``flow/lib/route_full.tcl``,
from a new global route. It was clean, but sign-off read setup -89.6 ps at
SS on 21 endpoints, hold -25.3 ps at FF on 888 endpoints and slew 436 ps on
4 pins. The new global route had moved the clock wires and the long
configuration nets of the north strip, which the flow's own route had
placed after its timing repair at global route.

2.4 Route Along the Top's Own Global Route
------------------------------------------

The routed database keeps the global route of the top's own flow. The
repair now starts an incremental global route on it, gives only the 53
changed nets a new global route, and runs the detailed router in the same
session, so that every other net follows its old guides. The route was
clean after 18 min at 10 threads, and sign-off met hold at every corner and
the slew limit:

.. code-block:: text

   fail setup/func/SS: -0.005074 ns (at least 0), u_reset_sync/u_core_reset/stage[0][1]$_DFF_P_/QN to
        u_core_regs/g_link_regs[1].b_depth[2]$_DFF_P_/D; 1 of 8457 endpoints miss, by 0.005074 ns in all
   fail pending/hold/*: nothing fails under the pending row d2d_top:slack:hold/*: remove the row
   fail pending/slew/*: nothing fails under the pending row d2d_top:electrical:slew/*: remove the row

The run was stopped after these checks. The one miss lies on the core
reset's fanout to the configuration registers, the top's longest path at
SS, which the second route lengthened by about 8 ps.

2.5 Setup by Vt After the Route
-------------------------------

The Vt flavors of an ASAP7 cell share one layout, so a swap changes no
wire. After the route, the repair extracts the wires again and mends setup
with Vt swaps alone (no buffering, cloning or pin swaps, and any resize to
another width taken back).

A first version left the swaps to ``repair_timing``, which went through
other sizes on the way, and sign-off then found six nets with partial
parasitics. The swaps are now made cell by cell on the failing paths, SLVT
nearest the endpoint first. One cell was swapped, and the flow's reading
went from -5.1 to +5.5 ps at SS with hold unchanged. Sign-off of that top
(``make signoff-run-d2d_top NUM_CORES=11 SIGNOFF_FLAGS=--record``, 33 min)
passed:

.. code-block:: text

   SIGNOFF PASS d2d_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of the last route are given beside run 030's in the following
table.

============================== ============= =============
Figure                         Run 030       Run 031
============================== ============= =============
Setup WNS at SS, TT, FF        +2.8, +96.5,  +5.5, +97.0,
                               +138.8 ps     +139.1 ps
Hold WNS at SS, TT, FF         +4.5, +0.9,   +10.0, +5.8,
                               -5.9 ps       +4.0 ps
Data slew over 320 ps at SS    2 pins        none
Clock slew at TT               45.5 ps       45.6 ps
Port skew (core clock, SS)     35.5 ps       34.6 ps
Static drop VDD / VSS          1.81 / 2.16%  1.81 / 2.16%
Cell area, utilization         2,877 um2,    2,879 um2,
                               87.2%         87.2%
============================== ============= =============

The project's scripts on this top passed: the floorplan, Vt and scan
targets (87.2%, 14.6% SLVT, 6.95:1) and the scan shift through all 88
chains (867 s). The pending rows of the top's hold and slew were removed.

Flat timing of this top with run 030's partition still fails on setup at
SS (-9.2 ps, 195 endpoints, TNS -622 ps) and on hold at FF (-2.7 ps, 37
endpoints), both on the top's PHY inputs into the partitions' PHY input
registers, and on the port-register window. The port registers lie per
link from the top's mean as follows.

===== ================ ================ ================
Link  SS (ps)          TT (ps)          FF (ps)
===== ================ ================ ================
0     -6.4 to +46.3    -5.4 to +35.2    -5.3 to +29.1
1     -6.9 to +45.9    -5.9 to +34.7    -5.8 to +28.6
2     -2.0 to +50.7    -1.1 to +39.5    -1.2 to +33.2
3     -3.0 to +49.8    -2.0 to +38.6    -2.0 to +32.4
4     -15.6 to +37.1   -12.3 to +28.3   -10.9 to +23.5
5     -17.0 to +35.8   -13.7 to +26.9   -12.2 to +22.2
6     -16.5 to +36.2   -13.0 to +27.7   -11.6 to +22.8
7     -20.5 to +32.3   -17.1 to +23.6   -15.4 to +18.9
===== ================ ================ ================

3. Late Change Routed in Full
=============================

The held route of run 030 stalled at 108 violations in the area kept free
north of the W queue. The patched and placed partition of run 030 was
therefore routed in full. Global routing left 20 gcells one track over, all
in the kept area under the AXI W pins (x 44 to 61 um, y 123 to 129 um),
and the detailed router took them up:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12999.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:51:10, elapsed time = 01:23:08, memory = 12609.76 (MB), peak = 15614.13 (MB)

The frozen partition's first route went from 9,143 violations to none in 5
iterations, and the ECO's took 23. Sign-off of this route passed frozen
placement, pins and outline, routing, LVS and the bench, and failed on
timing:

.. code-block:: text

   fail setup/func/SS: -0.43098 ns (at least 0), u_req_queues/w_word_q[5]$_DFF_P_/QN to
        u_axi_manager/w_stage3_corrected_q$_SDFFE_PN0P_/D; 304 of 13443 endpoints miss, by 18.92 ns in all
   fail hold/func/FF: -0.016273 ns (at least 0), ...g_spare[2].spare_q[26]$_DFF_P_/QN to
        ...g_spare[2].spare_q[25]$_DFF_P_/SI; 261 of 13443 endpoints miss, by 0.8399 ns in all
   fail slew/func/SS: 102 pins over; worst u_axi_manager/u_w_slice/_1696_/A1 0.8182 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.13091 ns (at most 0.04445), u_axi_manager/w_stage3_valid_q$_SDFF_PN0_/CLK
        at 0.1944, mean 0.3253; 9 of 1776 port registers over

The ECO's timing repair judged estimated wires. Routed, the decoder's nets
in the kept area and the nets of the changed W slice take far more, with
slews up to 818 ps, and the registers behind the added clock gate arrive
131 ps ahead of the mean, because the gate hangs on the nearest leaf and its
own tree is not balanced against the rest.

The routed partition is now repaired on its extracted wires by the same
script as the top (``flow/d2d_link/eco_repair.tcl``: slew, setup with
buffers and hold, every frozen cell kept at its footprint), and routed
again along its own global route. The repair's own figures on the extracted
wires correlate with sign-off's before it (-432.4 against -431.0 ps):

.. code-block:: text

   before    slow  setup  -432.4 ps   hold     7.7 ps
   before    fast  setup   -75.8 ps   hold   -16.3 ps
   before    367 setup and 282 hold endpoints violated, 120 slew and 0 capacitance pins over
   repaired  slow  setup  -105.2 ps   hold    12.1 ps
   repaired  fast  setup    55.5 ps   hold   -12.3 ps
   repaired  9 setup and 114 hold endpoints violated, 62 slew and 0 capacitance pins over
   repair: 325 cells added, 236 resized, 0 removed, 1185 nets to route

The second route of the repaired partition, along its own global route at
5 threads beside the top's runs, started from 22,695 violations and had not
finished when this record was written. Its database is neither finished nor
signed off, and the changed top (``d2d_top_eco``) and its flat timing were
not run.

4. Flat Timing
==============

The worst flat setup path of run 030 runs from a top PHY input into a
partition's PHY input register:

.. code-block:: text

                 0.0    0.0   clock core_clk (rise edge)
               662.9  662.9   clock network delay (propagated)
               578.0 1240.9 v input external delay
   ...
               889.0  889.0   clock core_clk (rise edge)
               563.3 1452.3   clock network delay (propagated)
                 0.0 1425.3   clock reconvergence pessimism
                       -9.7   slack (VIOLATED)

The input delay refers to a register of the top, whose clock path takes the
late derate (about 631 ps to 662.9 ps), while the capturing register's path
takes the early one (about 593 ps to 563.3 ps). The two branches part at the
clock port, so no pessimism is given back, and 5% OCV costs about 61 ps on
this path. In the partition's own sign-off the reference register lies
inside the partition, and the derate acts on about 300 ps. That is the
cause of the flat setup miss. Closing it needs the partition's PHY input
budget to carry the derate of the top's part of the insertion, or a clock
structure in which the top's reference branch and the partitions' branches
share more of their path.

5. Not Run
==========

The following were not run in run 031. The ECO's first route was signed
off only through its timing, clocks, routing and LVS checks, and the run was
stopped before DRC, IR drop, mutants and the gate-level runs. The ECO's
second route did not finish, so neither the changed partition nor the
changed top is signed off, and flat timing across the changed partition and
the hand-off of the ECO level were not run. The top's figures of sections
2.1 to 2.4 come from sign-off runs stopped after the checks named there. No
``make signoff`` ran in one piece from one commit.
