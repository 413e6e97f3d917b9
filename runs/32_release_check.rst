.. ===========================================================================
.. 32_release_check.rst : make signoff and make handoff of release 2.0
.. ===========================================================================

==============================================
Run 32: release 2.0 from a clean checkout
==============================================

``make signoff THREADS=8`` and then ``make handoff THREADS=8`` were run in a
fresh clone of commit 199ca4a with an empty build folder, on
2026-12-24 from 16:00 to 17:21 UTC. The one ``make signoff`` rebuilt the
partition and the top at 8.000 ns with their spare islands, the BLANK ECO
on that routed top and the metal-only change on the ECO's top. It then ran
the four sign-offs one after the other and the own checks after them. Both
targets passed, so release 2.0 is commit 199ca4a.

.. code-block:: text

   SIGNOFF PASS rap_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rap_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS rap_top_eco: 33 passed; not applicable: rebuilt
   SIGNOFF PASS rap_top_single: 33 passed; not applicable: rebuilt
   READBACK PASS rap_group rap_group_func.sdc: slow setup 0.179 hold 0.164, typ setup 1.469 hold 0.093, fast setup 1.823 hold 0.023 ns, as from the source
   READBACK PASS rap_top rap_top_func.sdc: slow setup 0.497 hold 0.139, typ setup 2.056 hold 0.071, fast setup 2.586 hold 0.033 ns, as from the source
   MANIFEST PASS build/handoff: 76 files, 182440916 bytes, top rap_top from build/rap_top_single, commit 199ca4a8d66f, tree clean

The clone stood beside the folder that holds the locked limits, so each
sign-off compared its configuration with them, and ``lock`` passed at every
level. That is the one check more than run 31's counts (29, 31, 32 and 32
passed), where ``lock`` was not applicable. The ``record`` check of each
run held its figures to ``runs/signoff.csv`` (17 of 17 items at the
partition, 18 of 18 at each top).

All 34 own checks passed (``build/own_checks.txt``, the same list as run
31's): the release's 16, the BLANK ECO's 10 and the metal-only change's 8.
``make signoff`` took 4,828 s (80 min): 137 s for the layout stages of all
four databases, 672, 877, 767 and 752 s for the four sign-offs, and
1,560 s for the own checks, of which the strict antenna deck took 465 and
454 s and ``make compare`` 389 s. ``make handoff`` took 30 s. The load
average, sampled every 20 s, stayed under 12.

1. Figures
==========

The GDS of every level and of both changed tops has the SHA-256 of run
31's layouts (``2ccb7e38``, ``72bc189b``, ``894ce1b9``, ``e59d7103``), and
the flat timing and clock reports of the changed top, the budget table of
``make single-budgets`` and ``spare_power.txt`` are byte for byte those of
run 31. Every figure of runs/31 therefore stands for release 2.0; the main
ones are listed below against release 1.4's.

=========================================  ====================  ====================
Figure                                     Release 1.4           Release 2.0
                                           (runs 28, 29),        (runs 31, 32),
                                           8.51 ns               8.000 ns
=========================================  ====================  ====================
Setup, slow, rap_group / handed-off top    +0.142 / +0.854 ns    +0.180 / +0.501 ns
Hold, fast, rap_group / handed-off top     +0.063 / +0.102 ns    +0.023 / +0.033 ns
Flat setup, slow / hold, fast              +0.142 / +0.064 ns    +0.179 / +0.023 ns
Clock insertion / skew, slow (flat)        3.252 / 0.334 ns      3.459 / 0.355 ns
Power, rap_group / handed-off top          15.91 / 72.89 mW      16.94 / 77.84 mW
Energy a cycle, rap_group / handed-off     135.4 / 620.3 pJ      135.5 / 622.8 pJ
top
IR drop, rap_group / handed-off top        0.048% / 0.189%       0.051% / 0.195%
Budgets, worst setup margin, top /         +0.244 / +0.966 ns    +0.213 / +0.719 ns
partition side
Budgets, worst hold margin, top /          +0.100 / +0.109 ns    +0.095 / +0.080 ns
partition side
Mutants, rap_group / top / BLANK ECO /     -                     29 / 26 / 27 / 26
changed top (of 30)
Metal-only change: cells added, removed,   0, 0, 0, 19           0, 0, 0, 18
moved, nets rerouted
=========================================  ====================  ====================

Each macro's read slack at both corners is that of runs/31, section 3:
the worst slow setup into a capture bank is +0.424 ns (``u_power_ram1``)
and the worst fast hold +1.717 ns (``u_weight_ram``). Release 1.4's energy
a cycle is its power times 8.51 ns. Both energy
figures of release 2.0 lie within the grade's goals (142.9 and 653.9 pJ)
and within release 1.2's (138.7 and 634.8 pJ).

2. Open
=======

- The partition's hold is +0.023 ns at the fast corner (mode shift,
  ``u_beamformer.bf_data[2]``), and flat hold the same.
- ``u_turn_ram0``'s capture bank stands +0.010 ns after its macro at the
  slow corner on sign-off's extraction, taken as the mean arrival of its
  registers, which the own check holds; its earliest register stands
  0.001 ns before the macro (runs/31, section 6). Read one register at a
  time, the rule that no bank is clocked earlier than its macro misses by
  0.001 ns there.
- The spare islands draw 0.94 mW, against the plan's 0.45 mW.
