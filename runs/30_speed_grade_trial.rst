.. ===========================================================================
.. 30_speed_grade_trial.rst : trial and closure of the 125 MHz grade
.. ===========================================================================

=====================================================
Run 30: trial and closure of the 125 MHz speed grade
=====================================================

This run is the working build of release 2.0. Both levels were built from
release 1.4's RTL with ``clk`` at 8.000 ns in the functional constraints and
the grade's clock entry in every sign-off configuration (commit f048d19).
The trial decided that no RTL change was needed. Flow changes closed the
timing of both levels and of both changes of the top, which were made again
on the rebuilt top, and all four sign-off runs passed at 8.000 ns. One rule
of the grade is still missed: on sign-off's extraction the capture bank of
each partition's second integrator macro is clocked 0.010 ns before the
macro (section 5).

1. Trial at 8.000 ns
====================

Both levels were synthesized and placed with scan flops, clock gates, OCV
and uncertainty in (commit f048d19, ``make place-rap_group place-rap_top``).
No endpoint failed at placement at either level. The worst group of each
level is listed below, from ``place_timing.txt`` (ideal clocks).

=========  =====================================  ============  ==========
Level      Worst group                            Worst slack   Failing
=========  =====================================  ============  ==========
rap_group  SRAM read ``u_power_ram1``             +0.500 ns     0 of 4,907
rap_group  SRAM read ``u_power_ram0``             +0.501 ns     0
rap_group  MAC lanes (``u_beamformer``)           +0.539 ns     0
rap_group  power stage                            +0.622 ns     0
rap_group  SRAM read ``u_turn_ram1``, ``ram0``    +0.641 ns     0
rap_top    ``u_log_converter`` to edge detector   +1.060 ns     0 of 3,623
rap_top    top ports (``map_ready``)              +1.322 ns     0
rap_top    partition pins (``pw_valid``)          +1.701 ns     0
=========  =====================================  ============  ==========

The same layouts were routed and timed by sign-off's timing check
(``signoff run ... --only timing``), which gave the partition one failing
group. ``scripts/records/path_groups.py`` on its endpoint list at the slow
corner gives:

.. code-block:: text

   group                                    ends  fail   tns ns  worst ns  worst path
   MAC lanes (u_beamformer)                 1073     6   -0.225    -0.076  u_beamformer.sample_q[7]$_DFF_PP0_/Q -> u_beamformer.dot_im_q[21]$_DFFE_PP0P_/D
   power stage (u_power_stage)               364     0    0.000    +0.342  u_power_stage.low_low_i_q[0]$_DFF_PP0_/Q -> u_power_stage.square_sum_q[38]$_DFF_PP0_/D
   SRAM read u_turn_ram0                      64     0    0.000    +0.464  u_turn_ram0.u_macro/A_DOUT[45] -> u_corner_turn.ram0_rdata_q[45]$_DFF_PP0_/D
   SRAM read u_power_ram1                     32     0    0.000    +0.478  u_power_ram1.u_macro/A_DOUT[29] -> u_integrator.ram1_rdata_q[29]$_DFF_PP0_/D
   SRAM read u_power_ram0                     32     0    0.000    +0.483  u_power_ram0.u_macro/A_DOUT[31] -> u_integrator.ram0_rdata_q[31]$_DFF_PP0_/D
   SRAM read u_turn_ram1                      64     0    0.000    +0.507  u_turn_ram1.u_macro/A_DOUT[43] -> u_corner_turn.ram1_rdata_q[43]$_DFF_PP0_/D
   correlator (u_compressor)                1471     0    0.000    +0.788  u_compressor.tap_negate_q[11]$_DFF_PP0_/Q -> u_compressor.group_i_q[52]$_DFF_PP0_/D
   pins: partition ports                      76     0    0.000    +0.956  scan_in[1] -> u_beamformer.element_count_q[2]$_DFFE_PP0P_/SCD
   settings (u_settings)                     222     0    0.000    +1.933  u_input.in_cfg_addr[4]$_DFF_PP0_/Q -> u_settings.pending_scale_q[4]$_DFFE_PP0P_/D
   pass control (u_pass_control)              49     0    0.000    +1.974  u_input.u_reset_sync.stage2_q$_DFF_PN0_/Q -> u_pass_control.u_issue_gate.u_cell/GATE
   integrator (u_integrator)                 197     0    0.000    +2.831  u_pass_control.active_parity$_DFFE_PP0P_/Q -> u_integrator.dump_count_q[2]$_DFFE_PP0P_/D
   all                                      4907     6

The top met at +0.597 ns (``map_ready`` to the map port's skid register),
with the spine hops at +2.132 ns and the partition pins at +1.565 ns.

The six failing ends share one start, ``u_beamformer.sample_q[7]``, and end
in ``dot_im_q``. After its clock-to-output the path takes 7.048 ns
(6.71 ns before derate), of which 1.52 ns is the chain that carries the
sample register's fanout to the partial products: an ``sg13g2_inv_2``, an
``sg13g2_inv_1`` driving 97 fF at a 0.62 ns slew and an ``sg13g2_buf_1``
driving 85 fF in 0.67 ns. The gates of the multiply and sum take about
5.5 ns, within the 6.7 ns that a register-to-register path may take at
8.000 ns (specification, section 9), so the path was left to the flow and
the RTL was not changed. No other group came within 0.34 ns.

2. The partition's setup margin
===============================

The flow's own extraction read the failing path at +0.115 ns after the
post-route repair, against sign-off's -0.076 ns, whose slow corner scales
the capacitance by 1.12. Its repair kept 0.15 ns of setup in hand at the
clock tree and global route and 0.10 ns after route. The partition now keeps
0.30 ns at all three (commit adfbcf8), and the repair rebuffered the sample
register's fanout with stronger cells.

3. The pin-edge band's islands
==============================

With the islands at the band's mid-height, ``scripts/records/island_paths.py``
found three of the six pin-edge islands between the ends of 61 paths with
less than 1 ns of setup slack, the worst at +0.224 ns. Those paths cross the
upper half of the band from x = 500 to 1000 um. The islands now stand a
tenth of the band's height above its floor (commit c91f834), where they
stand in 63 such path boxes in all, against 77 before, and the worst of
them at pin_edge2 is +0.206 ns.

4. Capture banks against their macros
=====================================

The flat clock report now gives each SRAM read port's capture bank against
the macro's clock pin. Release 1.4's flow delayed any SRAM clock pin that
arrived more than 0.05 ns ahead of its registers, for the input hold, and
on this layout that put both corner-turn macros behind their banks by a
mean of 0.058 and 0.064 ns at the slow corner, which the grade does not
allow. The report fails that layout, as below.

.. code-block:: text

   CLOCK TREE FAIL slow: 10445 sinks, insertion delay 3.262 ns, skew 0.302 ns; capture bank of u_group0/u_turn_ram0.u_macro/A_CLK clocked 0.058 ns before its macro, ...

The read ports now take no delay buffer. Left to the tree's own balance, the
corner-turn macros still came out 0.03 to 0.06 ns behind their banks after
global route and the integrator's banks up to 0.13 ns behind theirs. Three
other ways were tried on the working build and dropped:

- a latency on each read port's pin built as skew by the tree builder. The
  offsets moved by up to 0.1 ns between the clock tree's estimate and the
  global routes, and changed corner by corner (0.035 to 0.07 ns at the fast
  corner gave 0.05 to 0.14 ns at the slow one);
- a small buffer in front of the early registers of a bank. An
  ``sg13g2_buf_1`` added about 0.2 ns at the slow corner, over the 0.15 ns
  that a bank may trail its macro;
- moving a bank's early registers to later leaf nets. Their neighbouring
  leaves arrived as early as their own.

After the global route's setup repair, the flow now moves a read port whose
bank offset (the mean arrival of the bank's registers less the pin's) lies
outside 0.02 to 0.13 ns at either corner. Either the buffer that drives the
pin takes its input from another clock net of the same source within
150 um, or the pin joins a nearby leaf net, whichever sets the offset
furthest inside the window at both corners. The post-route repair makes one
such move more on the extraction (commit 2dcdc02). On this layout the
global route stage moved both corner-turn pins, and the post-route repair
found every read port inside its window on the flow's extraction.

5. Figures
==========

On the partition of section 4 the top's sign-off gave +0.300 ns, and the
BLANK ECO's top failed by 0.023 ns on
``u_registers.dump_window_log_q[2]`` to an edge detector's ``level_q``. Its
settings net ran along the spine through an ``sg13g2_buf_1`` driving 121 fF
at a 0.76 ns slew and a ``nand2_1`` and ``nor2_1`` with slews of 1.1 to
1.5 ns, which the kit's 2.5 ns limit allows; sign-off read it 0.24 ns worse
than the flow. The top now repairs its data nets to a 0.75 ns slew at every
stage (commit ebe31be), and its sign-off timing went to +1.350 ns.

The metal-only change was made again three times: on each rebuilt top the
edit list's generator stopped on a renamed net, and the new nets were found
by their function over the released registers. On the last top the nearest
copy of the inverted dwell start stands 540 um from the island. Taken from
the BLANK ECO's cone, its extra wire made six ``sample_valid`` paths into the
blank settings 0.18 ns short (``SIGNOFF FAIL rap_top_single``, setup
-0.180 ns), so the change now taps the copy that reaches
``capture_parity_q``, whose path keeps 2.0 ns (commit eefeb57).

5. The layouts of run 30
========================

Commit eefeb57 with ``runs/signoff.csv`` recorded (15083a7) gave the verdicts
below, each from a whole ``signoff run --record`` on 15 cores.

.. code-block:: text

   SIGNOFF PASS rap_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rap_top: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS rap_top_eco: 32 passed; not applicable: rebuilt, record
   SIGNOFF PASS rap_top_single: 32 passed; not applicable: rebuilt, record

``make -k signoff`` with those four runs kept then ran the own checks: 31
passed and 3 failed, the flat clock report on sign-off's extraction of each
top (``checks-signoff-rc``, ``eco-checks-signoff-rc`` and
``single-checks-signoff-rc``). Each finds one bank clocked before its macro
at the slow corner:

.. code-block:: text

   SRAM read clock pin                             pin ns  flops  earliest    offset    latest
   u_group0/u_power_ram0.u_macro/A_CLK              2.918     32    +0.051    +0.064    +0.080
   u_group0/u_power_ram1.u_macro/A_CLK              2.993     32    -0.034    -0.010    +0.019
   u_group0/u_turn_ram0.u_macro/A_CLK               2.978     64    -0.001    +0.009    +0.022
   u_group0/u_turn_ram1.u_macro/A_CLK               2.977     64    -0.005    +0.013    +0.027
   u_group0/u_weight_ram.u_macro/A_CLK              3.044    192    +0.001    +0.055    +0.112

The flow's extraction had put that bank at +0.011 ns. A fourth attempt kept
0.04 ns of margin in place of 0.02 ns on the working build. The partition's
clock moves then left both integrator banks before their macros on the
flow's own extraction (-0.006 and -0.008 ns), and the top rebuilt on the
changed partition overflowed global route by 14,450 tracks in the spine, so
it was dropped and the layouts above were rebuilt byte for byte. The bank
rule is therefore open, and release 2.0 has no clean run.

The partition's figures at the slow corner, by group
(``scripts/records/path_groups.py``), are:

.. code-block:: text

   MAC lanes (u_beamformer)                 1073     0    0.000    +0.180  u_beamformer.lane_weight_q[12]$_DFFE_PP0P_/Q -> u_beamformer.dot_re_q[25]$_DFFE_PP0P_/D
   SRAM read u_power_ram1                     32     0    0.000    +0.378  u_power_ram1.u_macro/A_DOUT[29] -> u_integrator.ram1_rdata_q[29]$_DFF_PP0_/D
   SRAM inputs u_power_ram0                   54     0    0.000    +0.456  u_pass_control.pass_first$_DFFE_PP0P_/Q -> u_power_ram0.u_macro/B_DIN[31]
   SRAM read u_power_ram0                     32     0    0.000    +0.471  u_power_ram0.u_macro/A_DOUT[20] -> u_integrator.ram0_rdata_q[20]$_DFF_PP0_/D
   SRAM read u_turn_ram1                      64     0    0.000    +0.522  u_turn_ram1.u_macro/A_DOUT[2] -> u_corner_turn.ram1_rdata_q[2]$_DFF_PP0_/D
   SRAM read u_turn_ram0                      64     0    0.000    +0.524  u_turn_ram0.u_macro/A_DOUT[33] -> u_corner_turn.ram0_rdata_q[33]$_DFF_PP0_/D
   power stage (u_power_stage)               364     0    0.000    +0.544  u_power_stage.low_low_i_q[0]$_DFF_PP0_/Q -> u_power_stage.square_sum_q[38]$_DFF_PP0_/D
   correlator (u_compressor)                1471     0    0.000    +0.674  u_compressor.tap_negate_q[5]$_DFF_PP0_/Q -> u_compressor.group_q_q[34]$_DFF_PP0_/D

Each macro's read slack at each corner (``scripts/records/sram_reads.py`` on
the partition's sign-off timing), worst over its capture bank, with the
bank's size:

.. code-block:: text

   macro                   fast setup         fast hold        slow setup         slow hold         typ setup          typ hold
   u_power_ram0          +5.106 ( 32)      +2.189 ( 32)      +0.471 ( 32)      +6.135 ( 32)      +3.437 ( 32)      +3.623 ( 32)
   u_power_ram1          +5.072 ( 32)      +2.215 ( 32)      +0.378 ( 32)      +6.190 ( 32)      +3.377 ( 32)      +3.663 ( 32)
   u_turn_ram0           +5.108 ( 64)      +2.180 ( 64)      +0.524 ( 64)      +6.077 ( 64)      +3.459 ( 64)      +3.597 ( 64)
   u_turn_ram1           +5.108 ( 64)      +2.176 ( 64)      +0.522 ( 64)      +6.073 ( 64)      +3.460 ( 64)      +3.591 ( 64)
   u_weight_ram          +5.615 (192)      +1.717 (192)      +1.875 (192)      +4.797 (192)      +4.264 (192)      +2.840 (192)

Global-route overflow of the partition by area, first route and after
repair, in tracks over the adjusted capacity (limit 10 in each area):

=========================  ============  ============  ============  ============
Area                       f048d19       adfbcf8       c91f834       2dcdc02
                           (trial)       (margin)      (islands)     (banks)
=========================  ============  ============  ============  ============
whole                      10 / 5        2 / 6         5 / 6         3 / 1
pin-edge band              10 / 5        1 / 5         4 / 5         3 / 1
middle band, west          0 / 0         0 / 0         0 / 0         0 / 0
middle band, east          0 / 0         1 / 1         1 / 1         0 / 0
column channel             0 / 0         0 / 0         0 / 0         0 / 0
beside the west column     9 / 3         0 / 2         1 / 3         1 / 0
beside the east column     0 / 0         0 / 0         0 / 0         0 / 0
=========================  ============  ============  ============  ============

The top's global route came out at 0 tracks over in each build of this run
whose log was read, all but the dropped fourth attempt above.

The figures against release 1.4 are listed below. Sign-off figures come
from the whole runs, flat ones from the own checks on sign-off's
extraction, and the top's are the changed top's (``rap_top_single``).

=====================================  =========================  ============================
Figure                                 Release 1.4 (run 28),      Run 30, 8.000 ns
                                       8.51 ns
=====================================  =========================  ============================
Setup, slow: rap_group / top           +0.142 / +0.854 ns         +0.180 / +0.290 ns
Hold, fast: rap_group / top            +0.063 / +0.102 ns         +0.026 / +0.113 ns
Flat setup, slow / hold, fast          +0.142 / +0.064 ns         +0.179 / +0.016 ns
Shift setup, slow: rap_group / top     +18.815 / +1.792 ns        +18.595 / +2.654 ns
Clock insertion / skew, slow (flat)    3.252 / 0.334 ns           3.315 / 0.337 ns
Clock insertion / skew, fast (flat)    1.411 / 0.154 ns           1.422 / 0.164 ns
Power: rap_group / top                 15.91 / 72.89 mW           16.95 / 77.75 mW
Energy a cycle: rap_group / top        135.4 / 620.3 pJ           135.6 / 622.0 pJ
IR drop: rap_group / top               0.048% / 0.189%            0.051% / 0.193%
Dies                                   1,338,737 / 6,113,682 um2  the same outlines
Start utilization (partition)          51.5%                      51.6%
Placed, pin-edge / middle band         not compared               60.6% / 66.3%
Budgets, worst setup margin            +0.244 / +0.966 ns         +0.340 / +0.719 ns
(top / partition side)
Budgets, worst hold margin             +0.100 / +0.109 ns         +0.083 / +0.080 ns
Spare islands' power                   0.82 mW                    0.93 mW (0.814 + 0.115)
BLANK ECO cells added / removed        365 / 197                  367 / 175
Metal change: cells, nets rerouted     0 / 0 / 0, 19              0 / 0 / 0, 19
Mutants: rap_group, top, ECO, change   29, 26, 27, 26 of 30       29, 26, 27, 26 of 30
=====================================  =========================  ============================

Both energy figures are within release 1.2's goals (138.7 and 634.8 pJ) as
well as the grade's (142.9 and 653.9 pJ). The masks that differ between the
BLANK ECO's top and the changed top are Metal1 to Metal5 and Via1 to Via4,
once the mask report counted a changed cell on its own layers only
(commit 142c2fc).

6. Other findings
=================

- The first clean test of commit 15083a7 failed the top's placement: the
  partition's slow view held no timing arc, because the three corners' view
  jobs shared one folder of constraint copies and one read a ``func.sdc``
  that another was rewriting. Each corner now writes its own copies
  (commit ae6d967), and the views of run 30 came out byte for byte the same.
- The metal-only change's equivalence test, on the first rebuilt top,
  reported ``reg_rdata[0]`` as its first differing output. The test's old
  form would have failed there, as a later clean run of release 1.4 did; its
  new form takes any output bit of the change's cone.
- The thinnest hold margins are now +0.016 ns flat at the fast corner
  (``map_out``) and +0.026 ns in the partition's sign-off, on the corner
  turn's data inputs, whose macros the read ports' moves clock later.
