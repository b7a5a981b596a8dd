.. ===========================================================================
.. budgets.rst : port budgets of the top and the link partition
.. ===========================================================================

=======================
Borba-D2D Port Budgets
=======================

1. Reference
============

Every port budget counts from the mean clock arrival at the registers of
its own level, because the PHY and the fabric are clocked from the same
distribution as the block. Insertion delay is therefore not spent from a
budget, but the spread of arrivals is. The port registers of all eight
partitions must arrive within 30 ps of the mean of the top's registers.

A budget is the external delay given to ``set_input_delay`` or
``set_output_delay``. The minimum external delay is used for hold. Times
are at SS, 0.63 V, 100 C with 5% OCV, with 27 ps setup and 8 ps hold
uncertainty on every clock.

2. Top-Level Budgets
====================

The top's budgets are those of the specification and are listed in the
following table.

========== ============ ============ ============ ============ ==============
Interface  Edge         Input max    Output max   Minimum      Clock
========== ============ ============ ============ ============ ==============
PHY        south        578 ps       578 ps       0 ps         ``core_clk``
AXI        north        356 ps       400 ps       0 ps         ``core_clk``
APB        north center 5000 ps      5000 ps      0 ps         ``apb_clk``
Scan       north        3000 ps      3000 ps      0 ps         ``core_clk``
========== ============ ============ ============ ============ ==============

The scan budget applies in mode ``shift``. In mode ``func`` the scan ports
carry 100 ps, which leaves most of the period to the partition, and
``test_mode`` carries 0 ps. The raw resets ``rst_n`` and ``presetn`` carry no budget and
are bounded to one core period on their way to the reset synchronizers.

3. Partition Budgets
====================

3.1 Derivation
--------------

A partition budget is the top's budget plus the top's own path between the
top pin and the partition pin, plus the 30 ps window of register arrivals.
The window is added on both sides because a partition whose registers
arrive early sees inputs late, and one whose registers arrive late delivers
its outputs late. Every partition shares one budget, so the worst of the
eight placements sets it.

The top's own path is estimated per interface as follows.

========== ============================================================ =======
Interface  Top path between the two pins                                Allowed
========== ============================================================ =======
PHY        The partition stands on the port buffer strip, 4.3 um above   20 ps
           the south edge, so the path is the top's port buffer alone.
AXI        A port buffer, up to 25 um of wire across the strip and one   40 ps
           repeater.
Scan       Up to 500 um of buffered wire from the pins to the outer      300 ps
           partitions.
========== ============================================================ =======

3.2 Register Slice and Controls
-------------------------------

The ``cfg_``, ``sts_``, ``trn_`` and ``err_`` ports join the partition to
its register slice in the top's strip, within 30 um of the partition pins.
The period less uncertainty (862 ps) is split so that the top keeps 300 ps
for the slice flop's clock to output (about 55 ps), wire and buffers
(about 40 ps), the 30 ps window and the slice flop's setup, and the
partition keeps 562 ps.

``rst_n`` leaves the top's reset synchronizer at the center of the strip and
runs up to 500 um to the outer partitions. About 270 ps of buffered wire and
the 30 ps window give it 350 ps, which leaves 512 ps for the partition's
own reset tree. ``test_mode`` takes the same budget, and ``scan_en`` that of
the scan ports. The flow leaves both free, and sign-off holds them by case
analysis.

3.3 Result
----------

The partition's budgets, as written in its constraints, are listed below.
The register slice group holds the ``cfg_``, ``sts_``, ``trn_`` and ``err_``
ports, the control group ``rst_n`` and ``test_mode``, and the scan group
``scan_in``, ``scan_out`` and ``scan_en``.

=============== ============ ============ ============ =================
Group           Input max    Output max   Minimum      Derived from
=============== ============ ============ ============ =================
PHY inputs      628 ps                    -22 ps       578 + 20 + 30
PHY outputs                  628 ps       -30 ps       578 + 20 + 30
AXI inputs      426 ps                    -30 ps       356 + 40 + 30
AXI outputs                  470 ps       -30 ps       400 + 40 + 30
Register slice  300 ps       300 ps       -30 ps       section 3.2
Controls        350 ps                    -30 ps       section 3.2
Scan, shift     3330 ps      3330 ps      -30 ps       3000 + 300 + 30
Scan, func      430 ps       430 ps       -30 ps       100 + 300 + 30
=============== ============ ============ ============ =================

The minimum of -30 ps is the top's minimum of 0 ps less the window, and
asks for hold margin at the partition's port registers. A PHY input also
passes the top's port buffer on its way to the partition pin, at least 8 ps
at FF, so its minimum is -22 ps. The PHY input registers have the narrowest
window of the partition (231 ps between the maximum and the minimum, less
uncertainty and 5% OCV on about 340 ps of clock at SS and 190 ps at FF,
which no common path takes back), so those 8 ps are counted.

4. Crossings
============

The partition has one clock. At the top, paths between ``apb_clk`` and
``core_clk`` and from the raw resets are bounded by ``set_max_delay 889
-ignore_clock_latency`` with their hold checks removed by ``set_false_path
-hold``. The bound keeps the data of each handshake within one core period
of its qualifier, and no crossing is cut entirely.
