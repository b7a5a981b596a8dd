.. ===========================================================================
.. 012-link-final.rst : partition to GDS and its first full sign-off
.. ===========================================================================

==================================================
Run 012: Partition to GDS and Its First Sign-off
==================================================

1. Run
======

The partition was built from the RTL of commit 5c9cb9c (WLAST reset with
the valids) in the 117 x 131 um outline, through synthesis, floorplan,
placement with the scan chains, clock tree, global route, detailed route,
fill and the final report, with 8 threads (``make final-d2d_link``). The
flow times the ports against each corner's mean and balances the port
registers at SS and FF (run 011, section 4). The first attempt stopped in
the clock tree step:

.. code-block:: text

   Error: cts.tcl, 90 invalid command name "::clock_arrival::measure"

The balancing measures with the constraints' helper, which the stage's
saved constraints do not source. ``flow/lib/clock.tcl`` now sources it,
and the run went on from the clock tree. ``make views-d2d_link`` then wrote
the LEF and the SS and FF Liberty, one corner a session, and ``signoff run
signoff/d2d_link.toml`` judged the finished database.

Detailed route converged to no violation in 1 h 28 min:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8670.
   [INFO DRT-0199]   Number of violations = 1085.
   [INFO DRT-0199]   Number of violations = 642.
   [INFO DRT-0199]   Number of violations = 0.

2. Sign-off
===========

The command's verdict was SIGNOFF FAIL, with 23 checks passed. The misses
are listed below as the command printed them.

.. code-block:: text

   fail constant_output: err_event[6], err_event[7]
   fail unread_input: test_mode
   fail slew/func/SS: 1 pins over; worst u_axi_manager/ar_pending_q$_SDFF_PN0_/CLK 0.3358 ns (at most 0.32)
   fail slew/func/FF: 13 pins over; worst u_rx_crc/stage1_partial_q[61]$_DFF_P_/SE 0.3258 ns (at most 0.32)
   fail setup/func/SS: -0.008428 ns, axi_wready to u_axi_manager/u_w_slice/g_spare[0].u_gate/u_icg/ENA; 13 of 13101 endpoints miss
   fail hold/func/FF: -0.005068 ns, phy_rx_data[30] to g_rx_lane[1].u_rx_lane/rx_word_q[14]$_DFF_P_/D; 19 of 13101 endpoints miss
   fail drop/VDD: 1.5267 % (at most 0.6), 10.7 mV at u_req_queues/u_aw_sram/g_macro[1].u_macro
   fail drop/VSS: 1.4539 % (at most 0.6), 10.2 mV at u_req_queues/u_aw_sram/g_macro[0].u_macro
   fail port_skew/func/SS/core_clk: 0.14818 ns (at most 0.04445), ar_pending_q$_SDFF_PN0_/CLK at 0.4412, mean 0.293; 33 of 1766 port registers over
   fail slew/func/TT: 296.92 ps (at most 60), u_axi_manager/ar_pending_q$_SDFF_PN0_/CLK; 31 of 6213 pins over
   error run: runs/signoff.csv has no row for d2d_link

Equivalence, crossings, LVS, routing, DRC, the power grid, power, the
benches on the netlist, coverage and mutants passed.

3. Causes
=========

* The two constant outputs are the reserved error codes 6 and 7, which the
  late change will drive, and ``test_mode`` has no load in the partition,
  whose clock gates take ``scan_en`` as their test enable. Both are now
  listed under ``[[allow]]`` with these reasons.
* The clock misses all come from one leaf net. The SRAM clock pins are put
  back on the leaf net of the register that was nearest to them before the
  tree, and four of them (W queue macro 1 and AW queue macro 0, 25 fF each)
  landed on ``clknet_leaf_109_clk_regs``, whose buffer stands 40 um away.
  That net reaches 297 ps of slew at TT, so its 31 registers arrive up to
  148 ps after the mean. The same net gives the one data-pin slew at SS.
  The fix is a buffer of its own for each SRAM clock pin, fed from the
  parent of its leaf net, so that no leaf carries an SRAM's load across the
  block. It was not made in this run.
* The setup miss is the W slice's ready into its spare-entry clock gates,
  which arrive early in the tree.
* The hold miss is the PHY input window of run 011. With the -22 ps
  minimum and the flow's 10 ps margin it closed to 5 ps at FF, against
  setup slack of a few ps on the same paths at SS.
* The drop of 1.5% is over the AW and W queue macros, which take their
  supply from the core's M5 stripes at a 2.7 um pitch over their M4
  straps. The partition's 0.6% needs a denser M5 and M6 grid over the
  macro columns, which is a floorplan change.
* The 13 scan-enable pins at FF lie 6 ps over the slew limit, on one
  branch of the ``scan_en`` tree that repair judged on estimated wires.

4. Figures
==========

The figures of the finished partition are listed below, from sign-off
(extracted, SS with 5% OCV for setup, FF for hold) unless marked as the
flow's. Timing rests on typical-only SRAM views with a 10% derate, so it
is an estimate.

=============================== ==========================================
Figure                          Run 012
=============================== ==========================================
Die / core                      117 x 131 um / 114.84 x 128.84 um
Cells after synthesis           22,862
Cell area, sign-off             4,707.5 um2
Design area with macros, flow   7,597 um2, 51.4% of the core
Setup WNS, sign-off             -8.4 ps (13 endpoints)
Hold WNS, sign-off              -5.1 ps (19 endpoints)
Setup WNS / TNS, flow, final    -1.06 ps / -3.5 ps
Global route overflow           0
Detailed route violations       0
Static drop, VDD / VSS          1.53% / 1.45% (limit 0.6%)
Power, workload                 86.0 mW
Partition insertion, SS / FF    265.7 / 159.6 ps (views' clock pin)
=============================== ==========================================
