.. ===========================================================================
.. 018-link-clock-branches.rst : SRAM clock branches and flow-only scan cuts
.. ===========================================================================

====================================================
Run 018: SRAM Clock Branches and Flow-Only Scan Cuts
====================================================

1. Run
======

Sign-off of run 017 found the partition's port registers up to 54.8 ps
after the mean at SS and 119.5 ps of clock slew at TT. All of them hang on
one upper clock net, ``clknet_5_15__leaf_clk_regs``, whose BUFx8 drives six
SRAM clock buffers, eight W-slice flops that port balancing had moved up
from their leaves, and nine leaf buffers over 33 x 57 um:

.. code-block:: text

   sram_clock_buffer_13 BUFx8_ASAP7_75t_L A 59130 115830
   u_axi_manager/u_w_slice/spare_read_q\[1\]$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_L CLK 73656 115020
   clkbuf_leaf_109_clk_regs BUFx8_ASAP7_75t_L A 70578 90450
   clkbuf_5_15__f_clk_regs BUFx8_ASAP7_75t_L Y 76410 66420

Three trials of the partition ran from synthesis, or from the placement of
the one before, through global route with 3 or 4 threads, on the flow of
the time, which holds the grid of run 016 and the scan port buffers and
slew repair of run 015. Figures are the flow's on global-route wires at
SS, measured as sign-off measures them, each corner against its own mean.

* Run 018: each group of SRAM clock buffers whose partner registers share
  an upper net hangs on a branch of its own, a copy of that net's driver fed
  from the net above; and a port-register move that takes its clock slew
  over 60 ps is taken back.
* Run 018b: the same, and the flow no longer times paths from ``scan_en``
  and ``test_mode``, which are constants in every sign-off mode.
* Run 018c: the placement of 018b, with BUFx4 instead of BUFx2 as the cell
  that delays early port-register leaves.

2. Results
==========

The following table compares the trials with run 017 at the same stage.

=============================== ========== ========== ========== ==========
Figure at global route          017        018        018b       018c
=============================== ========== ========== ========== ==========
Setup WNS (ps)                  +11.7      -34.3      -0.45      -0.14
Setup TNS (ns)                  0          -12.5      -0.88      -0.14
PHY registers from the mean     -3 / +11   -7 / +13   -10 / +35  -10 / +33
AXI registers from the mean     -14 / +20  -11 / +27  -16 / +31  -16 / +32
Worst clock slew (ps)           138        78         81         67
Clock pins over 60 ps           37         78         73         8
Hold buffers, tree step         1,538      917        551        530
Global route overflow           0          0          0          0
=============================== ========== ========== ========== ==========

The SRAM clock pins went onto seven branches, and no upper net stretches to
the macros any more:

.. code-block:: text

   attach_sram_clocks: 15 SRAM clock pins, 15 with a leaf buffer of their own, on 7 branches

In run 018 the flow's setup misses all ended on scan-enable pins, which
timing repair worked on for nothing, since ``scan_en`` is held in both
sign-off modes:

.. code-block:: text

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -59.891 | -1187.0 | -9523.7 | 710 | u_rx_crc/checked_payload\[1\]$_DFF_P_/SE

With those paths cut in the flow alone, setup came to -0.45 ps and the
tree step added 551 hold buffers against 917. The placement changed with
the cut, and port balancing then found 75 late registers. The slew guard
took back 96 of their moves, so 61 stayed up to 28 ps late on placement
wires, and up to 35 ps at global route. With BUFx4 delay cells, the worst
clock slew fell to 67 ps on 8 pins.

3. Not Run
==========

Detailed route, extraction and sign-off were not run on these trials, so
the port-register skew and the clock slew at TT are confirmed only by the
next routed run. The late port registers of runs 018b and 018c (up to
33 ps on global-route wires, against the sign-off's 44.5 ps and the flat
window of 30 ps) were not traced to their nets. The PHY input window and
hold at FF were not worked on.
