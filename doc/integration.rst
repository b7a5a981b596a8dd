.. ===========================================================================
.. integration.rst : placement, supplies and hand-off views of Borba-D2D
.. ===========================================================================

================================
Borba-D2D Integration Datasheet
================================

1. Design
=========

Borba-D2D is delivered as one hard block, ``d2d_top``, for the edge of the
I/O die that faces the compute chiplets. The block holds eight hardened link
partitions, ``d2d_link``, in a row along its south edge, and the logic that
all links share (APB register block, training sequencer, error counters and
one register slice a link) in a strip above them. The PHY pins of the eight
links are on the south edge. The AXI manager ports, the APB port, the clocks,
the resets and the scan ports are on the north edge, toward the die fabric.
The block runs at 1.125 GHz in ASAP7.

The partition enters the top as an abstract (LEF and Liberty), and its GDS is
merged into the top's stream, so a die sees ``d2d_top`` alone. The views of
the partition are handed off as well, for flat timing of both levels and for
the late change.

Every figure in this datasheet names the run that made it, as listed in the
run table. The partition described is that of run 021 and the block that of
run 022. Ports, registers and link behaviour are specified in the Borba-D2D
Interface Manual.

2. Outline and Placement
========================

2.1 Outlines
------------

The outlines of both levels are listed in the following table. Die and core
are the flow's settings, and the routed databases of runs 021 and 022 have
them.

=========== ================ ========================= ========== ===========
Level       Die (um)         Core (um)                 Die area   Signal
                                                       (um2)      layers
=========== ================ ========================= ========== ===========
d2d_link    117 x 131        (1.08, 1.08) to           15,327     M1 to M6
                             (115.92, 129.92)
d2d_top     1,010 x 145.26   (1.08, 1.08) to           146,713    M1 to M7
                             (1,008.92, 144.18)
=========== ================ ========================= ========== ===========

The block's area is inside the specification's 147,000 um2, at an aspect
ratio of 6.95:1. The partition's cells fill 50.9% of its 14,786 um2 of core
rows (run 021), and the top's cells fill 87% of its own (run 022). The views
describe both levels in R0, with the origin at the south-west corner of the
die.

2.2 Partitions in the Block
---------------------------

The partitions are placed in R0 at y = 4.32 um, on a step of 126.96 um, which
leaves channels of 9.96 um between them. Below them a strip of eight cell rows
holds the 4,096 PHY port buffers of the top, each under the partition pin that
it serves. Above them the top's logic fills the strip from y = 135.32 um to
the north edge. Link k is the partition whose ``phy_rx_data[0]`` reaches top
bit 256 k, so the row follows the packing of the top's buses. The positions
of run 022 are listed in the following table.

===== ====================== ============ ============
Link  Instance               West (um)    East (um)
===== ====================== ============ ============
0     ``g_link[0].u_link``   2.112        119.112
1     ``g_link[1].u_link``   129.072      246.072
2     ``g_link[2].u_link``   256.032      373.032
3     ``g_link[3].u_link``   382.992      499.992
4     ``g_link[4].u_link``   509.952      626.952
5     ``g_link[5].u_link``   636.912      753.912
6     ``g_link[6].u_link``   763.872      880.872
7     ``g_link[7].u_link``   890.832      1,007.832
===== ====================== ============ ============

3. Pins
=======

Both levels have pins on their south and north edges only. Along each edge
the pins are counted from west to east, starting at 1. Every signal pin is
listed with its side, order, layer and center in two pin lists,
``doc/pins_d2d_link.csv`` (run 021) and ``doc/pins_d2d_top.csv`` (run 022).
``make pin-list`` writes them from the routed databases with
``scripts/pin_list.tcl``. Supply pins cover the area of a level and are given
in section 4.1.

3.1 Partition
-------------

The partition's 1,067 signal pins are all on M5. Their groups are listed in
the following table, in pin order.

====== ========= ===== ================= ==========================================
Side   Order     Pins  x (um)            Signals
====== ========= ===== ================= ==========================================
north  1-10      10    2.988-4.620       ``scan_in[0]`` to ``scan_in[9]``
north  11-13     3     4.812-5.148       ``scan_en``, ``test_mode``, ``rst_n``
north  14-70     57    5.340-15.420      ``cfg_`` (28), ``err_`` (8), ``sts_`` (19),
                                         ``trn_`` (2)
north  71-157    87    15.612-31.068     AXI read address channel (``axi_ar``)
north  158-304   147   31.260-57.516     AXI write data channel (``axi_w``)
north  305       1     58.524            ``clk``
north  306-392   87    59.484-78.300     AXI write address channel (``axi_aw``)
north  393-404   12    78.540-80.940     AXI write response channel (``axi_b``)
north  405-545   141   81.180-111.804    AXI read data channel (``axi_r``)
north  546-555   10    112.044-114.012   ``scan_out[0]`` to ``scan_out[9]``
south  1-512     512   2.988-114.012     ``phy_rx_data`` and ``phy_tx_data``
====== ========= ===== ================= ==========================================

On the south edge each lane takes 32 pins in lane order. Lane l holds orders
32 l + 1 to 32 l + 16 for ``phy_rx_data[16l+15:16l]`` and the next 16 for
``phy_tx_data[16l+15:16l]``, lowest bit first. Lane 0 is at the west end.

3.2 Block
---------

The block's 8,151 signal pins are listed by group in the following table.
The pins of link k are those of section 3.1 moved east by the partition's
west edge (section 2.2), so each top pin stands straight below or above the
partition pin that it serves.

====== ====== ===== ===================== ========================================
Side   Layer  Pins  x (um)                Signals
====== ====== ===== ===================== ========================================
north  M5     3,952 5.100-1,004.844       per link k, 494 pins above its
                                          partition: ``scan_in[10k+9:10k]``,
                                          AXI AR, W, AW, B and R channels,
                                          ``scan_out[10k+9:10k]``
north  M7     103   464.976-544.976       ``apb_`` (81), ``clk`` at 504.976,
                                          ``pclk``, ``presetn``, ``rst_n``,
                                          ``scan_en``, ``scan_in[87:80]``,
                                          ``scan_out[87:80]``, ``test_mode``
south  M5     4,096 5.100-1,004.844       per link k, 512 PHY pins in the
                                          partition's lane order
====== ====== ===== ===================== ========================================

The central M7 pins lie above the M5 pins of links 3 and 4. The order column
of the pin list counts the pins of both layers by position, so the two groups
are interleaved there. The M7 pins are in dictionary order of their names from
west to east, with ``clk`` placed at the center of the edge.

4. Power
========

4.1 Grid and Supply Pins
------------------------

The block has one supply domain (``VDD`` and ``VSS``). Its supply pins are
its M9 straps, 2.0 um wide on a 6.0 um pitch from VDD to VDD, running south
to north over the whole block. VDD straps are centered at x = 3 + 6 k um
and VSS straps at x = 6 + 6 k um. M8 spreads the current beneath them, and M7
carries it down to the partitions.

A partition's supply pins are its M6 straps, 0.288 um wide on a 5.4 um pitch,
over the whole core. The top's M7 straps connect to them at every crossing.

4.2 Bump Sites
--------------

The block is fed from micro-bumps on a 40 um grid. The sites are given in the
following table, with the die of run 022.

===================== ==================================================
Item                  Value
===================== ==================================================
Columns               x = 25 + 40 c um, c = 0 to 24 (25 to 985 um)
Rows                  y = 30, 70 and 110 um
Pad                   16 um
Net                   VDD where c + r is even, VSS where it is odd
                      (r = 0 at y = 30 um)
Bumps                 38 VDD, 37 VSS
Feed                  every M9 strap of the bump's net that lies wholly
                      under its pad (two or three), at 8 points 2 um
                      apart along the strap
Sources               704 VDD, 792 VSS (88 and 99 straps under pads)
===================== ==================================================

The top's sign-off places its power sources at these points, and
``scripts/bump_sources.py`` writes them into the top's sign-off configuration
from the die of the flow's settings. The drop figures of section 4.3 hold
only for bumps at these sites.

4.3 IR Drop
-----------

The static IR drop limit is 3% of the supply per rail (18.9 mV at 0.63 V). It
is split between the levels, and the two drops add, because a partition's
supply pins lie at the end of the top's grid. The shares and the measured
drops are listed in the following table.

=========== ======== ========== ========== ==========================================
Level       Share    VDD        VSS        Run
=========== ======== ========== ========== ==========================================
d2d_link    0.6%     0.49%      0.48%      run 021, sign-off
d2d_top     2.4%     1.80%      2.15%      run 022 with run 021's partition, sign-off
=========== ======== ========== ========== ==========================================

A partition draws 85.8 mW (run 020) and the block 695 mW (run 022 with run
021's partition), both on the workload's activity.

5. Clocks, Resets and Modes
===========================

The block has two clocks, which are listed in the following table. Both enter
on M7 near the center of the north edge.

======= ========= =================== ============ =================================
Port    Clock     Period              Pin x (um)   Remark
======= ========= =================== ============ =================================
clk     core_clk  889 ps (func),      504.976      links, register slices,
                  10 ns (shift)                    sequencer, counters
pclk    apb_clk   10 ns               529.424      APB block, asynchronous to clk
======= ========= =================== ============ =================================

The constraints allow 27 ps of setup and 8 ps of hold uncertainty on each
clock. The top carries ``clk`` to the eight partition clock pins (x = 58.524
um on each partition's north edge) on a trunk of seven buffers to each pin,
whose shared chains take another Vt after routing so that the pins arrive
together, and balances its own registers to the partitions' insertion
delay. In the top's sign-off of run 032, the mean arrival at the top's
registers was 620.5 ps (SS), 462.9 ps (TT) and 375.1 ps (FF) after the
``clk`` pin. In flat timing of the same run, the mean arrival at each
partition's registers lay between 626.1 and 630.9 ps at SS. Every port budget counts from
the mean arrival at the registers of its level, so the PHY and fabric
registers that face the block must be clocked from the same distribution,
with their clock arriving together with that mean.

``rst_n`` (core) and ``presetn`` (APB) are raw resets, active low. Each is
taken through a two-stage synchronizer to its own clock inside the block, so
both may be asserted asynchronously. Their paths are bounded to one core
period with no hold check. Every flop resets synchronously, so both clocks
must run while a reset is low, and ``rst_n`` must stay low for at least four
``pclk`` cycles. ``rst_n`` is also the ARESETn of the eight AXI ports, and the
fabric must take it through a two-stage synchronizer on its own ``clk``. The
Interface Manual, sections 3.1 and 7, gives the behaviour at the ports.

The block has two modes, which set ``scan_en`` and ``test_mode`` as constants.
In mode ``func`` both are 0. In mode ``shift`` both are 1 and every clock runs
at 10 ns.

6. Port Budgets
===============

The port budgets of the top are given in the Borba-D2D Port Budgets, section
2, and those of the partition, derived from them, in section 3. They rest on
the following assumptions, which the integration must keep:

* Each budget counts from the mean clock arrival at the registers of its own
  level, not from the clock pin, so insertion delay is not spent from it.
* Times are at SS, 0.63 V, 100 C, with 5% OCV on cells and wires and 10% on
  the SRAM macros, and with the uncertainties of section 5.
* Inputs with a budget are driven by ``BUFx2_ASAP7_75t_R``, and clocks, resets
  and ``test_mode`` by ``BUFx4_ASAP7_75t_R``. Every output drives 5 fF.
* The minimum delay of every budget at the top is 0 ps.
* The port registers of all eight partitions arrive within 30 ps of the mean
  of the top's registers. This is the window that the partition's budgets
  add on both sides.

The hand-off SDC files carry the budgets as constraints, each with the
register nearest the mean arrival named as its reference pin (section 8).

7. Scan
=======

The block has 88 scan chains, stitched by location after placement. The
chains and their ports are listed in the following table, with the lengths
of runs 021 and 022.

=========== ================================ ========= =================
Chains      Ports                            Clock     Flops a chain
=========== ================================ ========= =================
10 k to     ``scan_in[10k+9:10k]``,          clk       621, or 622 on
10 k + 9    ``scan_out[10k+9:10k]``, M5                chains 3, 6 and 9
            above partition k                          of each partition
80 to 86    ``scan_in[86:80]``,              clk       331, or 332 on
            ``scan_out[86:80]``, M7                    chain 86
87          ``scan_in[87]``,                 pclk      99
            ``scan_out[87]``, M7
=========== ================================ ========= =================

Chain k of a partition is its own ``scan_in[k]`` to ``scan_out[k]``, and the
top connects it to chain 10 j + k of link j. Shift runs in mode ``shift``,
with a budget of 3,000 ps on the scan ports (100 ps in mode ``func``). ASAP7
scan flops have only an inverted output, so a chain of L flops returns its
input L cycles later, inverted when L is odd. Every chain of both levels
returned the pattern in the scan shift simulation of runs 019 and 020. That
simulation has not been run on the databases of runs 021 and 022.

8. Hand-off Views
=================

8.1 Contents
------------

``make handoff`` writes the views of both levels into
``build/handoff/frozen``, one folder a level. The views and the files they
are written from are listed in the following table, for a level ``LEVEL``
whose finished database is ``6_final.odb`` in its results folder.

========= ===================== ===================================================
View      Files                 Written from
========= ===================== ===================================================
GDS       LEVEL.gds             the level's ``6_final.gds``, copied
LEF       LEVEL.lef             ``6_final.odb``, by the flow's view script
Liberty   LEVEL_slow.lib,       ``6_final.odb`` and the flow's ``6_final.spef``, by
          LEVEL_fast.lib,       the flow's view script, one corner a session
          LEVEL_typical.lib
Verilog   LEVEL.v               ``6_final.odb``, by ``write_verilog`` without the
                                physical-only cells
SPEF      LEVEL_slow.spef,      sign-off's extracted parasitics (SS, FF and TT), or,
          LEVEL_fast.spef,      where the level has no sign-off run, one OpenRCX
          LEVEL_typical.spef    extraction with the flow's rules for every corner
SDC       LEVEL_func.sdc,       the level's mode constraints, read on
          LEVEL_shift.sdc       ``6_final.odb`` with the three SPEF files and
                                written out by ``write_sdc``
========= ===================== ===================================================

The file ``MANIFEST`` in the same folder names every view with its corner or
mode, the file it was written from and the start of its SHA-256 sum, and the
commit that wrote it.

Each corner's Liberty view is written in a session of its own, because with
several corners loaded every view gets the slow clock to output. The Liberty
views of both levels are written without the driving cells of their
constraints, which the model would otherwise count into its arcs (about
30 ps on the top's clock to output at SS, run 022). The top's views are
written with the partition's hand-off Liberty views.

The SDC files resolve the constraints' reference register with all three
corners loaded, so one register serves all three. They leave out the flow's
own reference offsets and PHY hold margin. Times are in ps and capacitances in
fF, the units of the ASAP7 libraries. Sign-off's SPEF uses ``|`` as its
hierarchy divider, and names that contain ``/`` are single nets of a flat
netlist.

Read into OpenSTA with the kit's libraries, the partition's netlist, SPEF and
SDC of run 021 give a worst setup slack of -2.79 ps at SS and a worst hold
slack of -11.5 ps at FF, on the same PHY input registers as sign-off's
-2.8 ps and -13.4 ps. Sign-off resolves the reference register at each corner
apart and reads its own copies of the sequential libraries, so the figures
are close but not equal.

8.2 Building the Views
----------------------

The target takes the finished databases as given and runs no stage of the
flow. A missing database, GDS or flow SPEF stops it with make's message naming
the file, which ``make test-handoff`` shows on a level without its database
and on one without its SPEF. The sessions run one at a time.

.. code-block:: text

   make handoff NUM_CORES=2

``HANDOFF_LEVEL=eco`` hands off the late change by the same rules, from
``build/eco/d2d_link`` and ``build/eco/d2d_top`` and the sign-off runs
``build/signoff/d2d_link_eco`` and ``build/signoff/d2d_top_eco``, into
``build/handoff/eco``. The changed top's wires are the frozen top's, so its
Liberty views are written from the frozen top's flow SPEF. The variables ``HANDOFF_LINK_WORK``,
``HANDOFF_TOP_WORK``, ``HANDOFF_LINK_SIGNOFF`` and ``HANDOFF_TOP_SIGNOFF``
name other folders.

9. Estimated Figures
====================

The kit's SRAM macros have typical views only. Every figure that depends on
them is therefore an estimate:

* Setup at SS and hold at FF, at both levels and flat, time the SRAM arcs
  from their typical data with a 10% derate. The partition's slow and fast
  Liberty views contain these arcs in the same way.
* Power and IR drop count the SRAMs' typical Liberty power and, on top of
  it, the power given for each macro in the partition's sign-off
  configuration (5 mW for the replay buffer, 3 mW for each W-queue macro and
  1.5 mW for each AW-queue and AR-queue macro, 20 mW a partition).
* The macros have no layout, so the GDS holds their outlines and pins only.
  DRC does not see inside them, and the kit has no LVS deck. Sign-off traces
  the GDS's metal and vias to the cells' pins instead.

10. Sign-off Status
===================

Release 1.4 is commit ``96341fb``. Both levels were built again at commit
``6927ac9`` with three RTL mends (run 037), and ``make signoff`` of commit
``bc4a288`` kept every stage and repeated their figures (run 040). The late
change was taken on the same partition by the ECO chain of ``411e752``,
whose scripts are the release's (run 040). ``signoff run --release`` passes
at all four levels, and flat timing is not signed off.
The state of each level is summed up in the following table, which follows
the project's list of pending misses.

=============== ============================================ ====================
Level           State                                        Run
=============== ============================================ ====================
d2d_link        SIGNOFF PASS, setup +1.0 ps at SS, hold      runs 037 and 040
                +1.0 ps at FF
d2d_top         SIGNOFF PASS, setup +10.5 ps at SS, hold     runs 037 and 040
                +3.3 ps at FF
both, flat      setup +3.4 ps at SS, hold -7.4 ps at FF      runs 037 and 040,
                from the top's PHY inputs into link 6,       flat timing
                port registers -10.5 to +50.8 ps from the
                top's mean at SS
d2d_link_eco    SIGNOFF PASS, setup +3.7 ps at SS, hold      run 040
                +1.8 ps at FF, port skew 31.6 ps
d2d_top_eco     SIGNOFF PASS, setup +10.5 ps at SS, hold     run 040
                +2.4 ps at FF, IR 2.19%
both changed,   setup +10.5 ps at SS, hold -8.2 ps at FF     run 040, flat timing
flat            into the later links' PHY input registers,
                port registers -9.3 to +57.2 ps at SS
=============== ============================================ ====================

The changed partition's Liberty views time three nets of the added clock
gate (``u_axi_manager/u_w_stage3_gate``) without wires, because the flow's
SPEF names them in a form that the view session does not find. The changed
top's own figures rest on those views.
