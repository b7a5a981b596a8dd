.. ===========================================================================
.. 034-make-signoff-guided-route.rst : make signoff, ECO routes on guides
.. ===========================================================================

===================================================
Run 034: Make Signoff in One Piece, ECO Guided Route
===================================================

1. Runs
=======

Run 034 is the first ``make signoff`` that ran through in one piece from a
clean checkout of one commit, ``b8d6038``, and three attempts at routing the
late change's repair without routing the frozen partition again. The steps
are given in the following table.

=========== ===================================== ======================================
Commit      Step                                  Outcome
=========== ===================================== ======================================
``e5a498b`` second ECO route along the first      1,224 markers after 11 iterations,
            route's guides                        all in two 10 um squares, stopped
                                                  after 1 h 25 min, see 3
``b8d6038`` added cells legalized again with      incremental global route of 3,878
            two sites of padding                  nets had not ended after 37 min,
                                                  stopped, see 4
``b8d6038`` ``make signoff NUM_CORES=15``         both levels SIGNOFF PASS, scripts
            ``SIGNOFF_FLAGS=--record``            pass, flat and ECO fail, see 2
``775e978`` decoder spread evenly over the kept   no global-route overflow against 20,
            area in the patch                     see 5
=========== ===================================== ======================================

2. Make Signoff of b8d6038
==========================

``make signoff NUM_CORES=15 SIGNOFF_FLAGS=--record`` ran on a clean clone of
``b8d6038`` with ``build/`` linked to the build folder of run 033. It started
at 19:33 and ended at 21:12 (1 h 39 min). Every partition stage and the
partition's views were kept by their keys. The top's stages 1 to 5 were
kept, and stage 6 was built again at 10 threads, because its key includes
``flow/lib/route_full.tcl``, which commit ``27a09f5`` had changed for the
ECO's second route. The rebuilt stage repeated run 032's repair figure for
figure (27 cells added, 53 nets routed again, setup -5.1 ps after the route
and +5.5 ps after one Vt swap, in the flow's extraction). The steps' log
reads:

.. code-block:: text

   PASS  signoff-views
   PASS  reset-check
   PASS  test-reset-check
   PASS  signoff-run-d2d_link
   PASS  final-d2d_top
   FAIL  eco-d2d_link
   FAIL  targets-d2d_link_eco
   FAIL  signoff-d2d_link_eco
   FAIL  eco-d2d_top
   FAIL  signoff-d2d_top_eco
   PASS  signoff-scripts
   PASS  signoff-run-d2d_top
   FAIL  flat-timing-eco
   FAIL  flat-timing
   PASS  handoff
   PASS  test-handoff
   FAIL  handoff-eco
   PASS  test-flat-timing

and the command's verdicts:

.. code-block:: text

   SIGNOFF PASS d2d_link: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS d2d_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The figures of both levels equal those of runs 030 and 032, so
``--record`` left ``runs/signoff.csv`` unchanged. They are given in the
following table.

============================= ======================= =========================
Figure                        ``d2d_link``            ``d2d_top``
============================= ======================= =========================
verdict                       SIGNOFF PASS            SIGNOFF PASS
setup at SS, TNS              +2.7 ps, 0              +5.5 ps, 0
setup at TT / FF              +79.6 / +117.9 ps       +99.6 / +141.1 ps
hold at FF / TT / SS          +1.1 / +8.8 / +9.5 ps   +4.0 / +5.8 / +10.0 ps
port skew                     31.3 ps                 34.6 ps
clock slew at TT              31.6 ps                 45.6 ps
static IR drop                0.49%                   2.16%
die                           117 x 131 um,           1,010 x 145.26 um,
                              15,327 um2, 1.12:1      146,713 um2, 6.95:1
utilization                   50.9% of 14,786 um2     87.2% of 144,216 um2
============================= ======================= =========================

Flat timing across the two levels is run 032's: setup -5.4 ps at SS on 136
endpoints (TNS -227 ps), +84.5 ps at TT and +129.8 ps at FF; hold +1.3 ps at
FF, +5.8 ps at TT and +10.0 ps at SS; mode ``shift`` meets both. The port
registers of each link against the top's mean, in ps, are given in the
following table. The window of 30 ps is missed at SS and TT.

====== =============== =============== ===============
Link   SS              TT              FF
====== =============== =============== ===============
0      -12.0 .. +40.7  -8.8 .. +31.9   -7.1 .. +27.3
1      -12.5 .. +40.3  -9.3 .. +31.4   -7.5 .. +26.8
2      -13.8 .. +39.0  -8.1 .. +32.6   -4.9 .. +29.5
3      -14.7 .. +38.1  -9.0 .. +31.7   -5.7 .. +28.6
4      -11.6 .. +41.1  -9.5 .. +31.1   -8.7 .. +25.6
5      -13.0 .. +39.8  -10.9 .. +29.7  -10.1 .. +24.3
6      -12.4 .. +40.3  -10.1 .. +30.5  -9.4 .. +25.0
7      -16.4 .. +36.4  -14.2 .. +26.4  -13.3 .. +21.1
====== =============== =============== ===============

The ECO steps failed at the second route. The chain in ``make signoff``
waited on that step's lock while the attempt of section 4 ran in the
working checkout. That attempt was stopped by hand, which left a failed key
for the same inputs, so the chain failed there at once and every ECO step
after it failed for want of its database. The hand-off of the ECO level then found
the ECO's final database missing (the unkeyed results of run 033 had been
removed) and started the chain again, whose second route was stopped by
hand after 3 min. The failed keys of both stops were removed afterwards.

3. Second Route Along the First Route's Guides
==============================================

A full route of the repair drops the frozen nets' wires too, and in run 033
each such route found new detours for frozen nets. ``flow/lib/route_guided.tcl``
keeps the first route's global route. The repair ran in a session of its
own, and the global router takes up stored guides only when every net has
one, so the repair's 420 new nets are cut off from their pins while it
starts, and every net whose pins changed is then connected again, which
marks it for the incremental global route. The other nets keep their
guides, every wire is dropped, and the detailed router starts from none.
On the repair of run 032 the incremental global route took 2 min for 1,463
changed nets. The detailed route at 14 threads then went as follows:

.. code-block:: text

   15633 5571 4505 3122 2601 2549 2377 2282 2089 1870 1224

The report of the 8th iteration places 2,035 of its 2,089 markers in the
squares at (40, 120) and (50, 120) um, 939 of them end-of-line keep-outs
and 559 shorts, and from the 4th iteration on the load average was about
1.5, so one worker held each iteration. The cell area in 10 um squares of
the repaired partition shows why:

============== ================= ================
Square (um)    added cells       cell area
============== ================= ================
(40, 120)      505 (62 frozen)   76.8 um2
(50, 120)      405 (87 frozen)   81.9 um2
(30, 120)      41 (77 frozen)    10.9 um2
(20, 120)      3 (76 frozen)     5.2 um2
============== ================= ================

The kept area runs from (30.0, 119.0) to (61.0, 128.8) um. The patch draws
each added cell to the mean of its neighbours and then into the area, and
the decoder's neighbours (the W read register and the W slice) lie east and
south, so its cells gathered in the east half. The route was stopped after
1 h 25 min in its 12th iteration.

4. Padding
==========

A step after the repair legalized every added cell again with two sites of
padding on each side, frozen cells locked. It moved 2,579 of 2,907 added
cells by 2.39 um on average and took the fullest square from 83.4 to
75.9 um2. The moved cells made 3,878 changed nets, and the incremental
global route ran single-threaded for 37 min, taking the non-default rule
off clock nets one by one without ending:

.. code-block:: text

   route guided: 3878 changed nets get a global route
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_axi_manager\/u_w_slice\/output_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk

It was stopped, and the step was removed (``775e978``).

5. Decoder Spread in the Patch
==============================

The crowding starts in the patch, so ``eco::even_out`` now spreads the
cells of the kept area evenly over it in the order of their places: each
takes the x that its share of their cell area gives, and within each of
three strips its y the same way. The patch and a global route of every net
(``flow/lib/route_full.tcl`` up to its global route) were run on it at 4
threads in a folder of their own, against the same on the patch of run 031.
The figures are given in the following table.

=============================== ================ ================
Figure                          run 031 patch    even spread
=============================== ================ ================
cells added by the patch's      658              1,521
repair
setup at SS, placement's        -70.0 ps         -73.1 ps
estimate
global-route overflow           20               0
global-route wire               313,380 um       297,501 um
fullest 10 um squares           81.3, 79.9 um2   78.9, 78.9 um2
=============================== ================ ================

The spread decoder takes more repair buffers on the placement's estimate,
which brings its squares back to about 79 um2, but spread over the whole
kept area the route needs 5% less wire and has no overflow. The keyed patch
and first route were started on ``775e978`` at 8 threads after this trial.

6. Spread Patch Routed
======================

The keyed patch of ``775e978`` (8 threads) was routed in full by the first
route step at 8 threads. Its detailed route converged in 12 iterations,
against 23 on the patch of run 031:

.. code-block:: text

   11426 2360 1808 380 283 236 166 76 31 3 3 0

The repair on that route's extracted wires reads, in the flow's extraction:

.. code-block:: text

   before    slow  setup   -84.0 ps   hold     8.1 ps
   before    fast  setup   118.9 ps   hold   -12.6 ps
   before    93 setup and 217 hold endpoints violated, 41 slew and 0 capacitance pins over
   repaired  slow  setup     4.8 ps   hold     8.1 ps
   repaired  fast  setup   119.6 ps   hold   -10.4 ps
   repaired  0 setup and 219 hold endpoints violated, 0 slew and 0 capacitance pins over
   repair: 94 cells added (28 clock delays), 10 added cells resized, 6 frozen cells of another Vt, 6 frozen cells resized back
   repair: 0 frozen cells away from their frozen places

The first route of the spread patch thus starts at -84.0 ps at SS where
that of run 031 started at -432.4 ps, with 41 slew pins over against 120,
and its repair meets setup and slew with 94 cells against 420. Hold at FF
reads -10.4 ps with both corners loaded, which read about 5 ps worse than
sign-off's one-corner reading on the frozen partition (run 027). The clock
delays bring every added register's net to within -9.0 ps of the mean, but
the latest added registers stand 127.0 ps after it, which the delays
cannot mend and which the port-skew check will show if they are port
registers.

The repair was then routed along the first route's guides
(``flow/lib/route_guided.tcl``, 14 threads): 94 new nets, 200 changed nets
given a new global route, every wire dropped. The detailed route converged
in 17 iterations (about 45 min):

.. code-block:: text

   11516 2377 1838 479 305 277 213 123 99 94 39 19 6 6 1 1 0

The Vt step on its extracted wires reads:

.. code-block:: text

   routed    slow  setup   -75.8 ps   hold    -4.0 ps
   routed    fast  setup   119.2 ps   hold   -10.2 ps
   routed    176 setup and 224 hold endpoints violated, 0 slew and 0 capacitance pins over
   swapped   slow  setup   -52.3 ps   hold    -4.0 ps
   swapped   17 setup and 224 hold endpoints violated, 0 slew and 0 capacitance pins over
   vt: 14 cells to SLVT (7 of them frozen), 17 endpoints left below the margin

So the change now has a routed database with no violation, whose setup at
SS reads -52.3 ps in the flow's extraction, against -279.1 ps on the second
full route of run 033. The repair read +4.8 ps on the first route's extracted
wires, in which the nets that it creates or splits have no parasitics
(EST-0027), so its figure was about 80 ps too kind. Hold at FF reads -10.2 ps with both corners
loaded.

7. ECO Sign-off
===============

``make signoff-d2d_link_eco NUM_CORES=15`` then ran the fill, the final
report and the views on that database and signed it off (not with
``--record``):

.. code-block:: text

   SIGNOFF FAIL d2d_link_eco (not signed off): 26 passed; failed: slack, electrical, record; open: clocks

============================= ==========================================
Figure                        ``d2d_link_eco``
============================= ==========================================
setup at SS                   -60.6 ps, 59 endpoints, TNS -0.49 ns, worst
                              ``rst_n`` into the W slice's output gate
setup at TT / FF              +70.8 / +115.1 ps
hold at FF / TT / SS          -8.5 (8 endpoints) / -5.8 / -4.0 ps
port skew                     135.0 ps, ``w_stage3_data_q[135]`` late
slew, capacitance             met (worst 259.7 ps against 320 ps)
utilization                   53.35% (4,998.6 um2 of cells)
cells added, moved            3,444, 0
nets rerouted                 23,603
W path, acknowledge loop      10 cycles, 10 cycles
routing, LVS, frozen, bench   pass
============================= ==========================================

The electrical failure is the project's own pending rows for slew and
output setup, which no longer fail and were removed. The record check
fails because the run was not recorded. ``d2d_top_eco``, the ECO level's
flat timing and hand-off were not run.

8. Not Run
==========

No release was made. The changed top, its flat timing and the ECO
hand-off, and a ``make signoff`` of the commit that builds this database,
are the next steps.
