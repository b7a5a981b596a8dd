.. ===========================================================================
.. 036-release.rst : make signoff of the release commit
.. ===========================================================================

====================================
Run 036: Make Signoff of Release 1.0
====================================

1. Run
======

Run 036 is ``make signoff NUM_CORES=15 SIGNOFF_FLAGS=--record`` on a clean
clone of commit ``94efb9e``, with ``build/`` linked to the build folder of
run 035. The commit differs from run 035's ``f459ed3`` in the withdrawn fix
step (``1a35209``, ``719b9fa``), the changed top's crossing entry
(``acf3f10``), the pending rows (``c61e006``) and the changed top's SPEF
for its hand-off (``94efb9e``). It started at 03:54 and ended at 05:20
(1 h 26 min). Every stage of both levels and every step of the late change
was kept by its key, and the changed top was assembled again, since its
rule goes by the files' dates. The steps' log reads:

.. code-block:: text

   PASS  signoff-views
   PASS  final-d2d_top
   PASS  reset-check
   PASS  test-reset-check
   PASS  signoff-run-d2d_link
   PASS  eco-d2d_link
   PASS  targets-d2d_link_eco
   PASS  signoff-d2d_link_eco
   PASS  eco-d2d_top
   PASS  signoff-scripts
   PASS  signoff-d2d_top_eco
   PASS  signoff-run-d2d_top
   FAIL  flat-timing
   FAIL  flat-timing-eco
   PASS  handoff
   PASS  test-handoff
   PASS  handoff-eco
   PASS  test-flat-timing

and the command's verdicts:

.. code-block:: text

   SIGNOFF PASS d2d_link: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN d2d_link_eco (not signed off): 26 passed; open: slack, clocks; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN d2d_top_eco (not signed off): 28 passed; open: levels; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS d2d_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every figure equals run 035's, so ``runs/signoff.csv`` holds the same
values for the frozen levels and now also those of the changed levels. The
changed top's crossings check passes without the ``err_event`` entry, and
its only open item is the levels check on the changed partition. Flat
timing gave the figures of run 035 for both versions: setup -5.4 ps at SS
and port window 41.1 ps at SS for the frozen levels, and setup -19.0 ps at
SS, hold -8.5 ps at FF and port window 52.6 ps at SS for the changed ones.
``handoff-eco`` wrote every view of both changed levels into
``build/handoff/eco``, with the changed top's views from the frozen top's
SPEF.

2. Release
==========

Commit ``94efb9e`` is release 1.0. It is not signed off: the frozen levels
pass, and the changed partition's setup, hold and port-skew misses and the
flat misses of both versions stand in the pending list with their figures,
causes and attempts. ``signoff run --release`` was not run, since the
changed levels and flat timing do not pass.
