.. ===========================================================================
.. 33_port_fixes.rst : release 2.1, five port faults mended and laid out
.. ===========================================================================

=====================================================
Run 33: release 2.1, the port fixes laid out once
=====================================================

Release 2.0 had five faults at the top's ports, each breaking a rule of the
interface datasheet, the specification or the requirements on legal input.
All five were in the RTL. They were mended in one change, and both levels
were laid out again from ``rtl/``, which now holds the BLANK and
single-dwell changes too, so the design has no ECO stage and no metal-only
change. The run was made in ``/var/cache/rap/build40`` on 2026-12-25.

1. Faults and fixes
===================

=====  ==========================================  ==========================================
Fault  Cause                                       Fix
=====  ==========================================  ==========================================
1      ``rap_sequencer`` loaded ``step_dwells_q``  Loaded only when the dwell count in the
       from STEP at every dwell's first beat       step is 0, at a step's first dwell
2      ``weight_hold`` kept the first beat of a    Hold removed; a store accepted up to the
       step's last vector out from a weight        swap edge ends within 17 cycles, and the
       write's capture until its store ended       new bank is first read at least 28 cycles
                                                   after the swap
3      ``swap_without_write`` assumed that the     Removed with the hold
       hold stopped every swap near a write
4      The collector raised ``pw_ready`` only      ``pw_ready`` stays high after a taken
       from low, and the integrator drops          step and waits for the next offer, with
       ``pw_valid`` for a cycle after each beat    the map room checked again
5      The weight store's registers that form      They take a reset asserted at a clock
       the weight SRAM's inputs were cleared       edge (``store_rst_n``, two flops after
       asynchronously                              the partition's reset); the payload clears
                                                   through its gate, ``in_cfg_valid`` has no
                                                   reset
=====  ==========================================  ==========================================

Each fault has a test that fails on the RTL before the fix (commit 3c00476,
release 2.0's RTL with BLANK and single-dwell folded in) and passes after it.
The top bench's cases run inside four of the twelve runs, since sign-off
refused a thirteenth (``fail bench/runs: 13 runs (at most 12)``). The
failures before the fix were:

.. code-block:: text

   settings: BENCH FAIL read 0x0002 gave 0x00000007, expected 0x00000001 under mask 0xfffffffb (test settings, cycle 83709, command 596)
   swap:     BENCH FAIL beat 20464 (element 0, gate 255) waited 3 cycles inside a pulse (test swap, cycle 54847, command 550)
   weights:  %Error: rap_sequencer.sv:292: Assertion failed in rap_tb.dut.u_sequencer.swap_without_write
   disable:  BENCH FAIL map 16: the log beats of local beam 0 took 767 cycles, over 512 at one gate step every 2 cycles
   unit rap_weight_reset: weight macro A_WEN changed at 20168.700 ns, 4.255 ns after the rising edge
                          trial 4: ... reset at 0.50 of macro write cycle 2: weight reads 34b671, neither the old 34901b nor the new 7fb671
   reset-check: RESET CHECK FAIL: 58 faults, 52 of 52 registers in the cone of u_weight_ram.u_macro reset by rst_n between edges or through logic

After the fix every run passes. The timed dumps end 3,176 and 4,192 cycles
after the dwell's last beat at WLOG 0 and 7 (limits 3,256 and 4,272), the
reset bench sees 2,408 macro input changes, none between clock edges, and
no torn weight in 36 trials, and the reset check finds all 52 registers of
the cone with their reset pin tied. The rate check no longer excuses a beat
after register traffic; it still excuses a pulse's first beat, the hold-off
case that section 3.2 of the datasheet keeps.

The first layout with fix 5 left ``in_cfg_valid`` on the asynchronous
clear; the reset check reported it as a note (4 D inputs of the store from
``u_input.in_cfg_valid``), and the bit now follows its pin without a reset.
The four-state check then failed once (``sample_ready is high in reset``):
its mid-traffic reset fell on the falling edge at which it also checks, and
read the output before the asynchronous clear in the same time step. The
reset now falls 1 ns after that edge.

2. Layout and sign-off
======================

Both levels were built with ``THREADS=8``. The layout stages took 61 s for
the partition and 34 s for the top. The partition's global route left 5
tracks of overflow in the pin-edge band (limit 10 an area), the top's none.
The post-route repair added 7 cells and resized 31 in the partition. Each
sign-off ran alone with ``--record`` on 12 cores.

.. code-block:: text

   SIGNOFF PASS rap_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rap_top: 31 passed; not applicable: frozen, rebuilt, record

=============================================  ====================  ====================
Figure                                         Release 2.0 (run 31)  Release 2.1 (run 33)
=============================================  ====================  ====================
Setup, slow, rap_group / top handed off        +0.180 / +0.501 ns    +0.206 / +0.711 ns
Hold, fast, rap_group / top handed off         +0.023 / +0.033 ns    +0.052 / +0.109 ns
Flat setup / hold, sign-off's extraction       +0.179 / +0.023 ns    +0.205 / +0.041 ns
Clock insertion / skew, slow (flat)            3.459 / 0.355 ns      3.241 / 0.263 ns
Clock insertion / skew, fast (flat)            1.456 / 0.122 ns      1.444 / 0.151 ns
Sinks                                          10,477                10,486
Capture banks, slow, mean offset               +0.010 to +0.055 ns   +0.011 to +0.086 ns
Earliest single bank register, slow            -0.001 ns             -0.009 ns
Energy a cycle, rap_group / block              135.5 / 622.8 pJ      134.7 / 616.8 pJ
IR drop on VDD, rap_group / top                0.051% / 0.195%       0.052% / 0.196%
Budgets met / worst setup margin, top side     64 of 64, +0.213 ns   64 of 64, +0.167 ns
Spare islands' power                           0.94 mW               0.96 mW
Mutants, rap_group / rap_top                   29 / 26 of 30         29 / 26 of 30
Planted faults caught                          8 of 8 and 2 of 2     13 of 13
=============================================  ====================  ====================

Both sign-offs wrote their figures to ``runs/signoff.csv``. The rows of
``rap_top_eco`` and ``rap_top_single`` there are run 31's and belong to
release 2.0's configurations, which run at commit 199ca4a.

3. Own checks
=============

Every own check of ``make signoff`` passed on these layouts, run one by one
while the sign-offs ran: scan shift (20 top chains, 4 partition chains),
four-state on the RTL and the netlist, flat timing and clock tree on the
flow's and on sign-off's extraction, the strict antenna deck on the top's
merged GDS (no marker), the floorplan and chain-end rules with their
refusals, the feed points, ``make compare`` over the 12 runs of each level
with the one-cycle slip refused, the reset check with its four refusals,
``make budgets`` and its refusals, and the six unit benches with the
front-end bench's open-gate mutant refused.

4. Not done or open
===================

- The capture bank rule, read one register at a time, misses by up to
  0.009 ns (``u_turn_ram1``'s and ``u_power_ram1``'s earliest registers).
  The own check holds each bank's mean, which stands after its macro.
- The port-fix cases were run at LANES = 2 only.
- A write in flight on the partition's configuration pins when the reset
  falls can still be taken in part, since the top's configuration registers
  clear asynchronously. This was found by reasoning and has no test.
- The top's twelve runs took 41 s in sign-off's count, over its 40 s.
