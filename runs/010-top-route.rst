.. ===========================================================================
.. 010-top-route.rst : clock tree and routing of the top
.. ===========================================================================

==========================================
Run 010: Clock Tree and Routing of the Top
==========================================

1. Run
======

The top was taken from synthesis through the clock tree and global route
at 889 ps with 4 threads, by ``make place-d2d_top`` and ``cts-d2d_top``
and the global route step of ``route-d2d_top``, and detailed route was
started and then stopped (section 3). The partition entered as the previous day's trial (117 x 126 um, no scan
chains), its views from ``build/d2d_link_views`` and its routed database,
parasitics and GDS from the trial's results:

.. code-block:: text

   make cts-d2d_top LINK_VIEWS=$PWD/build/d2d_link_views \
       LINK_ROUTED=$PWD/build/d2d_link_cts_trial/results/asap7/d2d_link/base

``LINK_ROUTED`` defaults to ``LINK_VIEWS``, which defaults to the
partition's own results, so the new partition needs neither. The top's
eight scan chains were stitched after global placement for the first time
(seven of 331 or 332 flops on ``clk``, one of 99 on ``pclk``). The
floorplan found the partition's size by query and placed the row as in
run 008, at y = 4.32 um with 9.96 um channels. A change to the partition's
RTL during the run made make synthesize the top again, which gave the same
area and the same placement figures as before.

2. Clock Tree
=============

2.1 Structure
-------------

The core clock enters at the center of the north edge and splits at once.
One branch is the partition trunk, a binary tree of 25 BUFx12f along a
line one row above the partitions' north edge, with a repeater every
63.48 um (half the partition step). Each of the eight paths from the root
has the same eight buffers and the same wire, and a buffer stands straight
above every partition clock pin. The other branch is a chain of BUFx12f
ahead of the tree that the tree builder builds for the top's own 2,029
registers and 20 clock gates. The APB clock gets a tree of its own. The
tree builder is given only these nets, so it leaves the trunk alone.

2.2 Insertion of the Partition
------------------------------

The views fold the partition's insertion into their arcs, so the top's
registers must be clocked that much after the partition clock pins. The
figure is measured before the tree (``link_insertion.txt``) on the
partition's routed database with its extracted parasitics, as the mean
register arrival at each corner with the clock pin driven as the views
were written, without a driving cell:

.. code-block:: text

   link insertion slow: 260.1 ps
   link insertion fast: 155.3 ps

The file also names the database, and the tree step refuses a file
measured on another one, because make measures again only when the named
database is newer. The trial's own final report gave 309.1 and 176.8 ps
with the 25 ps driving cell of its constraints on the clock port. The
views' minimum and maximum clock tree paths (213 and 328 ps at SS)
bracket the mean but do not give it, so they were not used.

2.3 Balancing
-------------

After the tree, one chain buffer measured the delay of a stage at each
corner, and the chain length whose worst offset over both corners is least
was then added, 12 buffers in all:

.. code-block:: text

   delay chain slow: 15.6 ps a stage, top registers -175.7 ps from the partitions'
   delay chain fast: 9.5 ps a stage, top registers -111.4 ps from the partitions'
   delay chain: 12 buffers, predicted worst offset 6.8 ps

The chain scales from SS to FF by 1.64 and the offset it closes by 1.58,
so buffers of the partition's own tree track its insertion to a few ps.
The following table gives the arrivals at the partition clock pins, and the
offset of each partition's registers (pin plus insertion) from the mean of
the top's registers, after timing repair with estimated wires and after
global route.

========= =========== ============ =========== ============ ============
Partition Pin, SS     Offset, SS   Pin, FF     Offset, FF   Offset, SS /
          (ps)        (ps)         (ps)        (ps)         FF, global
                                                            route (ps)
========= =========== ============ =========== ============ ============
0         310.2       -2.3         197.3       +2.0         -2.7 / +4.0
1         310.0       -2.5         197.1       +1.8         -2.7 / +4.0
2         309.6       -2.9         196.8       +1.5         -4.2 / +2.6
3         309.5       -3.1         196.6       +1.3         -3.2 / +3.5
4         308.5       -4.1         196.0       +0.7         -5.0 / +1.9
5         308.3       -4.2         195.8       +0.5         -4.7 / +2.1
6         307.2       -5.3         194.8       -0.4         -6.1 / +0.8
7         306.7       -5.8         194.4       -0.9         -7.2 / -0.2
========= =========== ============ =========== ============ ============

The top's registers have a mean arrival of 572.6 ps at SS and 350.6 ps at
FF (592.7 and 364.0 ps at global route). The partitions' port registers lie
within 12 ps of the partition's own mean (runs 006 and 009), so every port
register lies within about 20 ps of the top's mean, inside the 30 ps
window. The arrivals were not measured on extracted parasitics, because
the run did not reach the final report.

2.4 Reset Synchronizer
----------------------

With the top's registers 570 ps into the tree and the partition pins at
310 ps, a path between the two shares only the root, and the 5% derates
take some 45 ps at SS that no budget holds. The synchronized core reset
suffers most, since it runs 500 um from the strip's center to the outer
partitions. The first tree missed it by 81 ps after repair. Its launching
register now moves up its own tree a level at a time while the reset into
the partitions gains, which clocks it about 100 ps early:

.. code-block:: text

   reset synchronizer: u_reset_sync/u_core_reset/stage[0][1]$_DFF_P_/CLK, worst slack into the partitions -148.3 ps
   reset synchronizer: 3 levels up, worst slack into the partitions -46.4 ps

Timing repair closed the rest. The register's other loads are the top's
own registers, which take the earlier launch as hold margin.

2.5 Port Registers
------------------

Measured at global route, seven of the eight core clock registers on the
top's port paths lay within 17 ps of the core clock's mean, but one scan
chain end was 61.5 ps late at SS and 49.3 ps at FF:

.. code-block:: text

   core_clk slow: mean 592.7, 8 port registers -3.1 to +61.5 ps (latest g_slice[5].u_slice/err_count[3]$_SDFFE_PP0P_/CLK)
   core_clk fast: mean 364.0, 8 port registers -4.1 to +49.3 ps (latest g_slice[5].u_slice/err_count[3]$_SDFFE_PP0P_/CLK)
   apb_clk slow: mean 162.8, 94 port registers -8.9 to +2.4 ps (latest u_apb_regs/scratch[0]$_SDFF_PN0_/CLK)

The tree step now moves such a register up its tree while that brings it
nearer the mean. On the same placement, in a tree step of its own after
the run, it came to -2.0 ps at SS and +7.2 ps at FF, and all eight lay
within -17.4 and +12.7 ps:

.. code-block:: text

   port register g_slice[5].u_slice/err_count[3]$_SDFFE_PP0P_/CLK: -2.0 ps (SS), +7.2 ps (FF) from the mean
   port register u_train_seq/train_fails[72]$_SDFFE_PN0P_/CLK: +2.1 ps (SS), +12.7 ps (FF) from the mean

The earlier clock of the moved register cost 118 more hold buffers
(2,902 against 2,784), with the same worst hold. The routed figures above
come from the tree without this step.

3. Timing and Routing
=====================

The setup misses left after the tree are in the flow's constraints alone.
Every one starts at ``scan_en``, which the flow leaves free and sign-off
holds by case analysis in both modes: into the APB registers' scan enables
(the 889 ps bound between the clocks, -61.5 ps at global route) and into
partition 0 (-11.0 ps). The hold misses are PHY inputs into the partitions
at FF, where the same unshared clock path narrows the window:

.. code-block:: text

   [INFO RSZ-0032] Inserted 2784 hold buffers.
   final |  0 |  258 |  0 | +0.0% | -5.848 | -861.210 | g_link[1].u_link/phy_rx_data[36]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The same inputs had 3 to 5 ps of setup slack at SS after the tree, so
repair can add no more delay there. Global route found no overflow, with M4 the most used
layer at 10.4%:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              941079         98075           10.42%             0 /  0 /  0
   M7              576461           148            0.03%             0 /  0 /  0
   Total          5240378        422992            8.07%             0 /  0 /  0

Detailed route was started on the globally routed database and was
stopped in its second pass, when it was clear that it would not finish
within the time set for the run. The first pass took 32 minutes on 4
threads and left 5,670 violations, most of them on M2 at cell pins (end of
line keep-out, shorts) and cut spacing on V4:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5670.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
   CutSpcTbl            0      0      0      0     45      0    447      0      0
   Short                0    565     12     68      8     72      5     22      3
   eolKeepOut           0   1428      0     95      0    182      0     14      3
       Completing 30% with 4340 violations.
       elapsed time = 00:11:34, memory = 8440.97 (MB).

This is the pattern of the partition's run 009 (8,025 after the first
pass), which converged in 2 h 19 min, so the top is expected to route
clean in about two hours on 4 threads. Only 105 um of signal wire used M7.

4. Power Grid
=============

The grid is built as in run 008, with M8 and M9 given the extraction
rules' resistance for the drop analysis. The sign-off configuration feeds
it at the micro-bump sites, three points on the M9 strap under each 16 um
pad, and all 225 points lie on a strap of their own net. The flow's drop
analysis of VDD at SS, fed over every M9 strap and with the top's own
cells alone (11.2 mW), found the worst drop in the first row above the
partitions:

.. code-block:: text

   Worstcase IR drop: 1.74e-02 V
   Percentage drop  : 2.77 %
   link_clock_trunk_buffer_24,VDD,M1,949.8600,131.4900,0.612578

Every other row lies within 6 mV of the supply. The worst points of that
row stand at the centers of the partitions, the farthest from the
channels, which suggests that its rail at the halo's edge gets no via to
the M5 stripes over the partitions and is fed along M1 and M2 from the
channels alone. The trunk's buffers, which switch every cycle, stand on
that row. Moving the trunk a few rows up, or giving that rail its vias,
is left for the next run.

5. Results
==========

The following table gives the figures of each stage, setup at SS and hold
at FF from the flow's constraints (``scan_en`` free), with estimated wires
up to the tree and the global route's estimate after it. The placement
figures have ideal clocks, under which the timer takes the partitions'
minimum clock tree path (221 ps) off every capture at a partition pin.

============================== ============ ============ ============ ==========
Figure                         Placement    Clock tree   Global route Detailed
                                                                      route
============================== ============ ============ ============ ==========
Setup WNS, all paths           -26.2 ps     -44.2 ps     -61.5 ps     not reached
Setup TNS, all paths           -0.03 ns     -2.67 ns     -4.74 ns
Setup WNS without ``scan_en``  -26.2 ps     met          met
Hold WNS / TNS                 -5.3 ps      -3.3 ps /    -5.85 ps /
                                            -0.24 ns     -0.86 ns
Hold buffers                                2,784        +258
Overflow                                                 0
Violations                                                            5,670 after
                                                                      one pass
Standard cells                 29,291       --           32,790
                               (2,644 um2)               (2,952 um2)
Utilization, partitions in     81.0%        --           81.2%
============================== ============ ============ ============ ==========

6. Not Checked
==============

The run did not reach the end of detailed route, so there is no filled
database, final report, extracted timing, drop analysis of the routed top
or GDS, and ``final-d2d_top`` was not run. The following are open:

* Detailed route needs about two hours on 4 threads from the globally
  routed database (``make route-d2d_top final-d2d_top``).
* The PHY inputs miss hold by up to 5.9 ps at FF with 3 to 5 ps of setup
  slack at SS. The window is narrowed by the derates on the clock paths
  of the budgets' reference (a top register near the mean) and of the
  partitions, which share only the root, by about 45 ps at SS and 25 ps
  at FF. Sign-off reads the same constraints and will see the same
  window.
* The first row above the partitions drops 17 mV (section 4).
* The partitions' registers were not timed flat, so their offsets from
  the top's mean rest on the views and on the partition's own window of
  run 009.
* The views were written with an ideal clock input, while the trunk
  drives each partition clock pin with a real slew, which the measured
  insertion leaves out.
* The port register step (section 2.5) was tried in a tree step alone,
  not carried through routing, and sign-off's clock checks were not run.
* Synthesis of the top reads the partition's RTL files too, so a change
  inside the partition synthesizes the top again.
* The database line of the insertion file was added after the run. The
  measurement and the check were run again on their own (the check
  refuses the trial's file when ``LINK_ROUTED`` names another folder),
  but not a whole tree step.
