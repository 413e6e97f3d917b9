.. ===========================================================================
.. 34_release_check.rst : make signoff and make handoff of release 2.1
.. ===========================================================================

==============================================
Run 34: release 2.1 from a clean checkout
==============================================

``make signoff THREADS=8`` and then ``make handoff THREADS=8`` were run in a
fresh clone of commit 72483c9 with an empty build folder, on 2026-12-25
from 02:43 to 03:33 UTC. The one ``make signoff`` built both levels from
``rtl/`` at 8.000 ns, ran the two sign-offs one after the other and the own
checks after them. Both targets passed, so release 2.1 is commit 72483c9.

.. code-block:: text

   SIGNOFF PASS rap_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rap_top: 32 passed; not applicable: frozen, rebuilt
   READBACK PASS rap_group rap_group_func.sdc: slow setup 0.205 hold 0.213, typ setup 1.389 hold 0.126, fast setup 1.782 hold 0.052 ns, as from the source
   READBACK PASS rap_top rap_top_func.sdc: slow setup 0.713 hold 0.289, typ setup 1.717 hold 0.164, fast setup 2.298 hold 0.088 ns, as from the source
   MANIFEST PASS build/handoff: 76 files, 181580330 bytes, top rap_top from build/rap_top, commit 72483c9d0744, tree clean

The clone stood beside the folder that holds the locked limits, so each
sign-off compared its configuration with them and ``lock`` passed at both
levels, the one check more than run 33's counts. The ``record`` check of
each run held its figures to ``runs/signoff.csv`` (17 of 17 items at the
partition, 18 of 18 at the top), and the top's faults check caught 13 of
13 planted faults.

All 18 own checks passed (``build/own_checks.txt``). ``make signoff`` took
2,507 s (42 min): 101 s for the layout stages of both levels, 630 and
870 s for the two sign-offs, and 901 s for the own checks, of which the
strict antenna deck took 513 s and ``make compare`` 220 s. ``make handoff``
took 17 s. The load average, sampled every 20 s, stayed under 12.

1. Figures
==========

Both GDS files have the SHA-256 of run 33's layouts (``94fd2b9d`` for the
partition, ``deeaaedb`` for the top), and the flat timing and clock reports
on sign-off's extraction, ``budgets.csv`` and ``spare_power.txt`` are byte
for byte those of run 33. Every figure of runs/33 therefore stands for
release 2.1.

2. Store and first read around the swap
=======================================

A probe bound into the patched bench, not kept in the repository, measured
partition 0's weight store in ``+test=swap``, ``+test=weights`` and
``+test=workload`` on this RTL. Over 25 swaps the new bank was first read
33 cycles after the swap at the earliest, and over 1,628 accepted weight
writes the longest store ended 12 cycles after its access edge. The
datasheet's bounds are 28 and 17 cycles.

3. Not done
===========

The port-fix cases were not run at LANES = 1, and the probe of section 2
is not a check of the project.
