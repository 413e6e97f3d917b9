.. ===========================================================================
.. 31_corner_extraction.rst : the capture-bank miss closed at its cause
.. ===========================================================================

==========================================================
Run 31: each corner timed on its own scale of extraction
==========================================================

Run 30 left one rule of the 125 MHz grade missed: on sign-off's extraction
the capture bank of each partition's ``u_power_ram1`` read port was clocked
0.010 ns before its macro at the slow corner (specification, section 6;
review case G5). This run found the cause in the flow's extraction, changed
the flow there (commit efa3b58), rebuilt both levels and both changes of
the top, and ran all four sign-off configurations and the own checks on
the result. Every bank now stands after its macro on sign-off's
extraction. This is a working build: no clean ``make signoff`` of it has
run yet, so release 2.0 still has no commit.

1. Cause
========

Sign-off extracts a layout once with the kit's rules and the technology
LEF's cut resistances, and reads it at each corner with the capacitance
scaled: its parasitics files carry ``*C_UNIT 1.12 PF`` at the slow corner,
``1 PF`` at the typical and ``0.88 PF`` at the fast (run 30's sign-off
parasitics). The flow extracted with the same rules and cut resistances
but read the nominal file at both corners. The slow corner's clock wires
were therefore 12% lighter in the flow, and the bank offsets that the flow
set (``read_pins_out_of_window`` and ``set_read_clock_parents``) were read
later than sign-off read them.

Run 30's partition, read in one session on its own extraction, first
nominal and then with each corner's copy of the file, gives the bank
offsets below (mean of the bank less the macro's clock pin, ns). The scaled
copies reproduce the flat report on sign-off's extraction to within
0.004 ns, which is the partition clock pin's slew in the top.

====================  ============  ============  ====================
Read port             nominal slow  scaled slow   flat, sign-off slow
====================  ============  ============  ====================
``u_power_ram0``      +0.072        +0.060        +0.064
``u_power_ram1``      +0.011        -0.006        -0.010
``u_turn_ram0``       +0.022        +0.008        +0.009
``u_turn_ram1``       +0.026        +0.012        +0.013
``u_weight_ram``      +0.062        +0.056        +0.055
====================  ============  ============  ====================

The same 12% is most of the 0.2 ns of setup that run 30 had kept in hand
in the partition's post-route repair (``eco_setup_limit`` 0.30).

2. Change (commit efa3b58)
==========================

- Each stage that extracts a routed layout writes the nominal SPEF and
  beside it a copy for the slow and the fast corner, whose ``*C_UNIT``
  carries the corner's scale (``write_corner_parasitics`` in
  ``flow/common/setup.tcl``), and reads each copy into its corner's scenes,
  shift scenes included. That covers the post-route repair, the finish,
  both changes of the top and their records. The partition's timing views
  read their corner's copy, the capture report reads both, and the flat
  checks on the flow's extraction take ``6_final_<corner>.spef``. A missing
  copy fails the stage.
- The post-route repair sets a read port against its bank again, once,
  when its offset stands less than ``sram_bank_margin`` (0.02 ns) inside
  the window at either corner, where it had acted only outside the window.
  The margin covers the clock pin's slew in the top.
- The partition's post-route setup limit returns to 0.10 ns, since the
  slow corner is now read at sign-off's scale; the clock tree and global
  route still estimate nominal wires and keep 0.30 ns.

3. Partition
============

Synthesis, floorplan, placement, the clock tree, global and detailed
routing were run again (their scripts read the changed setup file) and
came out as in run 30: start utilization 51.6%, die 1,539.84 x 869.40 um,
the same global-route overflow (whole 3 / 1 tracks at first route and
after repair, pin-edge band 3 / 1, beside the west column 1 / 0, every
other area 0 / 0). The post-route repair then read, on the scaled copies:

.. code-block:: text

   before, on 5_route               after, on 5_2_eco
   slow setup  +0.041 ns (1 end under 0.10)   +0.106 ns
   fast hold   +0.040 ns                      +0.039 ns
   read ports less than 0.02 ns inside: 3     1

It moved ``clkbuf_leaf_33_clk`` of ``u_power_ram1`` to
``clknet_6_9__f_clk`` and ``u_turn_ram0``'s pin to ``clknet_leaf_50_clk``,
found no net within 150 um that set ``u_turn_ram1`` better, and added 3
cells and resized 3 for setup and slew (19 nets rerouted, no router or
antenna violation). The +0.106 ns end at the slow corner is a recovery
check from the reset synchronizer into ``u_corner_turn``. Bank offsets on
the finished partition (flow's extraction at each corner's scale; the
flat report on sign-off's extraction is in section 6):

.. code-block:: text

   read port                 slow mean   slow earliest   fast mean
   u_power_ram0              +0.036      +0.024          +0.043
   u_power_ram1              +0.032      +0.010          +0.040
   u_turn_ram0               +0.012      +0.002          +0.026
   u_turn_ram1               +0.055      +0.038          +0.041
   u_weight_ram              +0.056      +0.001          +0.042

Sign-off (``signoff run signoff/rap_group.toml --record``): ``SIGNOFF
PASS``, 29 passed; setup +0.180 ns, hold +0.023 ns, 135.5 pJ a cycle
(16.94 mW), IR drop 0.051%, mutants 29 of 30, coverage 100%. The groups at
the slow corner (``scripts/records/path_groups.py`` on sign-off's endpoint
list):

.. code-block:: text

   MAC lanes (u_beamformer)                 1073     0    0.000    +0.180  u_beamformer.lane_weight_q[12]$_DFFE_PP0P_/Q -> u_beamformer.dot_re_q[25]$_DFFE_PP0P_/D
   SRAM read u_power_ram1                     32     0    0.000    +0.424  u_power_ram1.u_macro/A_DOUT[29] -> u_integrator.ram1_rdata_q[29]$_DFF_PP0_/D
   SRAM read u_power_ram0                     32     0    0.000    +0.443  u_power_ram0.u_macro/A_DOUT[20] -> u_integrator.ram0_rdata_q[20]$_DFF_PP0_/D
   SRAM inputs u_power_ram0                   54     0    0.000    +0.481  u_pass_control.pass_first$_DFFE_PP0P_/Q -> u_power_ram0.u_macro/B_DIN[31]
   SRAM read u_turn_ram0                      64     0    0.000    +0.515  u_turn_ram0.u_macro/A_DOUT[33] -> u_corner_turn.ram0_rdata_q[33]$_DFF_PP0_/D
   SRAM inputs u_power_ram1                   54     0    0.000    +0.522  u_pass_control.pass_first$_DFFE_PP0P_/Q -> u_power_ram1.u_macro/B_DIN[31]
   power stage (u_power_stage)               364     0    0.000    +0.544  u_power_stage.low_low_i_q[0]$_DFF_PP0_/Q -> u_power_stage.square_sum_q[38]$_DFF_PP0_/D
   SRAM read u_turn_ram1                      64     0    0.000    +0.581  u_turn_ram1.u_macro/A_DOUT[2] -> u_corner_turn.ram1_rdata_q[2]$_DFF_PP0_/D
   correlator (u_compressor)                1471     0    0.000    +0.675  u_compressor.tap_negate_q[5]$_DFF_PP0_/Q -> u_compressor.group_q_q[34]$_DFF_PP0_/D

Each macro's read slack at each corner (``scripts/records/sram_reads.py``
on the partition's sign-off timing), worst over its capture bank:

.. code-block:: text

   macro                   fast setup         fast hold        slow setup         slow hold         typ setup          typ hold
   u_power_ram0          +5.097 ( 32)      +2.197 ( 32)      +0.443 ( 32)      +6.161 ( 32)      +3.420 ( 32)      +3.639 ( 32)
   u_power_ram1          +5.092 ( 32)      +2.198 ( 32)      +0.424 ( 32)      +6.149 ( 32)      +3.410 ( 32)      +3.634 ( 32)
   u_turn_ram0           +5.104 ( 64)      +2.183 ( 64)      +0.515 ( 64)      +6.086 ( 64)      +3.455 ( 64)      +3.601 ( 64)
   u_turn_ram1           +5.125 ( 64)      +2.160 ( 64)      +0.581 ( 64)      +6.019 ( 64)      +3.494 ( 64)      +3.560 ( 64)
   u_weight_ram          +5.615 (192)      +1.717 (192)      +1.875 (192)      +4.797 (192)      +4.264 (192)      +2.840 (192)

4. Top
======

The partition's slow timing view changed with its extraction, and the
top's synthesis, which reads it, gave a different netlist: 7,628 logic
cells without buffers and ties (131,395 um2), against 7,784 (132,038 um2)
in run 30, with the same 1,613 flip-flops and one clock gate. The top was built from it through every stage:
global-route overflow 1 track at first route and after repair (limit 10),
no router or antenna violation after detailed routing; the post-route
repair, on the scaled copies, added 4 cells and resized 5 for slew and
capacitance. The flow's final figures were setup +0.932 ns and hold
+0.100 ns. Sign-off (``signoff/rap_top.toml --record``): ``SIGNOFF PASS``,
31 passed; setup +0.981 ns, hold +0.095 ns, 621.3 pJ a cycle (77.66 mW)
with the partitions, IR drop 0.203%, mutants 26 of 30.

5. The two changes of the top
=============================

BLANK ECO (``make eco-frozen-list`` then ``make eco``): the cone patch
added 32 registers, 301 gates and rewired 268 gate inputs; the stage added
376 cells and removed 190 dead gates, with 679 nets rerouted and no router
or antenna violation. ``signoff/rap_top_eco.toml``'s frozen list of 190
removed cells was written again. Sign-off: ``SIGNOFF PASS``, 32 passed;
setup +0.500 ns, hold +0.033 ns, 622.8 pJ a cycle, mutants 27 of 30.

Single-dwell metal-only change (``make metal-eco``): the top's synthesis
renamed the signals that the edit list names, so
``flow/eco/single_edits.txt`` was written again. Each signal was found in
the BLANK ECO's rebuilt top by its function over the same registers and
ports as in run 30 (``flow/eco/cone_patch.py``'s signatures), and each
driver and moved pin stands in the same gate structure. Four edit lists
were routed:

1. Run 30's cells (two NAND2 and the o21ai as the load multiplexer, two
   NOR2, the a21oi and an inverter): 2 router violations, a Metal1 spacing
   at the second NOR2's inputs (x = 1,005.8 um) and a Metal2 short at the
   a21oi's A1 with a released wire of ``wdata_q[7]``.
2. As 1, with the NOR2's and the a21oi's inputs swapped: the same 2, with
   the other nets.
3. As 2, with the NOR2s' roles swapped and read bit 1 by the mux2: 1, the
   same spacing at the second NOR2's inputs.
4. The mux2 as the load multiplexer, the o21ai with B1 tied high as the
   clear's NOR2, one NOR2, and two NAND2 and an inverter for read bit 1:
   no violation.

The fourth touches 17 nets, 18 with the register's new name (goal at most
19), and adds, removes and moves no cell. The change's equivalence run
proves the changed top equal to the patched RTL in both modes, the test
that the released top is refused passes (refused at ``reg_rdata[1]``,
within the change's cone of 84 output bits), and the single-dwell
four-state check passes (12,834 cycles). Sign-off
(``signoff/rap_top_single.toml --record``): ``SIGNOFF PASS``, 32 passed;
setup +0.501 ns, hold +0.033 ns, 622.8 pJ a cycle, 18 nets rerouted,
mutants 26 of 30.

6. Own checks
=============

``make -k signoff`` with the four sign-off runs above taken as made ran
every own check on run 31's layouts: 34 of 34 passed
(``build/own_checks.txt``). The figures that the README gives:

- Flat timing on sign-off's extraction (both levels' netlists): setup
  +0.179 ns at the slow corner and hold +0.023 ns at the fast, at the top,
  the BLANK ECO's top and the changed top. On the flow's extraction at each
  corner's scale the top gives +0.106 ns (the partition's recovery end)
  and +0.039 ns.
- Flat clock report on sign-off's extraction, changed top: 10,477 sinks,
  insertion 3.459 ns slow and 1.456 ns fast, skew 0.355 ns and 0.122 ns.
  Every capture bank stands after its macro; at the slow corner, with the
  earliest register, the mean and the latest register of each bank (ns,
  ``u_group0``; the four copies agree):

  .. code-block:: text

     read port          slow earliest   slow mean   slow latest   fast mean
     u_power_ram0       +0.025          +0.037      +0.053        +0.044
     u_power_ram1       +0.011          +0.034      +0.063        +0.041
     u_turn_ram0        -0.001          +0.010      +0.022        +0.025
     u_turn_ram1        +0.036          +0.054      +0.068        +0.041
     u_weight_ram       +0.001          +0.055      +0.112        +0.041

- Partition budgets from the changed top (``make single-budgets``, also
  the source of ``doc/budgets.rst``): all 64 rows met by both sides; worst
  setup margin +0.213 ns on the top's side (``bc_*``) and +0.719 ns on the
  partition's (``pw_valid``); worst hold margin +0.095 ns (``scan_in``)
  and +0.080 ns (``rst_n``); every one of 1,824 pin figures within the
  partition's, least slew margin +0.007 ns (``clk``, fast corner).
- Scan shift in simulation through every chain: the partition's 4 chains
  and the changed top's 20 (10,449 scan flops). Four-state checks pass on
  the synthesized top and the changed top.
- Strict antenna deck on the merged GDS of the top and of the BLANK ECO's
  top: no marker. The metal-only change's masks differ on Metal1 to
  Metal5 and Via1 to Via4.
- The spare islands draw 0.94 mW on the workload (0.815 mW in the four
  partitions, 0.120 mW in the top; ``make spare-power``).

7. What is open
===============

- No clean ``make signoff`` and ``make handoff`` of this build has run, so
  release 2.0 has no commit and no hand-off set at 8.000 ns. The README's
  targets table gives this run's figures.
- The bank offsets are thin at two ports: ``u_turn_ram0``'s mean stands
  +0.012 ns after its macro and ``u_weight_ram``'s earliest register
  +0.001 ns at the slow corner on the flow's extraction. The rule holds
  the mean; no port reached the repair's 0.02 ns margin but through the
  one move that the repair allows.
