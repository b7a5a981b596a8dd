.. ===========================================================================
.. 021-grid-vias-outline.rst : partition supply vias and the 145 um block
.. ===========================================================================

==========================================================
Runs 021 and 022: Partition Supply Vias and Block Outline
==========================================================

1. Runs
=======

Run 021 rebuilt the partition from commit ``b85e79f`` with
``make route-d2d_link NUM_CORES=8``, then ``final-d2d_link`` and
``views-d2d_link``, and ran ``signoff run signoff/d2d_link.toml -j 8``. The
only change from run 020 is the supply vias from the M5 stripes to the queue
macros' M4 pins. Its detailed route took 80 minutes beside other work.

Run 022 rebuilt the top from commit ``5e618e9`` against run 021's partition
with ``make final-d2d_top NUM_CORES=10``. The only change from run 019 is the
outline, 1,010 x 145.26 um in place of 1,010 x 153 um.

2. Supply Vias at the Queue Macros
==================================

Run 019's top found 2,804 markers of M4.W.3 (an M4 shape whose vertical width
is an even multiple of 24 nm) at the partition's vias from the wide M5 stripes
to the queue macros' M4 supply pins. pdngen fills the whole crossing, so the
vias had 96 nm of M4, or 48 nm where a stripe starts on a pin. The macros'
pins are not drawn in the GDS, so each via stood alone.

``flow/d2d_link/pdn_vias.tcl``, run after pdngen, replaces each such via by a
via of 72 nm of M4 inside the pin, with one cut across the stripe centered in
it:

.. code-block:: text

   pdn_vias: 1320 vias to macro pins replaced by 1 kinds with 72 nm of M4

A run of the deck's M4 and V4 rules alone on the whole partition GDS, as a
probe outside sign-off, gave the following counts. The other classes are the
same in both and lie outside the sign-off's findings.

============ ============== ==============
Rule         Run 020        Run 021
============ ============== ==============
M4.W.3       4              0
M4.S.3       40             40
M4.S.5       1,114          1,114
V4.M5.AUX.2  2              2
============ ============== ==============

The top's own DRC of the new partition has not been run (section 4).

3. Partition Sign-off
=====================

Run 021 gave ``SIGNOFF OPEN`` with 28 checks passed and only the slack open,
at the figures of run 020:

.. code-block:: text

   fail setup/func/SS: -0.002754 ns (at least 0), phy_rx_data[123] to g_rx_lane[7].u_rx_lane/rx_word_q[11]$_DFF_P_/D; 5 of 13101 endpoints miss
   fail hold/func/FF: -0.013379 ns (at least 0), phy_rx_data[227] to g_rx_lane[14].u_rx_lane/rx_word_q[3]$_DFF_P_/D; 153 of 13101 endpoints miss

With one cut a crossing in place of two, the drop rose from 0.43% to 0.49%:

.. code-block:: text

   drop/VDD: 0.488 % (at most 0.6), 3.42 mV at u_req_queues/u_aw_sram/g_macro[1].u_macro (64.04, 57.072)
   drop/VSS: 0.47914 % (at most 0.6), 3.35 mV at u_req_queues/u_aw_sram/g_macro[0].u_macro (64.04, 74.208)

The earlier records read the PHY misses as a clock branch that arrives early
at SS and late at FF. Sign-off's own measure of run 020's database, read again
for this run, says otherwise. The PHY input registers arrive after the mean at
every corner, 5 to 33 ps at SS and 2 to 23 ps at FF, lane by lane in the same
order, so the branch tracks the bulk. The setup miss of lane 7 is on a data
path with three hold buffers (BUFx2, 118 ps at SS), timed against a capture
clock at its early arrival (290.7 ps) while the input delay counts from the
mean's late arrival (323.8 ps). The hold misses are on the eastern lanes, whose
clock is latest. Both come from hold repair on estimated wires. A repair after
detailed routing on extracted parasitics is the fix, and is not yet part of a
full run.

The port-register skew is 32.7 ps at SS (limit 44.5 ps), the clock slew
45.4 ps, and the utilization check reads 50.9% of 14,786 um2, or 52.7% with
the late change's planned 270 um2.

4. Block at the Locked Outline
==============================

The locked limits hold the block to 147,000 um2. Run 022 places the row of
partitions and the south strip as before and shrinks the north strip from
about 15.5 um to about 8.5 um, for a die of 1,010 x 145.26 um (146,713 um2,
6.95:1). The bump rows at 30, 70 and 110 um all still lie on the die, so the
power sources of the top's sign-off are unchanged. The figures of the flow are
given in the following table.

============================== ================ ================
Item                           Run 019          Run 022
============================== ================ ================
Die                            1,010 x 153 um   1,010 x 145.26 um
Design area, utilization       125,521 um2, 83% 125,519 um2, 87%
Global route overflow          0                0
Setup WNS after global route   +0.5 ps          -5.0 ps
Setup TNS after global route   0                -84 ps
Detailed route violations      0                0
Detailed route time            42 min 50 s      95 min 50 s
============================== ================ ================

At global route the repair's worst endpoints were the partitions' PHY input
pins of links 1 to 3 (``g_link[3].u_link/phy_rx_data[117]`` at -10.4 ps during
repair). Run 022 ran at 10 threads beside other work, in place of 12, so its
repairs differ from run 019's. Its detailed route was clean.

The top's sign-off then ran on run 022 and run 021's partition (signoff 1.6d,
-j 8, 4,265 s for DRC alone). Its verdict was SIGNOFF FAIL with 24 checks
passed. The M4.W.3 markers are gone, so DRC failed only because nothing fails
under that pending row any more. The other misses are listed below.

::

    fail setup/func/SS: -0.041282 ns (at least 0), u_core_regs/capture_addr[5]$_DFF_P_/QN
         to u_core_regs/select_read[1]$_DFF_P_/D; 238 of 8457 endpoints miss, by 1.347 ns in all
    fail hold/func/FF: -0.006139 ns (at least 0), g_slice[7].u_slice/offset[3]$_DFFE_PP_/QN
         to u_core_regs/g_link_regs[6].b_depth[6]$_DFF_P_/SI; 11 of 8427 endpoints miss
    fail slew/func/SS: 7 pins over; worst g_slice[0].u_slice/_1531_/Y 0.3714 ns (at most 0.32)
    fail slew/func/TT: 74.36 ps (at most 60), u_reset_sync/u_core_reset/stage[0][1]$_DFF_P_/CLK
    fail die_area_um2: 1.4671e+05, recorded as 1.5453e+05 (within 3.09e+03)

The record check compares with the figures of run 019's outline, and is
renewed by the next run with ``--record``. The clock slew miss is new: the
flow moved the core reset synchronizer three levels up its tree to bring the
reset into the partitions from -163.5 to -17.0 ps at SS, onto a net whose
width it estimates faster than sign-off extracts. The figures of the two
outlines are compared in the following table.

============================== ================ ================
Sign-off figure                Run 019          Run 022
============================== ================ ================
Setup at SS                    -39.8 ps (95)    -41.3 ps (238)
Hold at FF                     -11.5 ps (22)    -6.1 ps (11)
Hold at TT                     -5.4 ps (5)      +0.3 ps
Static IR drop                 2.14%            2.15%
Port skew                      --               40.3 ps
Clock slew at TT               --               74.4 ps
DRC markers judged             2,804            0
============================== ================ ================

5. Not Run
==========

Flat timing on run 022, the scan shift simulation of the final databases and
the target checks of the finished top were not run.
