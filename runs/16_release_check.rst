.. ===========================================================================
.. 16_release_check.rst : make signoff and make handoff of release 1.0
.. ===========================================================================

=============================================
Run 16: the release commit from a clean clone
=============================================

``make -j 2 signoff THREADS=6`` and then ``make handoff THREADS=6`` were run
in a fresh clone of commit 36cf790, tagged ``v1.0``, with an empty build
folder. Both passed, with the figures of run 15.

.. code-block:: text

   SIGNOFF PASS rap_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rap_top: 31 passed; not applicable: lock, frozen, rebuilt
   MANIFEST PASS build/handoff: 65 files, 181127948 bytes, commit 36cf7907c97c, tree clean

``make signoff`` took 27 min 29 s and ``make handoff`` 29 s after it. The
partition's sign-off took 843 s and the top's 757 s; the strict antenna deck
503 s. Every own check passed, each flow stage ran once, and both merged GDS
files had the SHA-256 of run 15's. Every sign-off figure equalled run 15's:
setup +0.402 and +1.136 ns, hold +0.077 and +0.096 ns, power 17.99 and
80.74 mW, and flat timing +0.401 ns setup and +0.030 ns hold. Sign-off's
``rtl`` check passed at the partition this time.

The hand-off set holds these files besides its logs:

.. code-block:: text

   rap_group/  rap_group.gds  rap_group.lef  rap_group.v
               rap_group_slow.lib  rap_group_typ.lib  rap_group_fast.lib
               rap_group_slow_1p08V_125C.spef  rap_group_typ_1p20V_25C.spef  rap_group_fast_1p32V_m40C.spef
               rap_group_func.sdc  rap_group_shift.sdc
               rap_group_pins.csv  rap_group_placement.txt  budgets.rst  budgets.csv
   rap_top/    rap_top.gds  rap_top.lef  rap_top.v
               rap_top_slow.lib  rap_top_typ.lib  rap_top_fast.lib
               rap_top_slow_1p08V_125C.spef  rap_top_typ_1p20V_25C.spef  rap_top_fast_1p32V_m40C.spef
               rap_top_func.sdc  rap_top_shift.sdc
   reports/    flat_timing_slow.txt  flat_timing_fast.txt  clock_tree_slow.txt  clock_tree_fast.txt
               signoff_rap_group.txt  signoff_rap_top.txt  rap_top_liberty.txt  readback.txt
   manifest.txt
