.. ===========================================================================
.. 07_partition_signoff.rst : whole sign-off of the partition
.. ===========================================================================

=====================================
Run 07: whole sign-off of rap_group
=====================================

The partition was rebuilt from an empty build folder (``make
final-rap_group``, RTL frozen at commit 8bb51f9, the same sources as commit
4f483fe) and signed off in full with ``signoff run signoff/rap_group.toml
--record``. The run took 824 s and ended in ``SIGNOFF PASS rap_group``. Its
figures were written to ``runs/signoff.csv``, which later runs compare with.
The verdict follows.

.. code-block:: text

   PASS  lock         2 of 2 items passed        PASS  macros       15 of 15 items passed
   PASS  design       14 of 14 items passed      PASS  constrained  19 of 19 items passed
   PASS  size         2 of 2 items passed        PASS  clocks       10 of 10 items passed
   PASS  placement    3 of 3 items passed        PASS  exceptions   3 of 3 items passed
   PASS  structure    7 of 7 items passed        PASS  sdc          20 of 20 items passed
   PASS  bench        15 of 15 items passed      PASS  gatesim      24 of 24 items passed
   PASS  grid         7 of 7 items passed        PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed        PASS  power        3 of 3 items passed
   PASS  coverage     3 of 3 items passed        PASS  ir           2 of 2 items passed
   PASS  crossings    2 of 2 items passed        PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed        PASS  lvs          12 of 12 items passed
   PASS  parasitics   3 of 3 items passed        PASS  drc          3 of 3 items passed
   PASS  corners      12 of 12 items passed      PASS  rtl          7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   N/A   frozen, rebuilt, levels, goals, faults, record (first record written)
   SIGNOFF PASS rap_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The main figures of the run's report (``build/signoff/rap_group/report.json``)
are listed below.

============================================  ==========================================================
Figure                                        Value
============================================  ==========================================================
Setup, func, slow / typical / fast            +0.323 / +2.103 / +2.448 ns
Hold, func, fast / typical / slow             +0.026 / +0.093 / +0.229 ns
Setup, shift, slow                            +25.011 ns
Worst setup path (slow)                       u_pass_control.pass_first to u_power_ram0 B_DIN[31]
Worst hold path (fast)                        u_beamformer.bf_data[3] to u_turn_ram1 A_DIN[3]
Clock port skew, slow / fast                  0.070 / 0.036 ns (limit 0.5 ns), 2,180 clock pins
Clock slew, typical                           89.8 ps (limit 150 ps)
Worst load, slow                              282.9 fF of 300 fF
Power, workload, typical corner               18.22 mW
Static IR drop, VDD / VSS                     0.042 % / 0.058 % (limit 1.5 %)
Cells, buffers and ties aside                 18,076 (limit 55,500; 37,000 planned)
Die, cell area, wire length                   1,350,378 um2; 332,589 um2; 1.22 m
Line and branch coverage                      100 % (553 lines), 100 % (206 branches)
Mutants                                       28 of 30 caught (1 equivalent, 1 set aside); control 19 of 20
DRC                                           862 rules of the kit's deck, no marker
LVS                                           0 opens, 0 shorts, macros 0 faults at their edges
============================================  ==========================================================

Global routing left 6 tracks over the adjusted capacity (``build/rap_group/
global_route.log``); detailed routing cleared them with no router violation.

The three surviving mutants of this draw (the weight slot's clock inverted
at its gate, a pending setting loaded without a setting write, and a dump
ended when its last beat is offered) are each listed with their reason in
section 6 of the test plan.
