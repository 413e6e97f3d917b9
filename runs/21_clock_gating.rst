.. ===========================================================================
.. 21_clock_gating.rst : release 1.2, workload power recovered in the partition
.. ===========================================================================

=====================================================
Run 21: clock gating and a tree set for power
=====================================================

Release 1.1's dwell workload gave 17.86 mW for the partition and 80.56 mW
for the released top, of which the four partitions drew 89%. Release 1.2
gates the partition's registers that hold for most cycles and sets its clock
tree and post-route repair again, with the function at every pin unchanged
and the outline, pins and SRAM places of release 1.1. The goals are 16.3 mW
and 74.6 mW, as ``[[goal]]`` entries on ``power_mw`` in
``signoff/rap_group.toml`` and ``signoff/rap_top_eco.toml``. Every power
figure below is sign-off's, on ``+test=workload`` at the typical corner,
broken down from its per-instance table by ``scripts/power_breakdown.py``.

1. Where the power went
=======================

Release 1.1's partition (run 20's layout) breaks down by class as listed
below.

=================================  ======  ========  ======  ========
Class                              Cells   1.1 (mW)  Cells   1.2 (mW)
=================================  ======  ========  ======  ========
Scan flops                         2,173   6.738     2,173   5.409
Other logic                        14,043  3.058     13,547  2.912
Weight SRAM                        1       2.606     1       2.602
Clock tree buffers                 520     2.127     439     1.649
Other buffers and inverters        4,997   1.825     4,548   1.699
Corner-turn SRAMs                  2       1.344     2       1.344
Integrator SRAMs                   2       0.139     2       0.139
Clock gates                        5       0.020     18      0.060
Total                                      17.857            15.814
=================================  ======  ========  ======  ========

By unit, with the logic, buffers and clock buffers of the flat netlist
given to the registers and SRAMs that they drive, it is listed below.

==================  ========  ========
Unit                1.1 (mW)  1.2 (mW)
==================  ========  ========
``u_beamformer``    8.302     7.375
``u_weight_ram``    2.615     2.612
``u_compressor``    1.575     1.562
``u_weight_store``  1.135     0.905
``u_settings``      0.739     0.146
``u_turn_ram0/1``   1.364     1.374
``u_input``         0.580     0.254
``u_power_stage``   0.438     0.439
``u_integrator``    0.418     0.440
``u_corner_turn``   0.263     0.266
``u_pass_control``  0.157     0.112
others              0.271     0.331
==================  ========  ========

A flop on the free clock that holds its value drew 3.8 to 5.3 uW, a flop on
the pass clock about 1.5 uW. The settings' 109 flops drew 0.51 mW and
loaded only at dwell starts and writes, and the input register's payload
loaded every cycle while its data was used in 37% of them.

2. Changes
==========

**RTL** (65cb899 to 5c8cc87, partition only). Thirteen gates through
``rap_clock_gate``, each with ``scan_en`` as its test enable and its
group's load enable as its enable, so that the hold multiplexers went
(specification, section 6.1). The flops of each group, before and after,
are listed below.

=========================================  =====  ========  ========
Group and enable                           Flops  1.1 (mW)  1.2 (mW)
=========================================  =====  ========  ========
Input payload, on its valid pins           64     0.336     0.100
Pending code, its write                    16     0.075     0.000
Pending window, its write                  11     0.052     0.000
Dwell parity sets, dwell start             72     0.330     0.001
Weight store pending write                 31     0.153     0.004
Pass control step and beam                 12     0.060     0.009
Accumulators, one gate per beam pair       264    1.107     0.957
``sample_q``, ``in_valid``                 32     0.149     0.110
``bf_data`` with its beam numbers          36     0.169     0.070
``bf_gate``, flags, gate count             18     0.071     0.004
Total of the gated groups                  556    2.502     1.255
Integrator counters, on ``clk``            34     0.167     0.166
=========================================  =====  ========  ========

The gated groups gave 1.25 mW, near the plan's 1.2 to 1.5 mW. The
accumulators gave least (0.15 mW against a bound of 0.64 mW), because each
beam pair loads in 37% of the cycles and toggles with its data when it does.
The rest of the 2.04 mW is in what the gates stopped: 81 fewer clock buffers
(0.48 mW), the accumulator select that ``out_beam_q`` used to switch every
idle cycle, and the hold multiplexers (10,000 um2 of synthesized cells).
``pending_words_q`` stays on the free clock (0.016 mW). Every new gate also
opens while the partition's reset is asserted (section 3).

**Clock tree** (f9d160b). Leaf clusters of 100 um instead of 60 um take
seven registers a leaf instead of five. On release 1.1's RTL alone this
took the tree from 520 to 390 buffers and the partition from 17.857 to
17.753 mW, at the same skew. The leaves stay ``sg13g2_buf_2``; the trunk
keeps ``sg13g2_buf_8`` and ``sg13g2_buf_16`` where the tree builder needs
their drive.

**Post-route repair** (e19f08c). That tree moved a load buffer of
``bf_data[15]`` next to the corner-turn SRAM, and the rerouted net left the
register 282 fF to drive in the flow and 319.3 fF at sign-off (limit 300).
The repair now runs in rounds on a new extraction until a round changes
nothing, with 15% of each limit in hand. Sign-off's ``electrical`` check
then passed.

**Outline** (68fabdb). The floorplan sized the die from the synthesized
area, so the first build of the gated RTL came out 15.12 um lower. The
outline, pin-edge band and SRAM places of release 1.1 are now fixed in the
floorplan, which stops if the cells no longer fit at 52%. The start
utilization is 49.5%, and the floorplan check holds the outline and judges
the utilization against the 52% for which it was sized.

**Tried and dropped.** Power recovery in setup repair on the global routes
(``repair_timing -recover_power 100``) gave 0.06 mW and a setup miss of
-0.119 ns at sign-off, so it was not kept.

3. Integration
==============

The first layouts of the gated RTL failed in four ways before the run
below. Each was fixed at its cause.

- The floorplan sized the die from the synthesized area, and the die came
  out 15.12 um lower (1,539.84 x 861.84 um). The outline is now fixed
  (68fabdb, section 2).
- Sign-off's ``rtl`` check failed twice at the partition, on 141 registers
  and 16 SRAM inputs, in 1,698 and 1,938 s. It had paired none of the
  1,108 flops of the unpacked arrays (``taps_q``, the accumulators, the
  products, ``group_i_q``, ``group_q_q`` and the dwell sets), whose names the
  RTL reader flattens (``acc_re_q[69]`` against ``acc_re_q[2][5]``), and every
  difference came through them. They are now listed under ``[[retimed]]``
  (eba0d7a), so what they feed rests on the check's random runs; the
  equivalence checker proves the placed netlist equal to the RTL.
- The top's gate-level runs failed in all three seeds at 132 ns:
  ``index_idle_zero`` found the integrator's counters nonzero at the release
  of reset. On the pass clock they saw no clock edge while in reset, and
  the top's netlist starts the partition's reset low, with no falling edge
  for the simulator's asynchronous reset to act on. The counters went back
  to ``clk`` (55e7a35). The runs then failed on ``gate_count_q`` behind its
  new gate (``a_pulse_framing``) and, in one seed, on the weight store's
  assertions at the first clock edge, before any reset. Every new gate now
  also opens while the reset is asserted, and the partition's assertions
  are armed only after its first reset (6278155). All 24 runs then passed.
- The netlist with those enables came out of global routing 16 tracks over
  the adjusted capacity beside the east SRAM column, against the flow's
  limit of 10. The partition is now placed at a density of 0.58 instead of
  0.62 (3207007), since it has 10,000 um2 fewer cells in the same outline;
  global routing then ended 7 tracks over.

A first top sign-off of that series read a typical view of the partition
left from release 1.1, because the runs were started by hand without
``make views-rap_group``. It was stopped. ``make signoff`` builds every view
before the top's sign-off.

4. Results
==========

``signoff run --record`` on the layouts of commit 46a465b gave these
verdicts and rewrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS rap_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rap_top: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS rap_top_eco: 32 passed; not applicable: rebuilt, record
   rap_group goals: 1.3504e+06 (at most 1.3504e+06), 15.814 (at most 16.3)
   rap_top_eco goals: 32, 6.1615e+06, 370 (at most 700), 174 (at most 500), 0 (at most 0), 1049 (at most 1400), 72.389 (at most 74.6)

The main figures before and after are listed below. Release 1.1's come from
run 20.

======================================  ===================  ===================
Figure                                  Run 20               Run 21
======================================  ===================  ===================
Power, rap_group                        17.86 mW             15.81 mW
Power, rap_top / released top           80.39 / 80.56 mW     72.21 / 72.39 mW
Setup, slow, rap_group                  +0.400 ns            +0.425 ns
Setup, slow, rap_top / released top     +1.077 / +0.721 ns   +1.326 / +1.116 ns
Hold, fast, rap_group                   +0.026 ns            +0.071 ns
Hold, fast, rap_top / released top      +0.082 / +0.084 ns   +0.123 / +0.078 ns
Shift setup, rap_group / released top   +19.246 / +2.106 ns  +18.966 / +2.732 ns
Flat setup / hold, sign-off RC          +0.399 / +0.026 ns   +0.422 / +0.021 ns
Clock insertion / skew, slow, flat      3.046 / 0.256 ns     3.159 / 0.242 ns
Clock insertion / skew, fast, flat      1.343 / 0.146 ns     1.364 / 0.134 ns
Partition clock latency, slow view      0.907 to 1.081 ns    1.032 to 1.235 ns
IR drop, rap_group / released top       0.056% / 0.203%      0.056% / 0.191%
Synthesized logic cells, rap_group      18,076               17,190
Cell area, rap_group                    331,210 um2          324,914 um2
Mutants caught, rap_group all, control  28 of 30, 19 of 20   29 of 30, 18 of 20
ECO cells added, removed, moved         351, 181, 0          370, 174, 0
ECO nets rerouted                       1,024                1,049
======================================  ===================  ===================

The flat figures are those of release 1.0.1's top on release 1.2's
partition (``make checks-signoff-rc``). On the released top (``make
eco-checks-signoff-rc``) flat setup and hold are again +0.422 and +0.021 ns,
and the clock reaches its 10,365 sinks in at most 3.163 ns with 0.240 ns of
skew at the slow corner, and 1.365 and 0.133 ns at the fast one.
The worst flat hold is now a removal check, from a partition's reset
synchronizer to a product register, and not an SRAM input. The worst hold
path into each SRAM at the fast corner, in flat timing on sign-off's
extraction, is listed below. The figure is the same in all four copies.

================  ======================================  =========  ======================================  =========
SRAM              Release 1.1 (run 20) path               Slack      Release 1.2 (run 21) path               Slack
================  ======================================  =========  ======================================  =========
``u_turn_ram1``   ``bf_data[2]`` to ``A_DIN[2]``          +0.026 ns  ``bf_data[23]`` to ``A_DIN[23]``        +0.085 ns
``u_turn_ram0``   ``bf_data[2]`` to ``A_DIN[2]``          +0.041 ns  ``bf_data[23]`` to ``A_DIN[23]``        +0.084 ns
``u_power_ram1``  ``read_index_q[9]`` to ``A_REN``        +0.079 ns  ``read_index_q[1]`` to ``A_ADDR[1]``    +0.073 ns
``u_power_ram0``  ``read_index_q[0]`` to ``A_ADDR[0]``    +0.086 ns  ``write_index_q[9]`` to ``B_MEN``       +0.086 ns
``u_weight_ram``  ``pending_words_q[1]`` to ``A_BM[40]``  +0.093 ns  ``pending_pair_q[0]`` to ``A_ADDR[0]``  +0.072 ns
================  ======================================  =========  ======================================  =========

The partition has 289 hold cells (320 in release 1.1) and 5 delay buffers
on SRAM clock pins (6), which draw 0.019 and 0.013 mW of the workload's
power. Every own check passed on these layouts: scan shift, four-state,
flat timing and clock tree on both extractions, strict antennas, the
floorplan and scan rules and their bad inputs, the comparison with release
1.1 and its slip, ``make budgets`` and its bad input, and the ECO's checks.
The top's bench took 50 s in these runs, run side by side, where sign-off
notes that over 40 s slows its gate-level and mutant checks; run 22 gives
the time on its own.
