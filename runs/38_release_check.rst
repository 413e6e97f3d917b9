.. ===========================================================================
.. 38_release_check.rst : make signoff and make handoff of release 2.3
.. ===========================================================================

==============================================
Run 38: release 2.3 from a clean checkout
==============================================

``make signoff THREADS=8`` and then ``make handoff THREADS=8`` were run in a
fresh clone of commit 29c78e4 with an empty build folder, on 2026-12-25
from 11:04 to 11:47 UTC. The one ``make signoff`` built both levels from
``rtl/`` at 8.000 ns, ran the two sign-offs one after the other and the own
checks after them. Both targets passed, so release 2.3 is commit 29c78e4.

.. code-block:: text

   SIGNOFF PASS rap_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rap_top: 32 passed; not applicable: frozen, rebuilt
   READBACK PASS rap_group rap_group_func.sdc: slow setup 0.228 hold 0.267, typ setup 1.440 hold 0.158, fast setup 1.832 hold 0.071 ns, as from the source
   READBACK PASS rap_top rap_top_func.sdc: slow setup 0.976 hold 0.311, typ setup 1.905 hold 0.164, fast setup 2.427 hold 0.063 ns, as from the source
   READBACK PASS rap_top rap_top_shift.sdc: slow setup 2.460 hold 0.311, typ setup 3.496 hold 0.164, fast setup 4.047 hold 0.063 ns, as from the source
   MANIFEST PASS build/handoff: 76 files, 184025148 bytes, top rap_top from build/rap_top, commit 29c78e4ea29a, tree clean

The clone stood beside the folder that holds the locked limits, so each
sign-off compared its configuration with them and ``lock`` passed at both
levels. The ``record`` check of each run held its figures to
``runs/signoff.csv`` (17 of 17 items at the partition, 18 of 18 at the
top). The top's mutant check caught 26 of 30 and its faults check 13 of 13
planted faults.

All 18 own checks passed (``build/own_checks.txt``), the reset check at
both levels and its refusal of release 2.1's top among them. ``make
signoff`` took 2,544 s (42 min): 85 s for the layout stages of both levels,
630 and 846 s for the two sign-offs, and 978 s for the own checks and the
spare islands' power, of which the strict antenna deck took 550 s and
``make compare`` 225 s. ``make handoff`` took 20 s.

1. Figures
==========

Both GDS files have the SHA-256 of run 37's layouts (``d1d6a2dd`` for the
partition and ``90a59967`` for the top), and the flat timing and clock
reports on sign-off's extraction, ``budgets.csv`` and ``spare_power.txt``
are byte for byte those of run 37. Every figure of runs/37 therefore stands
for release 2.3.

2. Not done
===========

The port-fix cases were not run at LANES = 1; the short-reset unit bench
was, in a copy of the package (run 37).
