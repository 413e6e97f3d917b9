.. ===========================================================================
.. 24_release_check.rst : make signoff and make handoff of release 1.3
.. ===========================================================================

=============================================
Run 24: release 1.3 from a clean checkout
=============================================

``make -j 2 signoff THREADS=6`` and then ``make handoff THREADS=6`` were run
in a fresh clone of commit fd1f352 with an empty build folder. The one
``make signoff`` derived the partition's outline from its cells, rebuilt the
partition and release 1.0.1's top around it, made the BLANK ECO on that
routed top and signed off all three. Both targets passed.

.. code-block:: text

   SIGNOFF PASS rap_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rap_top: 31 passed; not applicable: lock, frozen, rebuilt
   SIGNOFF PASS rap_top_eco: 32 passed; not applicable: lock, rebuilt
   PASS check-feed-points
   PASS compare
   PASS test-compare-slip
   PASS test-eco-port-input
   MANIFEST PASS build/handoff: 76 files, 180953080 bytes, top rap_top from build/rap_top_eco, commit fd1f352bd11a, tree clean

All 25 own checks passed: scan shift, four-state, flat timing and clock
tree on both extractions, strict antennas on both tops, the floorplan and
scan rules with their bad inputs (release 1.2's taller core among them),
the feed points, the comparison with release 1.1 and its slip, ``make
budgets`` and its bad input, and the ECO's checks with the frozen list and
its three guards. ``make signoff`` took 42 min 57 s, with the project's CI
run on the same machine for its first 11 minutes, and ``make handoff`` 26 s
after it. The three sign-off runs took 1,100, 875 and 851 s; the
partition's ``rtl`` check passed on its first read at patience 4.

The partition's, the top's and the ECO's GDS have the SHA-256 of run 23's
layouts, and every sign-off figure equals run 23's; the record check of each
run held its figures to ``runs/signoff.csv``. The own checks on the ECO's
top and on sign-off's extraction gave these lines.

.. code-block:: text

   eco scan shift: SCAN PASS: 20 chains of 544 flops at most, 10337 scan flops in their listed places, 34677 bits checked
   FLAT TIMING PASS slow: setup 0.370 ns (total 0.000, 0 endpoints), hold 0.200 ns
   FLAT TIMING PASS fast: setup 2.825 ns (total 0.000, 0 endpoints), hold 0.038 ns
   CLOCK TREE PASS slow: 10365 sinks, insertion delay 3.241 ns, skew 0.228 ns, 32 of 32 listed cells among them
   CLOCK TREE PASS fast: 10365 sinks, insertion delay 1.435 ns, skew 0.142 ns, 32 of 32 listed cells among them
   budgets: PASS loads and slews: every one of 1824 pin figures within the partition's

The hand-off read-back of the top's functional views gave setup +0.783,
+2.248 and +2.838 ns and hold +0.252, +0.120 and +0.043 ns at the slow,
typical and fast corners, as from the source.

The CI command (``.ci/run``) passed with an empty ``HOME`` on a clean clone
of the same commit in 11 min 27 s, beside this run.
