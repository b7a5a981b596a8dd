.. ===========================================================================
.. 033-eco-keys-second-route.rst : ECO steps by key, second route ended
.. ===========================================================================

==============================================
Run 033: ECO Steps by Key, Second Route Ended
==============================================

1. Runs
=======

Run 033 finishes the late change's second full route, which run 032 left
converging, and makes the ECO's steps reusable from a fresh checkout. The
frozen partition is that of run 030 and the top that of run 032, both kept
by their stage keys. The steps are given in the following table.

=========== ================================ ==========================================
Commit      Step                             Outcome
=========== ================================ ==========================================
``2cbb58d`` ECO steps kept by content keys   synthesis, patch, first route and repair
                                             kept, see 2
``2cbb58d`` second full route, 64 iterations stopped after 2 h at one marker,
                                             see 3.1
``27a09f5`` second route to 36 iterations    one marker left, database written,
                                             see 3.2
``15e6a3d`` mend of the marker               stopped on DRT-1231, see 3.3
``63c4373`` Vt step on output ports          see 4
=========== ================================ ==========================================

2. ECO Steps by Key
===================

A checkout is laid anew for each run, so make's dates made every ECO step
run again from a fresh checkout: two full routes of the partition, about
3 h at 14 threads. Each ECO step from the patched synthesis to the views now
stores a key of the files it reads, the tools and its thread count, as the
levels' stages do, and a kept step's results are touched so that the steps
after it see them as new. Three points needed care:

- The patched synthesis writes source attributes that name the checkout's
  folder, so the same sources gave a different netlist from another
  checkout. Synthesis, splice and the netlist's database are therefore one
  step, keyed on the sources and the frozen netlist, not on the result.
- The patch times the frozen database on sign-off's parasitics, whose file
  carries the date of each sign-off run. Its key holds the frozen database
  and the sign-off version in their place.
- The routes repeat exactly only at a fixed thread count. The patch and the
  first route keep the 8 threads of the run that made them, and the rest 14.
  The repair gave a byte-identical database at 8 and 14 threads.

The keys of the first four steps were written from their inputs after the
scripts were found unchanged since those steps ran (synthesis, patch and
first route in run 031, repair in this run). A check of every key on the
build folder then printed::

   synth.key: kept, key b5b0813c3e4c
   patch.key: kept, key 3f350907032d
   route.key: kept, key 8483ae0becee
   repair.key: kept, key 8f254a8573bb

3. Second Full Route
====================

3.1 Stopped at One Marker
-------------------------

The repair with padding (run 032) was rebuilt by the keyed step and routed
at 14 threads. Its violations after each iteration were the trial's of run
032 exactly, and went on past where that trial had been stopped:

.. code-block:: text

   12655 3409 3234 1494 1074 1028 875 869 858 612 558 514 392 292 188 152 103
   103 50 41 22 20 20 20 20 20 19 19 9 5 5 4 4 4 4 1 1 1 1 1 1 1 1 1 1 1

From the 36th iteration one marker stayed, an M3 spacing between
``net11233`` and VDD at (59.67, 125.03) um in the kept area:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:net11233 net:VDD
           bbox = (59.6700, 125.0260) - (59.6870, 125.0270) on Layer M3

``net11233`` runs from ``rebuffer11234`` at (72.2, 88.9) um to the B pin
of the decoder's ``u_req_queues/eco_1755_`` (XNOR2x1), which spans 59.04 to
59.55 um at 125.04 um. From the 43rd iteration each pass took about
7 min, so the 64 iterations would have ended some 2 h later with the same
marker. The run was stopped after 2 h in its 46th iteration.

3.2 Ended Early
---------------

``flow/lib/route_full.tcl`` now takes an end iteration, which the second
route sets to 36. The first route does not set it, and its key was written
again for the changed file. The second route ran the same iterations as
before and wrote its database with the one marker after 1 h 52 min at 14
threads:

.. code-block:: text

   route full: 1 violations after detailed routing
   Error: route_full.tcl, 65 route full left 1 violations

3.3 Mend
--------

``flow/lib/route_mend.tcl`` reads the router's last report, moves the
added cell whose pin meets a marker 10 sites west with every other cell
locked, removes the wires of the markers' nets, of the moved cell's nets
and of every net whose pins span a box within 1 um of a marker, and routes
them again on the stored global route. On this database it moved
``u_req_queues/eco_1755_`` and routed 289 nets again. The incremental
route started from 3,022 violations, came down to 1,127 after its second
iteration, and then stopped on a pin without access beside the changes:

.. code-block:: text

   mend: u_req_queues/eco_1755_ moved from (59.022, 125.01) um
   mend: 1 markers, 1 cells moved, 289 nets routed again
   [INFO DRT-0199]   Number of violations = 3022.
   [INFO DRT-0199]   Number of violations = 1127.
   [ERROR DRT-1231] Pin u_axi_manager/u_ar_slice/g_spare\[1\].spare_q\[1\]$_DFF_P_/D does not have access point

The thousands of violations show that the incremental route disturbed far
more than the 289 nets: the moved cell's new site lies under other nets'
wires, which were kept. The mend step therefore failed, and the second
route has no key. The next attempt should reroute the nets over the moved
cell's new site too, and retry on DRT-1231 as the top's repair does
(``flow/lib/repair_routed.tcl``), or leave the cell in place and keep the
marker's net off M3 near the VDD shape.

4. Vt Step
==========

A trial of ``flow/d2d_link/eco_vt.tcl`` on the first route stopped on an
output port, whose name is no pin:

.. code-block:: text

   [WARNING STA-0363] pin 'axi_arid[3]' not found.
   [ERROR STA-2200] get_property object is null.

Each failing endpoint is now kept as a timing object. On the first route
the step then swapped 325 added cells to SLVT and took setup at SS from
-432.4 to -384.7 ps in the flow's reading.

5. Timing on the Second Route
=============================

To read the second route's timing, the Vt step, the fill, the final report
and the views were run once by hand on its database with the marker, at 14
threads. These results carry no key, and the partition was not signed off
on them. The flow's extraction reads:

.. code-block:: text

   routed    slow  setup  -297.6 ps   hold    -8.0 ps
   routed    fast  setup    22.9 ps   hold   -15.0 ps
   routed    272 setup and 260 hold endpoints violated, 53 slew and 0 capacitance pins over
   swapped   slow  setup  -279.1 ps   hold    -8.0 ps
   swapped   123 setup and 260 hold endpoints violated, 43 slew and 0 capacitance pins over
   vt: 301 added cells to SLVT, 121 endpoints left below the margin

The worst path is now a frozen one, from the AR slice's output register to
``axi_arprot[1]``. Its register drives 41.9 fF through 176.9 ps of wire at a
slew of 553 ps:

.. code-block:: text

     2   41.88  553.45  201.04  549.04 ^ u_axi_manager/u_ar_slice/data[75]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                731.06  176.92  725.95 ^ u_axi_manager/u_ar_slice/_0589_/A (INVx1_ASAP7_75t_R)
                               -279.11   slack (VIOLATED)

The worst register path reads -197.4 ps. The repair was judged on the first
route's wires, and the second full route drops every wire, frozen nets'
included, so the frozen AR slice's outputs and the decoder's nets find new
detours around the crowded kept area. A third full route would repeat this,
so routing the whole partition again after each repair does not converge.

The following table gives the ECO's figures at SS in the flow's extraction.

=========================== ============== ============== ==============
Figure                      first route    repaired,      second route,
                            (run 031)      first route    after Vt
=========================== ============== ============== ==============
setup at SS                 -432.4 ps      -82.0 ps       -279.1 ps
hold at FF                  -16.3 ps       -12.3 ps       -15.0 ps
slew pins over              120            61             43
cells added to the frozen   2,336          +420           +0 (301 Vt)
frozen cells moved          0              0              0
nets routed                 all            all, again     --
=========================== ============== ============== ==============

6. Not Run
==========

Neither ``d2d_link_eco`` nor ``d2d_top_eco`` was signed off, and no flat
timing, hand-off or ``make signoff`` of the late change was run. The next
attempt should keep the frozen wires where they are and route only the
changed nets, with the kept area's density spread first (the held route of
run 030 stalled at 108 violations there), or repair on the second route's
own wires with an incremental reroute that retries on DRT-1231.
