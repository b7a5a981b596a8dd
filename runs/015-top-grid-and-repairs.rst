.. ===========================================================================
.. 015-top-grid-and-repairs.rst : top grid, scan ports, slew and clock leaves
.. ===========================================================================

===========================================================
Run 015: Top Grid, Scan Port Buffers, Slew and Clock Leaves
===========================================================

1. Run
======

Sign-off of run 014 left five misses at the top that come from the flow:
the static drop, three scan outputs without a port buffer, 539 ps of slew
on a ``scan_en`` branch, 83 ps of clock slew at TT on 17 register-slice
pins, and 1.8 ps of hold at FF. The grid was judged first by an estimate,
and the other fixes by a trial of the top from synthesis through global
route with 3 threads, on the partition views of run 012.

2. Grid
=======

The drop was estimated with OpenROAD's ``analyze_power_grid`` on the routed
database of run 014, with its grid ripped up and built again from the
candidate script, each partition at the 86 mW of the workload, the kit's
sheet resistances (M8 and M9 at 0.401 ohm) and the sign-off's feed points.
The script that did this is a trial aid and is not part of the repository.
On the old grid it read 10.33% on VDD, against the sign-off's 10.39%.

The partitions' own nodes were 10 to 16 mV down while the top's cells
beside them were 3 to 8 mV down, so most of the drop lay in the way down
to the partitions' M6 pins. The following table gives the steps taken, in
order, with the estimate after each.

======================================================= ========== ==========
Grid                                                    VDD        VSS
======================================================= ========== ==========
Run 014: M7 at 10.8 um, 1.6 um M8 and M9, three points  10.33%     --
M8 and M9 2 um wide at 8 um, two M9 straps under a pad  4.54% (1)  --
and M7 at 2.7 um, M8 at 6 um, four points a strap       2.33%      2.56%
and M9 at 6 um, all straps under each pad, 8 points     2.13% (2)  2.34%
and V6 arrays at 80 nm (committed)                      1.82%      2.15%
======================================================= ========== ==========

(1) On the tool's own M8 and M9 resistances, 0.336 and 0.356 ohm.
(2) With four points a strap.

M7 at 2.16 um gained 0.03% more and was left out. The old V6 arrays, at a
cut pitch of 0.34 um across the strap, were the bottleneck under each
partition. An array at the deck's densest legal pitch (80 nm, 48 nm apart
against the 45 nm rule) gave another 0.2 to 0.3%. A count of the cuts in
the rebuilt grid between x = 180 and 300 um found no V6 or V7 closer than
48 and 46 nm.

.. code-block:: text

   V6 50184 min spacing (dbu) 48.0 V6 pairs <45nm 0 sizes [((32, 32), 50184)]
   V7 400400 min spacing (dbu) 46.0
   V8 306000 min spacing (dbu) 74.0

The sign-off's feed points are now written by ``scripts/bump_sources.py``
from the bump grid and the M9 pattern: every strap of the bump's net that
lies under its 16 um pad, at eight points 2 um apart. These are estimates
at run 014's power, and the VSS figure leaves 0.25% to the limit.

3. Flow Fixes
=============

The scan outputs were tied off when the flow buffered its ports, because
timing-driven global placement removes the port buffers first. The chains
are stitched afterwards, so a chain's last QN drove its port together with
function logic. Each chain now ends on a BUFx2 of its own that drives the
port alone. Ports 80 to 83 and 86 passed in run 014 only because slew
repair had put a buffer in front of them, and the partition's did the same.

The ``scan_en`` branch was merged by timing repair in global route, which
works on the ``scan_en`` paths because the flow leaves ``scan_en`` free:

.. code-block:: text

   10* | Removed 1 ... | g_slice\[7\].u_slice/err_count\[16\]$_SDFFE_PP0P_/SE
   [INFO RSZ-0059] Removed 5 buffers.

Nothing after it repaired slew, so net10232 went from 45 to 98 pins. A new
hook of both levels, ``flow/lib/route_repair.tcl``, runs slew and
capacitance repair again after timing repair and routes the changes. On
run 014's global-route database it took the 100 violations to none with 33
buffers in 20 nets. The top also takes the partition's 20% slew and
capacitance margins.

The top's registers stand in a strip a few rows high, and the tree builder
clustered them along the rows into leaf nets up to 146 um wide.
``split_clock_leaves`` now cuts a leaf net wider than 60 um by x and feeds
each extra group from a copy of its buffer on the same upper net. A port
register that balancing moves up the tree is taken back when its clock
slew would exceed 60 ps.

4. Results
==========

The following table compares the trial with run 014. Figures after the
clock tree are the flow's, on placement or global-route wires; "func" holds
``scan_en`` and ``test_mode`` at 0.

=================================== ============ ============ ============
Figure                              015 at CTS   015 at GRT   014 at GRT
=================================== ============ ============ ============
Setup WNS / TNS, func SS            +0.1 / 0     -4.3 / -0.06 -1.0 / 0.00
Hold WNS at FF                      +9.9 ps      +9.9 ps      +10.0 ps
Slew violations                     47 (350 ps)  0            100
Clock slew at TT, worst             53.5 ps      59.1 ps      131 ps
Global route overflow               --           0            0
Cells                               31,579       31,792       31,690
Utilization                         83%          82.66%       82.64%
=================================== ============ ============ ============

All eight top scan outputs are driven by their own ``scan_out_buffer_k``.
The grid built with 24 warnings of a V6 that does not fit a 4 nm overlap
at x = 753.95 um, and global route needed one more iteration than in run
014. The power straps take 31% of M7's tracks, and signals use 96. The
early sign-off of the placed database passed lock, placement, exceptions,
constrained and sdc.

5. Not Fixed or Not Run
=======================

* The hold miss of 1.8 ps at FF comes from the clock-gate tree: a BUFx12f
  net of 178 um with no repeater read 20 ps slower at sign-off than in the
  flow's estimate. Neither a repeater nor a larger hold margin was tried.
* The clock tree stage added 1,601 hold buffers, against 866 in run 014,
  and func setup at global route is 3.3 ps worse. The cause was not found.
* Nothing ran past global route. The drop, the clock slew and hold are
  confirmed only by the next routed run and its sign-off. The partition's
  side of the shared hook and the scan port buffer is in run 016.
