.. ===========================================================================
.. 13_second_clean_signoff.rst : make signoff from a clean clone of 3142ce1
.. ===========================================================================

==================================================
Run 13: second ``make signoff`` from a clean clone
==================================================

``make -j 2 signoff THREADS=6`` was run in a fresh clone of commit 3142ce1
with an empty build folder, after the fixes of run 12. The partition passed
and the top failed only the comparison with its recorded figures. One own
check's bad-input case failed. ``make handoff`` then refused to build from
the top's failed run, as it must.

1. Results
==========

The verdict lines are listed below, with the wall time of each step.

.. code-block:: text

   SIGNOFF PASS rap_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL rap_top (not signed off): 30 passed; failed: record; not applicable: lock, frozen, rebuilt
     fail setup_slack_ns: 1.136, recorded as 1.335 (within 0.17)
     fail wire_length_um: 9.0015e+05, recorded as 9.2215e+05 (within 1.84e+04)

=======================================  ==========  ===========================
Step                                     Wall time   Result
=======================================  ==========  ===========================
rap_group flow to GDS and views          45 s        done; repair stage changed
                                                     cells (section 2)
rap_top flow to GDS                      71 s        done; repair stage changed
                                                     nothing
rap_group sign-off                       948 s       PASS, 29 checks
rap_top sign-off                         761 s       FAIL, record only
Scan shift, both levels                  8 s         pass
Four-state, RTL and netlist              4 s         pass
Flat timing, flow's extraction           9 s         pass
Clock tree from clk, flow's extraction   12 s        pass
Strict antenna deck on the top's GDS     528 s       pass, no marker
Bad inputs of the own checks             8 s         FAIL (section 2)
Floorplan and scan rules, both levels    6 s         pass
Floorplan check's bad input              9 s         refused
Flat timing and clock tree, sign-off's   4 s         pass
extraction
=======================================  ==========  ===========================

The main figures of the two sign-off runs are listed below.

=====================================  ====================  ====================
Figure                                 rap_group             rap_top
=====================================  ====================  ====================
Setup slack, slow, func                +0.402 ns             +1.136 ns
Hold slack, fast                       +0.077 ns             +0.096 ns
Power, workload, typical               17.99 mW              80.74 mW in all
Wire length                            1,230,200 um          900,150 um
=====================================  ====================  ====================

On sign-off's extraction the flat design met setup by +0.401 ns at the slow
corner and hold by +0.030 ns at the fast corner, with no failing endpoint.
Its clock insertion from ``clk`` was 3.228 ns and 1.395 ns, and its skew
0.236 ns and 0.113 ns over 10,333 sinks, at the slow and fast corners.

2. Causes and fixes
===================

The top's figures had moved since runs 08 and 10 recorded them: the
partition's new budgets and loads, the kit's via resistance in the flow and
the centred clock gate together took 0.2 ns of the top's setup slack and
2.4% of its wire. Sign-off holds a whole run to within 2% of the recorded
figures, so the design's change was recorded again: both levels were run
with ``--record`` on the same layouts, and ``runs/signoff.csv`` was
rewritten from them (run 14).

The own checks' bad-input case for the top's reset bypass looked for the
synchronizer on input A0 of its multiplexer. The top's new synthesis put it
on A1 with the select inverted. Commit 5712bb7 holds the select on whichever
input takes the synchronizer, and the case then refused all three faults on
this run's build.
