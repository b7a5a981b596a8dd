.. ===========================================================================
.. 028-link-clean-build.rst : the partition rebuilt from a clean checkout
.. ===========================================================================

=================================================
Run 028: Partition Rebuilt From a Clean Checkout
=================================================

1. Run
======

Run 028 built the partition from an empty build folder on a clean checkout
of commit ``0c82a43`` with ``make signoff-views NUM_CORES=10``, which runs
every stage of the flow and then writes the three timing views. Sign-off
was ``signoff run signoff/d2d_link.toml -j 10`` on the results, without
``--record``. The flow's files are those of run 027. The only difference is
the list of each stage's files at the end of ``flow/d2d_link/config.mk``,
which the flow does not read.

The views step stopped after writing its three views, because the stage
key script took its inputs for its action and ended with an argument error.
The key now takes its action first (commit ``68f9ecd``), and the views were
written and stamped again from that commit.

2. Stage Times
==============

The following table gives the time of each stage at 10 threads.

============================== ==============
Stage                          Elapsed
============================== ==============
Synthesis                      1 min 28 s
Floorplan and grid             about 2 min
Placement                      about 5 min
Clock tree                     3 min 38 s
Global route and repair        9 min 37 s
Detailed route and its repair  1 h 32 min 42 s
Final report and hold Vt       3 min 51 s
Views, three sessions          about 2 min
============================== ==============

The detailed router's iterations ended with 8,932, 1,092 and 696
violations, and with 0 after the last. Global route inserted 343 hold
buffers, and the final step gave the same five input buffers a slower Vt as
run 027.

3. Result
=========

.. code-block:: text

   PASS  slack        36 of 36 items passed, 119 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=22862 die_area_um2=15327 core_area_um2=14786 cell_area_um2=4631.7 ...
            setup_slack_ns=0.002697 hold_slack_ns=0.001134 timed_endpoints=27426 exceptions=4
   SIGNOFF PASS d2d_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off figures are compared with run 027's in the following table.

============================== ================= =================
Sign-off figure                Run 027           Run 028
============================== ================= =================
Setup at SS / TT / FF          +2.7 ps           +2.7 / +79.6 / +117.9 ps
Hold at SS / TT / FF           +1.1 ps at FF     +9.5 / +8.8 / +1.1 ps
Port skew                      31.3 ps           31.3 ps
Clock slew at TT               31.6 ps           31.6 ps
Static IR drop                 0.49%             0.49%
Cell area                      4,631.7 um2       4,631.7 um2
============================== ================= =================

Built at the same thread count from the same files, the partition repeats
run 027 to the last figure, so run 027's trial built in steps and the clean
build agree.

4. Not Run
==========

The figures were not written to ``runs/signoff.csv``, because the run was
made without ``--record``. The top, its levels check, flat timing and the
scan shift simulation on the finished partition were not run with this
partition in the same run.
