.. ===========================================================================
.. 15_clean_signoff_pass.rst : clean make signoff and make handoff of 4dc230c
.. ===========================================================================

===================================================
Run 15: clean ``make signoff`` and ``make handoff``
===================================================

``make -j 2 signoff THREADS=6`` and then ``make handoff THREADS=6`` were run
in a fresh clone of commit 4dc230c with an empty build folder. Both passed.
The design is signed off at both levels by this run, and every own check
passed.

1. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS rap_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rap_top: 31 passed; not applicable: lock, frozen, rebuilt
   MANIFEST PASS build/handoff: 65 files, 181124957 bytes, commit 4dc230ca2191, tree clean

``make signoff`` took 28 min 20 s from the clone to its last line, and
``make handoff`` 29 s after it. The wall time of each step, from
``build/stage_times.txt``, is listed below. Steps of the two columns ran
side by side.

=========================================  ==========  ========
Step                                       Wall time   Result
=========================================  ==========  ========
rap_group synthesis                        3 s         done
rap_group floorplan, placement             8 s         done
rap_group clock tree, global route         7 s         done
rap_group detailed route                   6 s         done
rap_group post-route repair                5 s         done
rap_group finish, views, GDS merge         15 s        done
rap_top synthesis to placement             5 s         done
rap_top clock tree, global route, route    17 s        done
rap_top post-route repair                  3 s         done
rap_top finish, GDS merge                  14 s        done
rap_group sign-off                         898 s       PASS
rap_top sign-off                           755 s       PASS
Scan shift, both levels                    5 s         pass
Four-state, RTL and netlist                3 s         pass
Flat timing, flow's extraction             9 s         pass
Clock tree from clk, flow's extraction     12 s        pass
Strict antenna deck on the top's GDS       548 s       pass, no marker
Bad inputs of the own checks               16 s        all refused
Floorplan and scan rules, both levels      7 s         pass
Floorplan check's bad input                9 s         refused
Flat timing and clock tree, sign-off's     5 s         pass
extraction
Hand-off set with read-back checks         29 s        pass
=========================================  ==========  ========

2. Figures
==========

The main figures of the run are listed below. Sign-off times each level
flat with its SRAMs, and the top with the partition's views; the flat
figures read both levels' netlists with sign-off's extraction.

=====================================  ====================  ====================
Figure                                 rap_group             rap_top
=====================================  ====================  ====================
Setup slack, slow, func                +0.402 ns             +1.136 ns
Hold slack, fast, func                 +0.077 ns             +0.096 ns
Setup slack, slow, shift               +18.202 ns            +2.127 ns
Static IR drop, worst rail             0.060%                0.185%
Power, workload, typical               17.99 mW              80.74 mW in all
Coverage, lines and branches           100% and 100%         99.72% and 99.78%
Mutants caught                         28 of 30, 19 of 20    26 of 30, 18 of 20
Planted faults caught                  none planted          8 of 8
=====================================  ====================  ====================

The flat design meets setup by +0.401 ns at the slow corner and hold by
+0.030 ns at the fast corner, with no failing endpoint. The clock's
insertion from ``clk`` is at most 3.228 ns (slow) and 1.395 ns (fast) over
10,333 flop and SRAM clock pins, with a skew of 0.236 ns and 0.113 ns.

3. Notes
========

The layout that this run signed off is the one of run 13: every GDS and
netlist had the same SHA-256. On that layout sign-off's ``rtl`` check
passed in runs 13 and 15 and failed in run 14 and in a rerun of that check
alone (``signoff run signoff/rap_group.toml --only rtl``), where it paired
1,108 registers fewer with the RTL. The check is therefore not repeatable on
this partition. The placed netlist of run 15's build was proved equal to the
RTL by the equivalence checker (``make equivalence-rap_group``, both jobs
equivalent), and sign-off's ``equiv`` check, which compares the netlists,
passed in every run.

Twice during the run the partition's synthesis counts, floorplan and
placement were run again by a later step, each time with the same result,
so nothing after them was redone. The equivalence proof above had been run
on this build folder from another checkout, naming the folder by its full
path, and the stage stamps hold the paths of their inputs, so the run's
own steps found them changed. Run 16, which nothing else touched, ran every
stage once.
