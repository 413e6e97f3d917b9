.. ===========================================================================
.. 23_outline_sizing.rst : release 1.3, the partition outline at 52% again
.. ===========================================================================

=====================================================
Run 23: the partition outline sized from its cells
=====================================================

Release 1.2's partition started at 49.5% utilization, under the
specification's 52%, inside the outline that release 1.1 had frozen. Release
1.3 derives the outline, the pin-edge band and the SRAM places from release
1.2's synthesized cells again and rebuilds the top around the smaller
partition. The partition's and the top's RTL are release 1.2's. This record
holds every run that decided something, failed ones too. Each figure names
the command that gave it; the builds are those of commits 853ea2b (the
partition, unchanged after it) and 903c4b3 (the top and the ECO), signed
off and recorded by ``signoff run --record`` at commit 903c4b3 (recorded in
fd1f352).

1. Outline
==========

The floorplan's fixed outline of release 1.2 was taken out (8df4700), so the
floorplan sizes the core's height from the synthesized cells at 52%, as in
release 1.0; the width is set by the SRAM columns and the 60 um channel. The
floorplan stage (``floorplan.txt``) and the floorplan check
(``check_floorplan.log``) give the figures below.

===============================  ==========================  ==========================
Figure                           Release 1.2 (run 21)        Release 1.3
===============================  ==========================  ==========================
Partition die                    1,539.84 x 876.96 um        1,539.84 x 861.84 um
Partition die area (goal)        1,350,378 um2 (1,350,400)   1,327,096 um2 (1,339,000)
Core                             1,530.24 x 869.40 um        1,530.24 x 854.28 um
Placeable core                   517,201 um2                 494,064 um2
Synthesized cells                256,248 um2                 256,248 um2
Start utilization                49.5%                       51.9%
Start, pin-edge band             47.8%                       51.2%
Start, middle band               51.3%                       52.5%
Placed utilization               60.1%                       62.8%
Placed, pin-edge band            56.7%                       60.9%
Placed, middle band              65.9%                       67.0%
Top die                          3,165.12 x 1,946.70 um      3,165.12 x 1,916.46 um
Top die area (goal)              6,161,539 um2 (6,161,600)   6,065,826 um2 (6,114,000)
===============================  ==========================  ==========================

The placed figures by band come from ``make band-utilization`` (release 1.2's
with ``BAND_DEF`` set to run 22's placed DEF); they count the cells that
stand in each band's rows, so repair and clock buffers are included. The
SRAMs keep their columns, orientations and pin edges; the west column's upper
pair and the east column's upper macro move down by 3.78 um and the bands
with them. Every signal pin keeps its name, layer, x and order and moves down
by 15.12 um with the north edge (compared pin by pin between the two routed
DEFs); only the supply pins at mid-height move by 7.56 um. The top keeps its
arrangement, margins, spine and channel, and its height follows: the south
row's clock pins and the spine stand 15.12 um lower, and so do the north
row's, since the whole north row drops by the south row's 15.12 um.

The floorplan check is back to its one rule of 52% within 1 point, and its
bad inputs now include release 1.2's outline: ``test-floorplan-check`` puts
four rows back on top of the pin-edge band and the check fails with ``49.5 %
at the start (256248 um2 of synthesized cells over 517201 um2)``, the figures
of run 22.

2. Trial global route (review cases A1 and A2)
==============================================

The global-route stage now bins the congestion report's gcell edges into the
bands, the channel between the SRAM columns and a 30 um strip on either side
of each column's channel edge, after the first route and after repair, and
stops when any area is over the flow's limit of 10 tracks
(``grt_overflow.txt``, bede3e2). The trial route of the derived outline at
the placement density of 0.58 gave the figures below. Release 1.2's report
after repair (run 22's ``grt_congestion.rpt``; its first-route report was
overwritten) was binned into the same areas by a one-off script on the macro
places of its floorplan (``scripts/records/bin_overflow.py``); the same
script reproduced the stage's own figures for release 1.3.

====================  ==============  ==============  ==============
Area                  1.2, repaired   1.3, first      1.3, repaired
====================  ==============  ==============  ==============
Whole partition       7 on 7 edges    9 on 9          7 on 7
Pin-edge band         7 on 7          9 on 9          7 on 7
Middle band, west     0               0               0
Middle band, east     0               0               0
Column channel        0               0               0
Beside west column    0               1 on 1          2 on 2
Beside east column    6 on 6          6 on 6          5 on 5
====================  ==============  ==============  ==============

Every area is within the limit on the first route, so the trial called for
no keep-out beyond the 28 um halos and no change of band height: the outline
was derived at 52% with the halos alone, and the two rows that the die-area
goal allows above it are unused. Detailed routing then ended with 0 router
and 0 antenna violations. The top's global route ended with 0 tracks over.

3. Capture registers (issue section 6)
======================================

Each SRAM's read capture registers are now placed across the halo from their
data-out pins before scan stitching and legalization (359af07): the corner
turn's and the integrator's read data registers and the weight store's
three slots, 384 flops in all, in 1 to 6 rows per macro
(``capture_banks.txt``). ``make capture-paths-rap_group`` gives the worst
setup into each bank at the flow's slow corner on its own extraction, and
the farthest register from its pin; release 1.2's figures come from the same
report on run 22's routed partition.

============================  =====  ====================  ====================
Bank                          Flops  1.2: setup, farthest  1.3: setup, farthest
============================  =====  ====================  ====================
``u_turn_ram0`` (corner)      64     +0.479 ns, 492 um     +1.041 ns, 45 um
``u_turn_ram1`` (corner)      64     +0.618 ns, 496 um     +1.073 ns, 60 um
``u_power_ram0`` (integr.)    32     +0.859 ns, 214 um     +0.849 ns, 50 um
``u_power_ram1`` (integr.)    32     +1.010 ns, 59 um      +0.834 ns, 45 um
``u_weight_ram`` (slots)      192    +1.615 ns, 638 um     +2.331 ns, 77 um
============================  =====  ====================  ====================

The corner-turn reads, release 1.2's worst paths in sign-off (+0.425 and
+0.538 ns, ``A_DOUT[42]`` and ``A_DOUT[39]``), gain about 0.5 ns and are no
longer among sign-off's ten worst. The integrator banks were already close
to their pins. The partition's worst setup in sign-off is now a beamformer
path in the denser pin-edge band, ``u_beamformer.lane_weight_q[13]`` to
``dot_im_q[0][20]``, at +0.371 ns (release 1.2's worst was +0.425 ns). The
pulled registers lengthen the clock tree a little: the partition's slow view
gives 1.119 to 1.301 ns from ``clk`` to its sinks, against 1.033 to 1.235 ns
(read from both views' clock tree arcs at an input slew of 0.097 ns).

4. Sign-off's rtl check at the partition (issue section 5)
==========================================================

Release 1.2 listed the partition's unpacked arrays (1,108 flops) under
``[[retimed]]``, because the check had reported them without a partner in
two whole runs. The check's own outputs show why. It reads the RTL first as
written (``rtl/read_slang-written``), in which the arrays keep both indices
as the netlist does (``acc_im_q[0][0]``), and compares. Only when that
comparison does not come to an end in time does it read the RTL a second
way (``rtl/read_slang-optimised``), in which the arrays are flattened to one
index (``taps_q[461]``); there the 1,108 flops of each side find no partner
and every cone through them differs. The runs below decided it.

=======================================  ========  ===========================================
Run (``--only rtl`` unless whole, on     Patience  Outcome
the same RTL)
=======================================  ========  ===========================================
Release 1.2's layout, machine idle       2         PASS in 615 s on the first read: 2,175
                                                   registers paired, 125 points on random
                                                   cycles
Release 1.3's layout, whole run beside   2         FAIL after 1,837 s: the first read's solver
two other whole runs                               step did not finish, and on the second read
                                                   1,108 registers of each side found no partner
Release 1.3's layout, side by side with  2         FAIL after 1,398 s, as above: the first
the next run and two top runs                      read's solver step was given up after 149 s
Release 1.3's layout, side by side with  4         PASS in 755 s on the first read: the solver
the run above                                      step took 141 s
=======================================  ========  ===========================================

Release 1.1 passed because its solver step finished in time; the names on
both sides were always alike for the read that the check prefers. The
``[[retimed]]`` entry went (853ea2b) and the partition's configuration
gives the check patience 4 (80511df), which multiplies every time-out of
that configuration. In the recorded whole run the check paired all 2,175
registers, proved 2,048 next states and left 127 of 8,028 points on its
random cycles, with 0 differences (848 s). The check's second read would
still flatten these arrays, so a run that falls back to it again will report
them unpaired; that is listed as open.

5. Two faults of the rebuilt top
================================

- The first ECO on the rebuilt top failed sign-off's ``electrical`` check:
  ``port_buffers: 1 ports meet logic with no buffer or pad between:
  sample_valid``. The cone patch had matched a new ``nand3`` input to the
  port's own net, which it preferred to the port buffer's output because
  both carry the same signal. It now prefers an input port's buffer
  (da40920), and the stage refuses any new or rewired input on an input
  port's net (b1da27b), which ``make test-eco-port-input`` shows on a patch
  pointed at ``sample_valid``.
- ``make budgets`` on the first rebuilt top found the top's side 0.113 ns
  short of the 1.2 ns ``cfg_*`` budget (1.313 ns to ``u_group2``
  ``cfg_data[6]``). A top scan chain ended on that broadcast copy register,
  whose hop to the ``scan_out`` port at the die's west edge put 108 fF on its
  output (0.69 ns slew). No chain now ends on a flop that drives a partition
  pin (b309948); the same path then took 0.941 ns on the flow's extraction.

6. Recorded sign-off and own checks
===================================

``signoff run --record`` at commit 903c4b3 gave ``SIGNOFF PASS`` for
``rap_group`` (29 passed), ``rap_top`` (31) and ``rap_top_eco`` (32). The own
checks passed on both extractions; ``make budgets`` and the flat reports
below read sign-off's.

============================================  ========================  ========================
Figure                                        Release 1.2 (run 21)      Release 1.3
============================================  ========================  ========================
Setup, slow, sign-off: rap_group / rap_top    +0.425 / +1.326 ns        +0.371 / +1.232 ns
Setup, slow, sign-off: released top           +1.116 ns                 +0.784 ns
Hold, fast, sign-off: rap_group / rap_top     +0.071 / +0.123 ns        +0.050 / +0.110 ns
Hold, fast, sign-off: released top            +0.078 ns                 +0.043 ns
Flat setup / hold, released top               +0.422 / +0.021 ns        +0.370 / +0.038 ns
Clock insertion, flat, slow / fast            3.163 / 1.365 ns          3.241 / 1.435 ns
Clock skew, flat, slow / fast                 0.240 / 0.133 ns          0.228 / 0.142 ns
Sinks (released top)                          10,365                    10,365
Power: rap_group / rap_top / released top     15.81 / 72.21 / 72.39 mW  15.83 / 72.29 / 72.47 mW
IR drop: rap_group / rap_top / released top   0.056 / 0.186 / 0.191%    0.054 / 0.186 / 0.189%
Budgets, worst setup margin, top / partition  +0.336 / +0.805 ns        +0.166 / +0.950 ns
Budgets, worst hold margin, top / partition   +0.134 / +0.072 ns        +0.134 / +0.114 ns
Pin loads and slews within (of 1,824)         1,824                     1,824
Least slew margin, worst load                 +0.008 ns, 0.013 pF       +0.007 ns, 0.011 pF
ECO cells added / removed / moved, rerouted   370 / 174 / 0, 1,049      353 / 183 / 0, 1,052
Mutants rap_group / rap_top / released top    29/30, 26/30, -           29/30, 26/30, 27/30
============================================  ========================  ========================

The flat figures come from ``make checks-signoff-rc`` and
``eco-checks-signoff-rc``, the budget figures from ``make budgets``, the
power and drop from sign-off's ``power`` and ``ir`` checks. The budgets'
worst top-side setup margin is ``bc_*`` in shift mode at the slow corner.
The clock trunk from ``clk`` to each partition's clock pin is 15.12 um
shorter; the flat insertion still rises by 0.078 ns at the slow corner,
since each partition's own latency rises by about 0.07 ns with its capture
banks (review case A3).

7. The top's repair allowance (review case A5)
==============================================

Release 1.2's top goal of 74.6 mW allowed 0.3 mW for the repair of a top
rebuilt with unchanged budgets and mouth buffers. The rebuilt top has new
budgets, the same 460 mouth buffers and a new repair. Its own cells, from
sign-off's per-instance table with ``scripts/power_breakdown.py`` and split
by instance name, are listed below.

===========================  =====================  =====================
Top's own cells              Release 1.2 (run 21)   Release 1.3
===========================  =====================  =====================
All, rap_top                 8.957 mW               8.971 mW
Repair and hold buffers      1,913, 0.730 mW        1,936, 0.757 mW
Clock tree buffers           336, 1.913 mW          346, 1.912 mW
Mouth buffers                460, 0.138 mW          460, 0.139 mW
Repair and hold, released    2,010, 0.743 mW        2,021, 0.766 mW
===========================  =====================  =====================

The rebuild's repair takes 0.027 mW more at ``rap_top`` and 0.023 mW more
on the released top, a tenth of the 0.3 mW allowance; the released top's
72.47 mW is 2.13 mW under its goal of 74.6 mW, and 0.08 mW over release
1.2's, four times the partition's 0.02 mW. The split by name counts the
buffers that repair and hold fixing insert (``rebuffer``, ``hold``,
``split``, ``fanout``, ``load_slew`` and like names) apart from the clock
tree's, the mouth buffers and the port buffers
(``scripts/records/repair_share.py``). Release 1.2's figures come from the
per-instance tables of run 21's whole runs.
