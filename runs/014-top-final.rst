.. ===========================================================================
.. 014-top-final.rst : top to GDS, its sign-off and flat timing
.. ===========================================================================

=================================================
Run 014: Top to GDS, Its Sign-off and Flat Timing
=================================================

1. Run
======

The top was built at 1,010 x 153 um around eight copies of the partition
of run 012. Synthesis, floorplan and placement ran with 4 threads on views
that the partition's global-route database gave, while the partition was
in detailed route. Those views have the same pins and the same blocked
layers as the final ones. Once the partition was finished and its final
views written, the clock tree, global route, detailed route and the final
report ran with 8 threads (``make final-d2d_top``). The top's constraints
changed between placement and the clock tree (scan chain 87 on
``apb_clk``), so the placed databases were marked current by hand rather
than placed again; the tree step reads the constraints afresh, and every
stage after it used the new ones.

2. Clock Tree
=============

The trunk of 25 BUFx12f reached the eight partition clock pins, and a
chain of 14 of the same buffers ahead of the top's own tree delays the
top's registers by the partition's insertion, measured on its routed
database without a driving cell:

.. code-block:: text

   partition insertion slow: 265.7 ps
   partition insertion fast: 159.6 ps
   delay chain slow: 15.6 ps a stage, top registers -200.7 ps from the partitions'
   delay chain fast: 9.5 ps a stage, top registers -125.3 ps from the partitions'
   delay chain: 14 buffers, predicted worst offset 2.5 ps

The top's own port registers lay within -24.1 and +14.9 ps of the mean at
SS. Hold repair added 866 buffers after the tree and 239 after global
route, and met hold with its 10 ps margin. The setup misses left in the
flow all start at ``scan_en``, which only the flow leaves free.

3. Routing
==========

Global route found no overflow. Detailed route converged to no violation
in 46 min 34 s:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5652.
   [INFO DRT-0199]   Number of violations = 1014.
   [INFO DRT-0199]   Number of violations = 371.
   [INFO DRT-0199]   Number of violations = 0.

The design area was 125,484 um2, 82.6% of the core with the partitions.

4. Sign-off
===========

The first attempt stopped at once, since the partition had no typical
view:

.. code-block:: text

   error run: a macro's lib has no entry for TT, typical or typical

``make views-d2d_link`` now writes one, and the full run was started
again. Its misses are listed below.

.. code-block:: text

   fail unread_input: apb_paddr[0], apb_paddr[1]
   fail slew/func/SS: 102 pins over; worst g_slice[7].u_slice/err_count[16]$_SDFFE_PP0P_/SE 0.5388 ns (at most 0.32)
   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[84], scan_out[85], scan_out[87]
   fail setup/func/SS: -0.00934 ns, phy_rx_data[813] to g_link[3].u_link/phy_rx_data[45]; 419 of 8457 endpoints miss
   fail hold/func/FF: -0.001753 ns, g_slice[6].u_slice/event_seen[5]$_SDFF_PN0_/QN to u_core_regs/g_link_regs[6].b_depth[0]$_DFF_P_/SI; 5 of 8427 endpoints miss
   fail unlisted/func: 75 crossings with no [[crossing]] entry
   fail drop/VDD: 10.392 % (at most 2.4), 72.7 mV at g_link[3].u_link
   fail drop/VSS: 8.6783 % (at most 2.4), 60.7 mV at g_link[3].u_link
   fail slew/func/TT: 83.281 ps (at most 60), g_slice[5].u_slice/err_count[12]$_SDFFE_PP0P_/CLK; 17 of 2417 pins over

The verdict was SIGNOFF FAIL with 22 checks passed, among them
equivalence, LVS, routing, DRC (on 324 of the die's 1,616 windows), the
benches on the netlist, coverage and mutants. The levels check fails
because the partition's own run does not pass. The power of the workload
was 695 mW for the block.

The unread address bits and the crossings were faults of the
configuration. The crossing entries named registers without their
hierarchy, and a shift-mode entry matched nothing, since shift is not
searched. Both were corrected, and ``--only crossings,structure`` then
passed 7 of 7 items each.

5. Flat Timing
==============

``make flat-timing`` read both levels' netlists and extracted parasitics
from the two sign-off runs, the partition's once per instance:

=========== ============ ============ ============== ================
Mode/corner Setup WNS    Hold WNS     Failing        Port window
=========== ============ ============ ============== ================
func SS     -36.6 ps     -12.6 ps     936 / 1        40.9 ps
func FF     +129.1 ps    -6.7 ps      0 / 9          26.8 ps
shift SS    +680.2 ps    +5.1 ps      0 / 0          40.9 ps
shift FF    +794.0 ps    -6.7 ps      0 / 8          26.8 ps
=========== ============ ============ ============== ================

The top's mean arrival was 570.7 ps at SS and 354.6 ps at FF, and the
partitions' 545.5 to 553.7 ps at SS. The partitions' port registers lay
from -40.9 to +14.6 ps of the top's mean at SS, outside the 30 ps window
by up to 10.9 ps, and within it at FF. The worst setup path runs from the
top's core reset synchronizer into a partition's clock gate, whose
reset-active input opens the gate, as run 010 found for the reset into the
outer partitions.

6. The Project's Other Scripts
==============================

The floorplan and target check passed on both finished databases (top:
82.6% with the partitions, aspect 6.60:1, 9.96 um channels, SLVT 16.8% of
23,286 cells, 8 chains of at most 332 flops traced port to port; partition:
51.4%, SLVT 18.9%, 10 chains of at most 622 flops). The scan shift
simulation of the final databases returned the pattern on all 88 chains
(940 s in Icarus) and on the partition's 10 alone (122 s).

7. Causes and Next Steps
========================

* The drop of 10.4% sits over the partitions, each of which draws 86 mW in
  the workload, twice the plan's 40 mW, through their M6 pins from the
  top's M7 to M9 grid. The top's grid over the partitions needs more
  straps and vias to M6.
* The partitions' clock arrives about 20 ps ahead of the top's registers
  at SS, because the views' insertion was measured at a clock pin driven
  ideally, while the trunk's buffer drives it in place.
* The reset into the partitions' clock gates needs a pipeline or a
  tree of its own from the synchronizer.
* The ``scan_en`` branch over the register slices of link 7 reaches 539 ps
  of slew, and three top chains end on their port without a buffer,
  because the ports were tied off when the ports were buffered.
