.. ===========================================================================
.. 36_release_check.rst : make signoff and make handoff of release 2.2
.. ===========================================================================

==============================================
Run 36: release 2.2 from a clean checkout
==============================================

``make signoff THREADS=8`` and then ``make handoff THREADS=8`` were run in a
fresh clone of commit 26179fc with an empty build folder, on 2026-12-25
from 06:38 to 07:15 UTC. The one ``make signoff`` built both levels from
``rtl/`` at 8.000 ns, ran the two sign-offs one after the other and the own
checks after them. Both targets passed, so release 2.2 is commit 26179fc.

.. code-block:: text

   SIGNOFF PASS rap_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rap_top: 32 passed; not applicable: frozen, rebuilt
   READBACK PASS rap_group rap_group_func.sdc: slow setup 0.205 hold 0.213, typ setup 1.389 hold 0.126, fast setup 1.782 hold 0.052 ns, as from the source
   READBACK PASS rap_top rap_top_func.sdc: slow setup 0.891 hold 0.326, typ setup 1.871 hold 0.204, fast setup 2.441 hold 0.121 ns, as from the source
   READBACK PASS rap_top rap_top_shift.sdc: slow setup 2.594 hold 0.305, typ setup 3.534 hold 0.151, fast setup 4.074 hold 0.074 ns, as from the source
   MANIFEST PASS build/handoff: 76 files, 182586825 bytes, top rap_top from build/rap_top, commit 26179fc2085e, tree clean

The clone stood beside the folder that holds the locked limits, so each
sign-off compared its configuration with them and ``lock`` passed at both
levels, the one check more than run 35's counts. The ``record`` check of
each run held its figures to ``runs/signoff.csv`` (17 of 17 items at the
partition, 18 of 18 at the top), and the top's faults check caught 13 of
13 planted faults.

All 18 own checks passed (``build/own_checks.txt``), the reset check at
both levels and its refusal of release 2.1's top among them. ``make
signoff`` took 2,169 s (36 min): about 100 s for the layout stages of both
levels, 560 and 732 s for the two sign-offs, and about 775 s for the own
checks, of which the strict antenna deck took 453 s and ``make compare``
177 s. ``make handoff`` took 18 s.

1. Figures
==========

Both GDS files have the SHA-256 of run 35's layouts (``94fd2b9d`` for the
partition, the same as release 2.1's, and ``1ea6f0e5`` for the top), and
the flat timing and clock reports on sign-off's extraction,
``budgets.csv`` and ``spare_power.txt`` are byte for byte those of run 35.
Every figure of runs/35 therefore stands for release 2.2.

2. Not done
===========

Neither the port-fix cases nor the configuration path's reset were run at
LANES = 1.
