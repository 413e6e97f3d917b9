.. ===========================================================================
.. 14_recorded_figures.rst : figures of the changed design recorded again
.. ===========================================================================

=======================================
Run 14: the changed design's figures
=======================================

Run 13 showed the top's setup slack and wire length more than 2% from the
figures that runs 07, 08 and 10 recorded, because the design had changed
(new partition budgets and loads, the kit's via resistance in the flow,
the centred clock gate). Both levels were run again with ``--record`` on
the build of run 13, unchanged, and ``runs/signoff.csv`` was rewritten. The
recorded figures that changed are listed below.

=======================  ==============  ==============  ==============  ==============
Figure                   rap_group,      rap_group,      rap_top,        rap_top,
                         before          now             before          now
=======================  ==============  ==============  ==============  ==============
Setup slack, slow        +0.323 ns       +0.402 ns       +1.335 ns       +1.136 ns
Hold slack, fast         +0.026 ns       +0.077 ns       +0.091 ns       +0.096 ns
Power, workload          18.22 mW        17.99 mW        81.73 mW        80.74 mW
Cell area                332,589 um2     331,921 um2     181,727 um2     180,458 um2
Wire length              1,222,510 um    1,230,150 um    922,150 um      900,150 um
=======================  ==============  ==============  ==============  ==============

These two runs were not verdicts on the design. The partition's run failed
sign-off's ``rtl`` check, which had passed on the same build in run 13 (7 of
7 items, 945 s). This time it paired 1,108 fewer registers with the RTL,
took 1,668 s and found 141 registers' next states and 16 SRAM inputs that
differ. The build had not changed between the two runs (same netlist, DEF
and GDS, written at 18:00). The top's run then failed only its ``levels``
check, which reads the partition's run. Whether the ``rtl`` check repeats
on these inputs is settled by the next clean run and by a rerun of that
check alone (run 15).
