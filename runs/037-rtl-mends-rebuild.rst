.. ===========================================================================
.. 037-rtl-mends-rebuild.rst : both levels rebuilt with three RTL mends
.. ===========================================================================

=================================================
Run 037: Both Levels Rebuilt with Three RTL Mends
=================================================

1. Cause
========

Three faults of the RTL were found by running the partition and the top
against the Interface Manual and the Design Specification. They were in the
frozen design and in release 1.0 with the late change.

* Link loss was declared on four consecutive TS1 words on any lane, counted
  on every received word. Legal W or R data of 16'h4A1E and a header whose
  lane 1 reads 16'hBC1E took the link down: a 64-beat burst of such data
  took 9,292 cycles and 122 retrains.
* A training grant that ended during alignment at a legal skew pulsed code 4.
  The lanes stop writing one cycle after alignment stops, so an early lane
  could reach its fill limit in a cycle in which the late lane could no
  longer start, and the flag of the grant's first failed attempt made that a
  lane error.
* TRAIN_FAILS counted a training that ended in the last three cycles of its
  grant as the partition sees it. The sequencer judged the timeout on the
  request as it was before the slice registers had brought back the
  partition's answer.

2. Fix
======

The RTL changes are in ``d38e636``. Link loss now takes four consecutive
received flits made of training words only with a TS1 word among them,
counted after the CRC stage (``d2d_link_ctrl``), and the per-lane TS1
counters are gone. No flit with a legal header can count, because header
bits 47:45 are 0 and every training word has a 1 among its top three bits.
``d2d_rx_deskew`` reports an overrun as a lane error only while alignment is
enabled. ``d2d_train_seq`` judges a grant that runs out three cycles after
its end, when the request of the partition's last granted cycle is back. The
Interface Manual and the Design Specification state the rules as built
(``793aeb7``), and the chiplet model follows the new link-loss rule.

The benches gained three runs and two rewritten ones, each seen failing on
the RTL of ``aa9879a`` and passing on ``d38e636``, as given in the following
table.

================ ===================================== =====================================
Run              RTL of ``aa9879a``                    RTL of ``d38e636``
================ ===================================== =====================================
link ts1_data    no 64 W beats in 80 cycles, 83 code   64 beats in 64 cycles, 79 after the
                 4 pulses                              AW; 500 idle cycles with 16'hBC1E on
                                                       lane 1; no code 4
link grant_cut   code 4 counted 67 times at grant      no code 4 at any length from 44 to 66
                 lengths 48 to 52                      cycles
link link_loss   TS1 words on one lane taken as link   CRC errors only on one lane, link loss
                 loss                                  on four training flits
top              TRAIN_FAILS one too high at           TRAIN_FAILS equal to the cut grants
train_timeout    TRAIN_TIMEOUT 66, 67, 68, 73 and 83   at every value from 86 down to 62
top training     link retrained on TS1 words on one    no retrain on one lane, one retrain
                 lane                                  each for four and sixteen TS1 flits
================ ===================================== =====================================

The changed partition's design file would have held 13 runs, one more than
sign-off allows, so the partition bench takes a list of tests in one run,
each started again from power-up, and the changed partition runs
``ts1_data,grant_cut`` as one (``79af5e5``).

3. Runs
=======

The mended RTL changes every netlist, so both levels were built again from
synthesis, in ``build/`` of the working checkout, by the targets of ``make
signoff`` one after another rather than by ``make signoff`` itself, so that
the late change's routes could start beside the top's flow. The sources of
every step are those of commit ``6927ac9``. The steps are given in the
following table (times of day as logged).

================================== =============== ===========================
Step                               Time            Outcome
================================== =============== ===========================
partition stages and views         1 h 20 min      setup -3.2 ps at SS in its
(``d38e636``)                                      sign-off, see 4
partition last stage and views     16 min          see 4
again (``3f91a00``)
partition sign-off                 14 min          SIGNOFF PASS, 28 checks
four-state reset, frozen and       1 min           pass, and the bad cases
changed, with the bad cases                        fail as they must
top stages                         2 h 2 min       0 overflow, setup +10.5 ps
                                                   in the flow
top sign-off                       41 min          SIGNOFF PASS, 29 checks
``signoff-scripts``                about 20 min    pass
``flat-timing``                    5 min           FAIL, see 5
``test-flat-timing``,              about 15 min    pass
``handoff``, ``test-handoff``
late change                        not finished    see 6
================================== =============== ===========================

4. Partition
============

The partition's first sign-off missed setup on 13 PHY input registers:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.003153 ns (at least 0), phy_rx_data[255] to
         g_rx_lane[15].u_rx_lane/rx_word_q[15]$_DFF_P_/D; 13 of 12977 endpoints miss

The path runs through five hold buffers, whose delay the PHY input budget
needs at FF, and hold read +1.0 ps at FF elsewhere. The partition's last
stage already mends the last hold misses by a slower Vt, in sessions that
time each corner as sign-off does. It now mends the last setup misses the
same way, with a faster Vt on a single-fanout buffer where the register
keeps 4 ps of hold at FF (``3f91a00``). Its sessions read the same -3.15 ps,
and one round swapped 22 hold buffers on paths with 11 to 15 ps of hold at
FF. Only the last stage and the views were built again, since the stage keys
held for the rest. The figures are given in the following table.

========================== ============ ============
Figure                     first        after the
                           sign-off     Vt step
========================== ============ ============
setup at SS (ps)           -3.2         +1.0
setup at TT / FF (ps)      --           +75.8 / +118.7
hold at FF / TT / SS (ps)  +1.0         +1.0 / +9.0 / +6.5
port skew at SS (ps)       --           28.4
IR drop VDD / VSS          --           0.49% / 0.48%
utilization                --           51.0%
========================== ============ ============

The mutants check passed with three survivors. One is new: the upper bit of
the TS1-flit count inverted, which steps the count through 2, 1, 0 and 3 and
still ends on the fourth flit, so no input tells it from the design.

5. Top, Scripts and Flat Timing
===============================

The top's sign-off passed with setup +10.5 ps at SS (+106.3 TT, +146.8 FF),
hold +3.3 ps at FF (+6.9 TT, +21.2 SS), port skew 31.7 ps at SS, clock slew
45.8 ps at TT and IR drop 1.80% VDD and 2.15% VSS. The project's scripts
passed: SLVT 20.4% of the partition's cells and 14.2% of the top's, and
scan shift through 10 and 88 chains on the final databases.

Flat timing meets setup for the first time (+3.4 ps at SS), and fails on
hold at FF and on the port window:

.. code-block:: text

   FLAT setup_wns_ns func SS 0.0034
   FLAT hold_wns_ns func FF -0.0074
   FLAT hold_failing_endpoints func FF 376
   FLAT port_window_ps func SS 50.8
   FLAT port_window_ps func TT 39.5
   FLAT port_window_ps func FF 33.0

The worst hold path runs from ``phy_rx_data[1660]`` into link 6's
``g_rx_lane[7]`` input register, whose clock arrives 16.6 ps after the top's
mean at FF. The partitions' port registers span about 50 ps each, and their
mean lies 17 to 29 ps after the top's at SS.

6. Late Change
==============

The late change was started on the new partition beside the top's flow, at
the lowest priority. Its patch keeps each scan chain's head (``7e27aea``):
chain 9 now starts at a frozen flop, where an added flop had taken
``scan_in[9]`` on release 1.0's partition. The patch added 1,708 cells and
spread 1,097, its repair added 781 and the repair on the first route's
wires 95. The first route ended with no violation. The second route, along
the first route's guides, was killed for memory at its second iteration
while the top's sign-off, flat timing and the hand-off ran, and was started
again. It had not ended when this record was written, so the changed
levels have no sign-off, flat timing or hand-off on the new partition.

7. Not Run
==========

``make signoff`` itself did not run on commit ``6927ac9``. The changed
levels' sign-offs, ``flat-timing-eco`` and ``handoff-eco`` did not run on
the new partition. No ``signoff run --release`` was made.
