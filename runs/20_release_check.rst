.. ===========================================================================
.. 20_release_check.rst : make signoff and make handoff of release 1.1
.. ===========================================================================

=============================================
Run 20: release 1.1 from a clean checkout
=============================================

``make -j 2 signoff THREADS=6`` and then ``make handoff THREADS=6`` were run
in a fresh clone of commit f04a379 with an empty build folder. The one
``make signoff`` rebuilt release 1.0.1's two levels from the RTL, made the
ECO on its routed top and signed off all three. Both targets passed.

.. code-block:: text

   SIGNOFF PASS rap_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rap_top: 31 passed; not applicable: lock, frozen, rebuilt
   SIGNOFF PASS rap_top_eco: 32 passed; not applicable: lock, rebuilt
   PASS eco-check-floorplan
   PASS eco-scan-shift
   PASS eco-flat-timing
   PASS eco-clock-tree
   PASS eco-antenna-strict
   PASS test-eco-frozen-list
   PASS eco-checks-signoff-rc
   MANIFEST PASS build/handoff: 76 files, 185211579 bytes, top rap_top from build/rap_top_eco, commit f04a37981d50, tree clean

Every own check of release 1.0.1 passed as in run 18, and those of the ECO
passed too. ``make signoff`` took 36 min 32 s and ``make handoff`` 32 s
after it. The partition's sign-off took 917 s, the top's and the ECO's ran
side by side after it (884 s for the ECO), and the ECO stage itself took
under a minute.

The partition's GDS, LEF and three Liberty views, and release 1.0.1's
merged top, had the SHA-256 of run 18's. The ECO's merged GDS had that of
run 19's, and every figure of the ECO equalled run 19's. The own checks on
the ECO's top gave these lines on sign-off's extraction:

.. code-block:: text

   eco scan shift: SCAN PASS: 20 chains of 544 flops at most, 10337 scan flops in their listed places
   FLAT TIMING PASS slow: setup 0.399 ns (total 0.000, 0 endpoints), hold 0.176 ns
   FLAT TIMING PASS fast: setup 2.771 ns (total 0.000, 0 endpoints), hold 0.026 ns
   CLOCK TREE PASS slow: 10365 sinks, insertion delay 3.062 ns, skew 0.269 ns, 32 of 32 listed cells among them
   CLOCK TREE PASS fast: 10365 sinks, insertion delay 1.344 ns, skew 0.145 ns, 32 of 32 listed cells among them
   frozen list: refused a configuration without _08608_

The ECO's sign-off figures were setup +0.721 ns, hold +0.084 ns, 80.56 mW,
351 cells added, 181 removed, none resized or moved, and 1,024 nets
rerouted. Its mutant check caught 26 of 30 mutants over all modules and 19
of 20 in control logic, every survivor one of the release's (test plan,
section 7.4), and its faults check caught both planted faults.

The hand-off set now takes the top from the ECO: its GDS, netlist, LEF,
parasitics, both modes' views, flat reports and sign-off report come from
``build/rap_top_eco``, and the partition's files are those of release 1.0.1.
