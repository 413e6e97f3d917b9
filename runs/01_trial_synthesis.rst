.. ===========================================================================
.. 01_trial_synthesis.rst : first synthesis and the choice of LANES
.. ===========================================================================

====================================
Run 01: trial synthesis and LANES
====================================

The first synthesis of the full partition was made at both settings of
``LANES``, from the RTL of commit c9ee108 with the slow corner's Liberty and
the flow's synthesis script (``make synth-rap_group``). The counts below come
from ``build/rap_group/synth_counts.txt``. Logic cells leave out buffers and
tie cells.

=====  ===========  =====  ======================  =====================
LANES  Logic cells  Flops  Cell area (um2)         Cycles per vector
=====  ===========  =====  ======================  =====================
1      14,489       2,091  220,969                 64 (bench, scratch)
2      18,119       2,173  260,626                 32 (bench workload)
=====  ===========  =====  ======================  =====================

Two lanes come nearest the plan's estimate of 18,500 cells a partition and
keep the required rate of one vector every 32 cycles, so ``LANES`` stays 2.
Both settings passed all 12 runs of the top-level testbench; the 1-lane run
was made on a scratch copy of the RTL with only the package changed, which
covers review finding R6. The top level synthesized to 7,620 logic cells
(8,156 in all, 1,613 flops) against its estimate of 12,000.
