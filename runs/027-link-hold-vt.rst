.. ===========================================================================
.. 027-link-hold-vt.rst : the partition's last hold misses by a slower Vt
.. ===========================================================================

=================================================
Run 027: Partition Hold Misses by a Slower Vt
=================================================

1. Run
======

Run 027 took run 025's routed partition through the final stage again, with
a new step before the final report (``flow/lib/hold_vt.tcl``, the flow's
``PRE_FINAL_REPORT_TCL``), then the views, and ran ``signoff run
signoff/d2d_link.toml -D results=build/link-trial/... -j 12``. Routing and
everything before it are run 025's.

2. Cause and Fix
================

Run 025 missed hold at FF by 0.3 to 0.66 ps on three PHY input registers,
whose paths had too little setup at SS for one more BUFx2 (section 4 of its
record). A slower Vt of the input buffer on such a path moves it by about a
ps at FF and a few ps at SS, which is the step that was missing.

The step extracts a copy of the routed database and times it in two
sessions of their own, one at FF and one at SS, each with only its corner's
libraries and the mode's constraints without the flow's reference offsets and
PHY hold margin, as sign-off does. A first version left those two settings
in, read the same paths up to 6.3 ps worse than sign-off and would have
swapped 19 buffers. Every register input with less than 1 ps of hold at FF
then gets its nearest single-load buffer of a faster Vt changed to R, where
the path keeps at least 5 ps of setup at SS:

.. code-block:: text

   hold_vt: input879 BUFx2_ASAP7_75t_L to R, hold -0.50 ps at FF, setup 33.02 ps at SS
   hold_vt: input919 BUFx2_ASAP7_75t_L to R, hold 0.73 ps at FF, setup 34.79 ps at SS
   hold_vt: input920 BUFx2_ASAP7_75t_L to R, hold -0.66 ps at FF, setup 37.25 ps at SS
   hold_vt: input999 BUFx2_ASAP7_75t_L to R, hold 0.51 ps at FF, setup 32.19 ps at SS
   hold_vt: input809 BUFx2_ASAP7_75t_L to R, hold -0.35 ps at FF, setup 34.45 ps at SS
   hold_vt: 5 buffers to a slower Vt, 0 register inputs below 1 ps at FF left as they were

A Vt swap keeps the cell's footprint and pins, so nothing is placed or
routed again. The step took 101 s.

3. Result
=========

With the partition's pending row for hold removed, sign-off passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 131 s
   PASS  clocks       10 of 10 items passed, 453 s
   PASS  drc          3 of 3 items passed, 515 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS d2d_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are compared with run 025's in the following table.

============================== ================= =================
Sign-off figure                Run 025           Run 027
============================== ================= =================
Setup at SS                    +2.7 ps           +2.7 ps
Hold at FF                     -0.66 ps (3)      +1.1 ps
Hold at TT                     +8.8 ps           +8.8 ps
Port skew                      31.3 ps           31.3 ps
Clock slew at TT               31.6 ps           31.6 ps
Static IR drop                 0.49%             0.49%
Utilization                    50.9%             50.9%
============================== ================= =================

4. Not Run
==========

Run 027 is a trial of the partition outside ``make signoff``: its database
was built in steps from run 021's placement (runs 025 and 027), not from a
clean checkout in one run. The step was run with the final stage alone,
after the repair of run 025, which is its place in the flow. The top was
not rebuilt against this partition, so the top's sign-off, its levels check
and flat timing were not run with it.
