.. ===========================================================================
.. 29_release_check.rst : make signoff and make handoff of release 1.4
.. ===========================================================================

=============================================
Run 29: release 1.4 from a clean checkout
=============================================

``make signoff THREADS=8`` and then ``make handoff THREADS=8`` were run in a
fresh clone of commit 9518e0f with an empty build folder. The one ``make
signoff`` rebuilt the partition and the top with their spare islands, the
BLANK ECO on that routed top and the metal-only change on the ECO's top. It
then ran the four sign-offs one after the other and the own checks after
them. Both targets passed.

.. code-block:: text

   SIGNOFF PASS rap_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rap_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS rap_top_eco: 33 passed; not applicable: rebuilt
   SIGNOFF PASS rap_top_single: 33 passed; not applicable: rebuilt
   READBACK PASS rap_top rap_top_func.sdc: slow setup 0.853 hold 0.294, typ setup 2.246 hold 0.183, fast setup 2.814 hold 0.103 ns, as from the source
   MANIFEST PASS build/handoff: 76 files, 182111031 bytes, top rap_top from build/rap_top_single, commit 9518e0f78afe, tree clean

All 34 own checks passed: the release's 16 (with the comparison with
release 1.1, ``make budgets`` and its two bad inputs), the BLANK ECO's 10
and the change's 8 (its equivalence proof and refusal of the released top,
flat timing, clock tree, scan shift, four-state, and flat timing, clock tree
and ``make single-budgets`` on its sign-off extraction). ``make spare-power``
and ``make mask-report`` ran as well. ``make signoff`` took 4,554 s
(76 min) and ``make handoff`` 36 s. The four sign-off runs took 451, 930,
661 and 714 s, and the partition's rtl check 243 s. The load average,
sampled every 20 s, reached 38.5 at 04:04 UTC while a CI run of the same
commit shared the machine with the top's sign-off, and stayed under 16
otherwise.

The first attempt, a clean clone of dff9ac2, failed the changed top's
sign-off: the twice-patched sources that its design names had not been
written, since only the own checks' targets made them (``29 named files do
not exist``). Commit 07e8665 made the sign-off target write them first; the
partition, the top and the BLANK ECO had passed in that attempt too.

This time the clone stood beside the folder that holds the locked limits,
so each run compared its configuration with them (``lock`` passed at every
level). In the first attempt it had not, and the lock check was not
applicable there.

1. Figures
==========

The GDS of every level and of both changed tops has the SHA-256 of run 28's
(``e3e6b644``, ``7a0d926d``, ``7e18f727``, ``5c7786b4``), so every figure of run 28 stands, and the record check of
each run held its figures to ``runs/signoff.csv``. ``make budgets``, ``make
single-budgets`` and ``make spare-power`` gave run 28's tables again
(the same rows in ``budgets.csv`` and the same lines of ``spare_power.txt``).

=========================================  ====================  ====================
Figure                                     Release 1.3.1         Release 1.4
                                           (run 26)              (runs 28, 29)
=========================================  ====================  ====================
Setup, slow, rap_group / handed-off top    +0.409 / +1.091 ns    +0.142 / +0.854 ns
Hold, fast, rap_group / handed-off top     +0.050 / +0.041 ns    +0.063 / +0.102 ns
Flat setup, slow / hold, fast              +0.408 / +0.061 ns    +0.142 / +0.064 ns
Clock insertion / skew, slow (flat)        3.292 / 0.238 ns      3.252 / 0.334 ns
Power, rap_group / handed-off top          15.93 / 72.91 mW      15.91 / 72.89 mW
Spare islands' power                       -                     0.82 mW in all
IR drop, rap_group / handed-off top        0.053% / 0.191%       0.048% / 0.189%
Budgets, worst setup margin, top /         +0.200 / +0.887 ns    +0.244 / +0.966 ns
partition side
Budgets, worst hold margin, top /          +0.127 / +0.050 ns    +0.100 / +0.109 ns
partition side
Metal-only change: cells added, removed,   -                     0, 0, 0, 19
moved, nets rerouted
=========================================  ====================  ====================

2. Open
=======

- The partition's setup is +0.142 ns and flat setup the same, after
  +0.409 ns in release 1.3.1.
- Both dies lie within 320 um2 of their goals.
- The spare islands draw 0.82 mW, against the plan's 0.45 mW.
- The flat skew at the slow corner is 0.334 ns, after 0.238 ns.
