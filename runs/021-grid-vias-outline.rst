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
repairs differ from run 019's. Its detailed route was clean, but the top's
sign-off was not run on it before this record was written, so its timing,
drop and DRC are not known.

5. Not Run
==========

The top's sign-off and DRC on run 021's partition and run 022's outline, flat
timing, the scan shift simulation of the final databases and the target checks
of the finished top were not run.
