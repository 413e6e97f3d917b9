.. ===========================================================================
.. 22_release_check.rst : make signoff and make handoff of release 1.2
.. ===========================================================================

=============================================
Run 22: release 1.2 from a clean checkout
=============================================

``make -j 2 signoff THREADS=6`` and then ``make handoff THREADS=6`` were run
in a fresh clone of commit 81349f0 with an empty build folder. The one
``make signoff`` rebuilt release 1.2's partition and release 1.0.1's top on
its views, made the BLANK ECO on that routed top and signed off all three.
Both targets passed.

.. code-block:: text

   SIGNOFF PASS rap_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rap_top: 31 passed; not applicable: lock, frozen, rebuilt
   SIGNOFF PASS rap_top_eco: 32 passed; not applicable: lock, rebuilt
   PASS compare
   PASS test-compare-slip
   PASS test-eco-port-net
   PASS test-eco-locked-cells
   MANIFEST PASS build/handoff: 76 files, 179192265 bytes, top rap_top from build/rap_top_eco, commit 81349f0b5234, tree clean

All 26 own checks passed: scan shift, four-state, flat timing and clock
tree on both extractions, strict antennas on both tops, the floorplan and
scan rules and their bad inputs, the comparison with release 1.1 and its
slip, ``make budgets`` and its bad input, and the ECO's checks with the
frozen list and both guards. ``make signoff`` took 51 min 49 s, with the
project's CI run on the same machine for 13 of them, and ``make handoff``
31 s after it. The three sign-off runs took 1,164, 1,152 and 1,102 s.

The partition's GDS, LEF and three Liberty views, release 1.0.1's merged top
and the ECO's merged top have the SHA-256 of run 21's layouts, and every
sign-off figure equals run 21's. The own checks on the ECO's top gave these
lines.

.. code-block:: text

   eco scan shift: SCAN PASS: 20 chains of 544 flops at most, 10337 scan flops in their listed places, 34677 bits checked
   FLAT TIMING PASS slow: setup 0.422 ns (total 0.000, 0 endpoints), hold 0.206 ns
   FLAT TIMING PASS fast: setup 2.854 ns (total 0.000, 0 endpoints), hold 0.021 ns
   CLOCK TREE PASS slow: 10365 sinks, insertion delay 3.163 ns, skew 0.240 ns, 32 of 32 listed cells among them
   CLOCK TREE PASS fast: 10365 sinks, insertion delay 1.365 ns, skew 0.133 ns, 32 of 32 listed cells among them
   eco port net: refused the map_valid net for u_edge_detector.blank_q\[0\]$_DFFE_PP0P_/CLK
   eco locked cells: refused a legalization that moved 28 locked cells, first _08390_

The hand-off read-back of the top's views gave setup +1.113, +2.328 and
+2.905 ns and hold +0.206, +0.124 and +0.078 ns at the slow, typical and
fast corners, as from the source.

The top's twelve bench runs took 42.2 s in the release top's sign-off and
50.4 s in the ECO's, both with other runs beside them. Alone on an idle
machine they took 47.4 s, over the 40 s that the test plan asks for
(section 2). Sign-off passed with a note that the time slows its gate-level
and mutant checks.

The CI command (``.ci/run``) passed with an empty ``HOME`` on a clean clone
of the same commit in 13 min 29 s, beside this run.
