.. ===========================================================================
.. 032-eco-clocks-trunk.rst : ECO clocks and second route, top trunk by Vt
.. ===========================================================================

=================================================
Run 032: ECO Clocks and Second Route, Trunk by Vt
=================================================

1. Runs
=======

Run 032 takes up the two misses that run 031 left with a known cause: the
late change's registers clocked ahead of the partition's mean, and the
flat timing across the trunk's two halves. The ECO starts from run 031's
first full route of the changed partition, and the top from run 031's
routed database (stages 1 to 5 kept by their keys). The partition is that
of run 030. The steps are given in the following table.

=========== ================================ ==========================================
Commit      Step                             Outcome
=========== ================================ ==========================================
``7c7c4b4`` ECO repair on the first route    clock delays, resizing of added cells,
                                             see 2
``7c7c4b4`` ECO second full route           stopped at 276 to 2,044 violations
                                             after 26 iterations, see 3
``ac40261`` ECO repair with padding, route   420 cells added; route at 4 violations
                                             after 35 iterations, not finished,
                                             see 3
``3315e69`` top repair with trunk Vt         sign-off and flat timing, see 4
=========== ================================ ==========================================

2. ECO Repair on the First Route
================================

2.1 Clocks of the Added Registers
---------------------------------

``eco.tcl`` hangs each added register on the clock net of its nearest
frozen load of the same clock. For the registers of the added W stage that
load was a frozen clock gate, whose clock net lies a level or two above the
leaves, so ``w_stage3_valid_q`` and eight others were clocked 131 ps ahead
of the mean at SS. Sign-off of the first route read it as port skew:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.13091 ns (at most 0.04445), u_axi_manager/w_stage3_valid_q$_SDFF_PN0_/CLK
        at 0.1944, mean 0.3253; 9 of 1776 port registers over

The same early capture took 131 ps from every path into the W stage.
``flow/d2d_link/eco_repair.tcl`` now reads the routed partition with its
extracted wires, measures every added register against the mean with the
constraints' own helper, and puts BUFx4 delay buffers in series on each
clock net of added registers until they are within 10 ps of the mean at
every corner:

.. code-block:: text

   clock: 37 clock nets of added registers
   clock: round 0, added gates' registers -132.0 to 30.4 ps from the mean at any corner
   clock: round 1, added gates' registers -102.4 to 29.5 ps from the mean at any corner
   clock: round 5, added gates' registers -10.0 to 28.8 ps from the mean at any corner
   clock: 55 delay buffers

2.2 Repair
----------

The repair of run 031 kept every cell at its footprint, so it could resize
none, and 62 pins stayed over the slew limit. Frozen cells must keep their
places, but the added cells need not, so the repair now resizes freely and
then gives each frozen cell that came out wider or narrower its own master
back (18 of them). A first version held the frozen cells with
``set_dont_touch``, which stopped the buffering of every net with a frozen
load (RSZ-3006). The figures on the first route's extracted wires are:

.. code-block:: text

   before    slow  setup  -432.4 ps   hold     7.7 ps
   before    fast  setup   -75.8 ps   hold   -16.3 ps
   before    367 setup and 282 hold endpoints violated, 120 slew and 0 capacitance pins over
   repaired  slow  setup   -82.0 ps   hold    12.1 ps
   repaired  fast  setup    84.5 ps   hold   -12.3 ps
   repaired  13 setup and 115 hold endpoints violated, 61 slew and 0 capacitance pins over
   repair: 601 cells added (55 clock delays), 161 added cells resized, 109 frozen cells of another Vt, 18 frozen cells resized back
   repair: 0 frozen cells away from their frozen places

The worst path left runs from ``axi_wready`` through the W slice's load
enable into ``u_w_slice/data[93]``. Its last gate, ``u_w_slice/_1635_``,
stands at (57.9, 101.8) um in the channel between the W macros and its
register at (59.8, 122.6) um, yet its net takes 42.4 fF and 143.7 ps of wire
at SS, so the route detours around the crowded kept area. The resizer
inserts no buffer on a net that it has no estimate for (EST-0027), and on
the placement's estimate the same nets showed no slew miss at all, so the
detour is seen only on the routed wires.

3. ECO Second Route
===================

Routing the repair along the first route's own guides stopped three times
on pins without access (DRT-1231) beside the changes, from 22,695
violations at the first iteration (run 031). The repaired partition is
therefore routed again in full, as the first time, and setup is then
mended by Vt alone on the added cells (``flow/d2d_link/eco_vt.tcl``).

The second full route (12 threads) had 94 global-route overflows against
20 on the first, and its detailed route did not converge. The violations
after each iteration were:

.. code-block:: text

   13496 3709 3379 1640 1381 1264 1239 1154 1137 1065 942 876 741 544 494 436
   410 1754 639 405 356 322 277 277 276 2044

It was stopped after 3 h 25 min in its 26th iteration. The report of
iteration 16 places all its 410 markers in the 10 um square at (40, 120) um
in the kept area, where the repair's 508 hold buffers had joined the
decoder (204 end-of-line keep-outs, 80 shorts). Each later iteration spent
most of its time in one worker on that square.

The repair now gives new and resized cells a site of padding on each side
while they are legalized, and holds hold to a margin of 2 ps in place of 5.
On the same first route it added 420 cells in place of 601 (327 hold
buffers), with the same figures otherwise:

.. code-block:: text

   repaired  slow  setup   -82.0 ps   hold     9.8 ps
   repaired  fast  setup    84.5 ps   hold   -12.3 ps
   repaired  7 setup and 115 hold endpoints violated, 61 slew and 0 capacitance pins over
   repair: 420 cells added (55 clock delays), 161 added cells resized, 109 frozen cells of another Vt, 18 frozen cells resized back

Its global route had 79 overflows. The worst hold path left at FF is a
frozen PHY input into ``g_rx_lane[5]``, which the flow reads with both
corners loaded and about 5 ps below sign-off's one-corner reading (run
027). Its detailed route ran at 14 threads in a folder of its own and
converged this time, though it had not finished when this record was
written (1 h 30 min in):

.. code-block:: text

   12655 3409 3234 1494 1074 1028 875 869 858 612 558 514 392 292 188 152 103
   103 50 41 22 20 20 20 20 20 19 19 9 5 5 4 4 4 4

The changed partition therefore has no finished database from this run,
and neither ``d2d_link_eco`` nor ``d2d_top_eco`` was signed off. The Vt
step, the fill, the views and both ECO sign-offs are the next steps.

4. Top Trunk by Vt
==================

4.1 Cause
---------

Both halves of the partition trunk have the same buffers, seven from the
root to each partition clock pin, but the routed wires of the left half
take more capacitance (11.1 to 27.8 fF a segment, against 10.1 to 30.9 fF on
the right, with a heavier second and third segment). Flat timing of run
031 showed the partitions' insertion per link at SS as 636.1, 635.6, 640.5,
639.6, 626.9, 625.5, 626.0 and 622.0 ps, so links 0 to 3 were clocked about
11 ps after links 4 to 7. The worst flat setup path ends in link 7, the
earliest, and the worst hold path in link 2, the latest.

4.2 Fix
-------

After the repair's Vt step, ``flow/d2d_top/repair.tcl`` finds by query each
chain of trunk buffers between two forks, and tries the first buffers of
each chain at SLVT or RVT. The counts kept are those that bring the eight
partition clock pins closest together at SS and FF without moving their
mean. No wire changes.

.. code-block:: text

   trunk: before  slow  spread  18.4 ps  mean  353.3 ps
   trunk: before  fast  spread  14.3 ps  mean  213.0 ps
   trunk: chain from link_clock_trunk_buffer_13, 4 buffers, option 1
   trunk: chain from link_clock_trunk_buffer_1, 4 buffers, option -1
   trunk: chain from link_clock_trunk_buffer_21, 2 buffers, option -1
   trunk: chain from link_clock_trunk_buffer_17, 2 buffers, option -1
   trunk: chain from link_clock_trunk_buffer_9, 2 buffers, option -1
   trunk: chain from link_clock_trunk_buffer_5, 2 buffers, option 0
   trunk: after   slow  spread   4.6 ps  mean  351.0 ps
   trunk: after   fast  spread   8.4 ps  mean  212.7 ps

4.3 Flat Timing
---------------

Flat timing of the rebuilt top with run 030's partition (``make
flat-timing``) is given in the following table against run 031.

=========================== ===================== =====================
Figure                      Run 031               Run 032
=========================== ===================== =====================
setup at SS                 -9.2 ps, 195 ep.,     -5.4 ps, 136 ep.,
                            TNS -622 ps           TNS -227 ps
hold at FF                  -2.7 ps, 37 ep.       +1.3 ps
hold at TT / SS             +5.8 / +10.0 ps       +5.8 / +10.0 ps
setup at TT / FF            met                   +84.5 / +129.8 ps
port window at SS / TT / FF 50.7 / 39.5 / 33.2 ps 41.1 / 32.6 / 29.5 ps
=========================== ===================== =====================

The port registers of each link against the top's mean, from the same
run, are given in the following table, in ps.

==== ============== ============== ==============
Link SS             TT             FF
==== ============== ============== ==============
0    -12.0 .. +40.7 -8.8 .. +31.9  -7.1 .. +27.3
1    -12.5 .. +40.3 -9.3 .. +31.4  -7.5 .. +26.8
2    -13.8 .. +39.0 -8.1 .. +32.6  -4.9 .. +29.5
3    -14.7 .. +38.1 -9.0 .. +31.7  -5.7 .. +28.6
4    -11.6 .. +41.1 -9.5 .. +31.1  -8.7 .. +25.6
5    -13.0 .. +39.8 -10.9 .. +29.7 -10.1 .. +24.3
6    -12.4 .. +40.3 -10.1 .. +30.5 -9.4 .. +25.0
7    -16.4 .. +36.4 -14.2 .. +26.4 -13.3 .. +21.1
==== ============== ============== ==============

The worst setup path is again a PHY input of link 7, whose capture clock
now comes 3.8 ps later. What is left is the 5% derate on about 630 ps of
unshared clock path on each side (section 4 of run 031). Setup at SS and
hold at FF on the PHY inputs now fail and pass by 5.4 and 1.3 ps, so moving
the reference register would only trade one for the other. The port
registers of each link span about 53 ps at SS, the spread inside the
partition (-21.4 to +31.3 ps of its own mean), which the 60 ps window can
hold only if every link were centred on the top's mean within about 4 ps.
Both remaining misses need the partition's PHY input budget or its port
registers' spread changed, which means building the partition again and
taking the late change again on it.

4.4 Top Sign-off
----------------

The top was rebuilt by ``make final-d2d_top`` from commit ``3315e69``, which
kept stages 1 to 5 by their keys and ran the last stage again (28 min at 10
threads). Sign-off of that database at 3 threads, beside the ECO's route,
took 78 min and gave SIGNOFF PASS with 30 checks passed. Its figures equal
those of run 031: setup +5.5 ps at SS (TNS 0), +99.6 ps at TT and +141.1 ps
at FF; hold +10.0, +5.8 and +4.0 ps; port skew 34.6 ps; clock slew 45.6 ps
at TT; IR drop 2.16%; no DRC violation. The run was not given ``--record``,
so ``runs/signoff.csv`` keeps run 031's row.

4.5 Scripts
-----------

``make signoff-scripts`` on the rebuilt top and run 030's partition passed
in 12 min 45 s at one thread: the floorplan and Vt targets of both finished
databases, the scan shift through the partition's 10 chains and the block's
88 chains on the final databases, and the scan check failing on each of its
bad cases.
