.. ===========================================================================
.. 026-top-clock-trees.rst : the top's gated branches, reset and control trees
.. ===========================================================================

==========================================================
Run 026: Top Clock Branches, Reset and Control Trees
==========================================================

1. Runs
=======

Run 026 is a series of eight trials (t1 to t8) of the top's clock tree stage,
each started from run 022's placed database (``3_place.odb``) with the
stages ``do-cts`` and ``do-5_1_grt`` at 4 threads, against run 021's
partition. Each trial was judged at global route, with the flow's SS and FF
corners in one session, sign-off's own arrival measure for the offsets from
the mean, and a session of its own at TT. No trial was routed in detail, so
every figure here is an estimate of the flow, and sign-off and flat timing
remain to be run on this tree.

2. Causes
=========

Run 022's sign-off missed on four counts that come from the top's tree and
its control nets:

* The clock gates' pins were sinks of the tree builder's tree, and the
  gated branches below them were not balanced against the free registers.
  The core register block's capture gate hung on a leaf with 113 ps of slew,
  so its registers launched about 130 ps after the select_read registers
  that capture their decode (setup -41.3 ps at SS).
* The core reset left its synchronizer through the tree builder's nets and
  one repair buffer chain, with 173 ps of slew at the partitions' ``rst_n``
  and 39.8 ps less than its 350 ps budget at global route. The flow had
  moved the synchronizer three levels up its tree to make up for it, which
  left 74.4 ps of clock slew at TT (limit 60 ps).
* ``test_mode`` and ``scan_en`` reached the partitions with 2,000 and 235 ps
  of slew, and the configuration ports with up to 433 ps and 91.5 ps less
  than their 300 ps budget.
* The partition clock pins spread over 18.6 ps at SS, because the trunk's
  segments were routed on whatever layer the router chose.

3. Fixes
========

``flow/d2d_top/control_trees.tcl`` builds a trunk for ``rst_n``,
``test_mode`` and ``scan_en`` each, along the first row above the
partitions and in the shape of the clock trunk, so that the last repeater
stands over each partition pin and drives nothing else. Each configuration
or training pin gets a BUFx4f over it, and a register more than 20 um away
moves over its pin with its inverter; the other loads on such a path go
behind a side buffer.

``flow/d2d_top/clock.tcl`` gives the clock gates and the core reset
register roots of their own, and routes clock nets on M6 and M7.
``flow/d2d_top/clock_balance.tcl`` then balances the gated branches with each
gate's own delay and sub-tree counted, by a delay chain on the gates' root and
buffers ahead of each early gate, grows the partitions' chain in two steps,
puts a chain on the reset root that keeps 30 ps of the 350 ps budget, and
clones buffers of more than 24 loads on paths within 100 ps of failing. A
trial global route inside the stage measures the chains again, because the
top's tree came out about 25 ps slower on global routes than estimated and
the reset about 60 ps slower.

The stage's own report of trial t8 reads:

.. code-block:: text

   core clock roots: 2048 sinks, 20 of them clock gates, and u_reset_sync/u_core_reset/stage\[0\]\[1\]$_DFF_P_
   trial route: top registers +18.6 ps (SS) and +15.9 ps (FF) from the partitions', core reset -11.9 ps inside its budget
   partition inputs rst_n      slew  10.7 ps (g_link[5].u_link/rst_n), margin +112.6 ps to 350 ps (g_link[0].u_link/rst_n)
   partition inputs cfg_*      slew  13.8 ps (g_link[7].u_link/cfg_replay_timeout[0]), margin  +77.0 ps to 300 ps (g_link[5].u_link/cfg_far_b_depth[2])

4. Results
==========

The trials' figures at global route are given in the following table, with
run 022's for comparison.

=============================== =================== ============= ============== =============
Figure at global route          Run 022             t6            t7             t8
=============================== =================== ============= ============== =============
Setup WNS of the flow's repair  -5.0 ps (53)        +0.2 ps       +0.2 ps        +0.1 ps
Hold, overflow                  0, 0                0, 0          0, 0           0, 0
Partition clock pins, SS spread 18.6 ps             2.5 ps        2.7 ps         14.5 ps
Partitions from top mean, SS    -23.4 to -4.7       -6.9 to -4.4  -7.2 to -4.5   -4.0 to +7.3
Partitions from top mean, FF    -13.6 to +4.4       -9.0 to -6.7  -9.3 to -6.7   -7.8 to +4.7
Gated branches from free, SS    -127.6 to +63.5     -22.3 to +6.9 -15.5 to +17.6 -11.3 to +7.3
rst_n margin to 350 ps, slew    -39.8, 173 ps       +57.9, 11 ps  +77.6, 12 ps   +62.8, 12 ps
cfg margin to 300 ps, slew      -91.5, 433 ps       -12.9, 15 ps  -26.6, 15 ps   +63.4, 15 ps
test_mode, scan_en slew         2,000, 235 ps       11, 12 ps     11, 12 ps      11, 12 ps
Worst register clock slew, TT   61.4 ps             45.8 ps       45.8 ps        47.9 ps
capture_addr to select_read     -41.3 ps (sign-off) +27.6 ps      +12.7 ps       +15.7 ps
Hold buffers, tree and route    1,111 + 210         2,009 + 247   1,977 + 290    2,070 + 497
=============================== =================== ============= ============== =============

The trials in between added one fix each: t2 a delay chain on the reset's
own top loads, after t1 clocked the reset register 196 ps early and hold
repair stalled on 2,392 endpoints; t3 the clock layers and the move of far
configuration registers; t4 the side buffers on moved registers' other
loads; t6 side buffers on every configuration path; t7 the gates balanced on
the trial route; t8 the distance of a configuration register judged from
the register itself. The repository holds t8's scripts. The design area
grew from 125,519 to 125,662 um2 (87%).

5. Open Points
==============

* In t8 an incremental reroute put 55 um of the trunk net
  ``link_clock_trunk_14`` on M2, so links 4 to 7 arrived 12 ps late and the
  partition pins spread over 14.5 ps. Holding the trunk buffers in place
  after the stage is the likely cure, and is not yet tried.
* Each partition's port registers spread about 25 ps around its own mean, so
  a partition 6 ps off the top's mean can sit near the 30 ps window in flat
  timing.
* The core reset register now launches about 220 ps before the mean at SS,
  and its scan output takes a few hold buffers. The margin of t8 (+62.8 ps)
  suggests that the lead could be a stage or two shorter.
* The tree stage adds about 2,000 hold buffers, against 1,111 in run 022.
  The cause was not analysed.
* The capture_addr decode keeps only 13 to 16 ps at global route, and run
  019 lost about 40 ps between global route and sign-off; the post-route
  repair is expected to cover part of it.
* In a session of the analysis after t8, three gated ``b_depth`` registers
  read up to -10.2 ps of setup, where the flow's own repair had ended at
  +0.1 ps. This was not followed up.
* Not run: detailed route, sign-off, flat timing and the scan shift
  simulation on this tree.
