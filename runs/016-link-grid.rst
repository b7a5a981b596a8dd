.. ===========================================================================
.. 016-link-grid.rst : the partition's grid over its macros
.. ===========================================================================

=============================================
Run 016: The Partition's Grid Over Its Macros
=============================================

1. Run
======

Sign-off of run 012 measured a static drop of 1.53% on VDD and 1.45% on
VSS, against the partition's 0.6% share. The worst nodes were the AW and AR
queue macros, then standard cells at row ends beside the macro columns:

.. code-block:: text

   fail drop/VDD: 1.5267 % (at most 0.6), 10.7 mV at u_req_queues/u_aw_sram/g_macro[1].u_macro (64.04, 57.072)
   fail drop/VSS: 1.4539 % (at most 0.6), 10.2 mV at u_req_queues/u_aw_sram/g_macro[0].u_macro (64.04, 74.208)

Candidate grids were judged by an estimate, OpenROAD's
``analyze_power_grid`` on run 012's routed database with the grid ripped
up and rebuilt, each instance at its power from the sign-off's
``power/instances.tsv``, the kit's sheet resistances and the net fed at its
M6 pins. On the old grid it reproduced 1.53% and 10.7 mV. The script is a
trial aid and is not part of the repository. The chosen grid then ran from
the grid step through global route with 3 threads.

2. Cause
========

Each queue macro draws far more than the 1.5 to 3 mW added for it, since
its Liberty power comes on top: 7.7 mW for an AW or AR macro, 9.2 mW for a
W macro and 8.2 mW for the replay macro. A 6.08 um wide AW or AR macro was
crossed by two 0.12 um VDD stripes, which gave 22 vias to its M4 straps
and 6 up to M6. The estimate draws a macro's current at the middle of its
straps, 0.45 um from the nearest stripe. Making each part ideal in turn
gave its share of the 10.69 mV at AW macro 1:

========================== ===========
Part made ideal            Share
========================== ===========
M5 to M4 vias              3.7 mV
M5 stripes                 3.7 mV
The macro's M4 straps      3.2 mV
M6 to M5 vias              1.4 mV
M1 and M2 rails and vias   0
========================== ===========

At the row ends the rails were the cause. Rows ended 3.9 to 5 um from the
nearest stripe, and one clock buffer beside W macro 2 drew 84 uA through a
single stack of one-cut vias, 4.1 mV on its own. Ideal rails took the cell
near AW macro 1 from 5.49 to 0.43 mV.

3. Change
=========

* The queue macros have a grid of their own, with M5 stripes 0.216 um wide
  at 1.8 um, whose offset puts a pair astride the middle of the AW and AR
  macros.
* The replay macro keeps the narrow stripes at 2.7 um. Its grid halo is
  0.6 um to the north and south, since with the rows' 1.08 um the first
  rail past it was joined only 33 um away.
* One more pair runs just inside the row ends on either side of each macro
  column. The trial placed these at fixed offsets; the committed script
  finds the columns from the placed macros, which gives the same four pairs
  (within 0.02 um) and one more on the channel side of the west column.

The following table gives the estimates. The rows after the first two carry
the row-end pairs.

========================================= ======= ======= ==============
Queue M5 stripes                          VDD     VSS     Worst node
========================================= ======= ======= ==============
Run 012 grid (0.12 um at 2.7 um)          1.53%   1.45%   AW 1, 10.69 mV
0.12 um at 1.35 um, no row-end pairs      0.90%   --      AW 1, 6.28 mV
0.12 um at 0.9 um                         0.68%   --      AW 1, 4.76 mV
0.12 um at 1.8 um                         0.97%   0.95%   AW 1, 6.80 mV
0.216 um at 2.7 um                        0.81%   --      AW 1, 5.66 mV
0.216 um at 1.35 um                       0.53%   0.54%   AW 1, 3.70 mV
0.216 um at 1.8 um, offset 1.1 (chosen)   0.43%   0.41%   AW 1, 2.98 mV
========================================= ======= ======= ==============

The committed script gives the same 0.43% and 0.41%. With its east pairs
0.068 um inside the row end instead of 0.24 um, VSS read 0.54%, with 3.75
mV at a clock leaf buffer, so the east pairs stand 0.24 um in.

4. Results
==========

Global route found no overflow on any layer. M5 lost 2.2% of its routing
resource (336,108 against 343,627) and M3 about 1%. The following table
compares the layer usage.

======= ========= =========
Layer   Run 012   Run 016
======= ========= =========
M2      25.40%    25.54%
M3      37.61%    37.74%
M4      14.38%    14.26%
M5      15.38%    15.44%
M6      7.27%     7.20%
======= ========= =========

The following table gives the flow's timing at each stage, in ps. The
figures at placement and after the tree are on placement wires from one
script for both runs, and those after global route are the flow's own.

========= ================ ================ ========= =========
Stage     Setup, run 012   Setup, run 016   Hold 012  Hold 016
========= ================ ================ ========= =========
Placement +20.7 / 0        -8.2 / -0.17 ns  -37.8     -37.8
Tree      -11.4 / -0.11 ns -11.5 / -0.09 ns -85.9     -19.2
Global    -22.4 / -0.95 ns -24.3 / -0.49 ns -15.2     -15.6
========= ================ ================ ========= =========

Global route left no slew violation (1 in run 012), with 554 hold buffers
against 302, at 50.9% utilization against 51.4%. The early sign-off of the
placed database passed lock, placement, exceptions, constrained and sdc.

5. Not Run
==========

* No sign-off figure of the drop exists yet. All figures above are
  estimates, and the typical-only SRAM views make the macros' power an
  estimate too.
* Detailed route and DRC were not run, so the 0.216 um stripes and the
  stripe ends 0.6 um from the replay macro are not yet checked against the
  deck.
* The trial ran on the flow library of the previous commit, so it holds
  neither the scan port buffers nor the slew repair after global route of
  run 015, and not the extra pair on the channel side of the west column.
* The setup loss at placement (-8.2 ps against +20.7 ps) was not traced to
  its paths.
