.. ===========================================================================
.. 006-link-port-register-window.rst : link tree with balanced port registers
.. ===========================================================================

===================================================
Run 006: Link Clock Tree with Port Register Window
===================================================

1. Run
======

``make cts-d2d_link`` built the tree on the placed partition of the RTL
with the replay pointer change, at 889 ps and 4 threads, in 10 min 29 s.
The 15 SRAM clock pins were hung on register leaves as in run 003. The hook
after the tree then found the registers on PHY and AXI port paths, by
timing paths from and to those ports, and delayed their leaf nets with
BUFx2 stages, one round at a time, until each port register arrived within
12 ps of the mean of all registers:

.. code-block:: text

   balance_port_registers: 905 port register clock pins
   balance_port_registers: round 0, mean 807.1 ps, port registers 751.1 to 833.5 ps, 40 nets early
   balance_port_registers: round 2, mean 809.9 ps, port registers 797.3 to 833.5 ps, 3 nets early
   balance_port_registers: round 5, mean 810.0 ps, port registers 798.1 to 833.5 ps, 0 nets early
   balance_port_registers: 70 buffers inserted

These arrivals are those of the falling edge, 444.5 ps later than the
rising one. The procedure now measures the rising edge, which the
flip-flops sample. The figures below were measured afterwards with one
corner loaded a session, rising edge.

2. Findings
===========

The port registers now sit within the window at both corners. The tree's
own spread, 88 ps at SS, comes from the 111 clock gates, which the tree
builder gives a branch of their own and balances against the registers
with delay buffers at the root.

The PHY inputs cannot meet setup at SS and hold at FF together. Their input
delay counts from a reference register's arrival, and no clock
reconvergence credit is given between that register and the capturing
one, so OCV spreads the two by 60 ps at SS (356 against 296 ps) and by
27 ps at FF (181 against 208 ps). Without hold buffers, setup has 109 ps to
spare and hold misses by 70 ps. A BUFx2 adds 12 ps at FF for 29 ps at SS,
so closing hold would take 170 ps from a setup margin of 109 ps. Repair
stopped between the two:

.. code-block:: text

   -24.7  phy_rx_data[36] -> g_rx_lane[2].u_rx_lane/rx_word_q[4]  (setup, SS)
   -19.8  phy_rx_data[241] -> g_rx_lane[15].u_rx_lane/rx_word_q[1] (hold, FF)

The other setup misses start at ``scan_en``, which the flow's constraints
leave free and sign-off holds at 0 in mode ``func``, and at ``rst_n`` and
three AXI ready inputs, by 6 ps at most.

The following table compares run 003 with this run, setup at SS and hold
at FF.

=============================== ===================== =====================
Figure                          Run 003               Run 006
=============================== ===================== =====================
Clock latency at SS             144 to 361 ps         299 to 387 ps
Mean register arrival, SS / FF  about 250 ps          343 / 209 ps
Port registers from the mean    -100 ps               -11 to +24 ps (SS)
                                                      -7 to +15 ps (FF)
Setup WNS / TNS                 -9.8 ps / -0.07 ns    -27.1 ps / -5.68 ns
Setup WNS without ``scan_en``                         -24.7 ps
Hold WNS / TNS                  -13.8 ps / -1.43 ns   -19.8 ps / -2.02 ns
Hold buffers                                          2,446
Clock buffers (BUFx24)                                745
Utilization after the tree      not measured          53.9% (7,098 um2)
=============================== ===================== =====================

3. Outline
==========

The tree and repair took utilization from 51.0% to 53.9% of the 13,174 um2
core, and the late change's 270 um2 would bring it to 56%. Global route
repair adds more. The partition is therefore grown by 9 um in height, to
117 x 126 um, which keeps the PHY edge and the pin pitch. The queue columns
keep their distance from the north edge, and the added height lies between
them and the lane logic. The top grows by 8 um to 1,010 x 148 um, which
keeps its 15 um north strip.

4. Open
=======

The PHY input window needs about 60 ps more at SS. A shorter tree would
narrow the OCV spread, and the partition's minimum input delay of -30 ps
leaves out the top's own port buffer and wire, about 12 ps at FF. Neither
is applied yet. The clock tree uses BUFx24 alone, since no buffer list is
given, and routing, parasitics and sign-off timing were not run here.
