.. ===========================================================================
.. 37_short_resets.rst : release 2.3, resets shorter than a period
.. ===========================================================================

===================================================
Run 37: release 2.3, resets shorter than a period
===================================================

Releases 2.1 and 2.2 put the weight store and the top's configuration path
on resets taken at a clock edge, through two flops behind the reset that the
rest of the block takes at once. A reset shorter than a period then ended
before those registers saw it, or in test mode, where the pin is the reset
root, never reached them (design review, F7 to F9). Release 2.3 mends this
at both levels, and both are laid out again. The run was made in
``/var/cache/rap/build40`` on 2026-12-25, from 08:35 to 11:00 UTC, on the
commits from a6ccb6f to edaa954 and daefdb0. Runs 35 and 36 give release 2.2's figures.

1. The mend
===========

Each reset synchronizer (``rap_reset_sync``) also gives its own second
flop's output, the held reset, which the pin clears at once and which is
released two edges after the pin in both modes, so it covers at least one
clock edge for a reset of any width. It drives data inputs only.

* In the top, ``cfg_rst_n`` is the held reset through two flops, where it
  was ``core_rst_n`` through two flops. In test mode ``core_rst_n`` is the
  pin, whose short pulse the flops never sampled.
* The register port's state, counters and capture clear while the held
  reset or ``cfg_rst_n`` is low (``port_rst_n``), so on the first edge of
  any reset and until the configuration stage leaves reset. ``ack_q`` and
  ``rdata_q`` load only while ``port_rst_n`` is high, and the register file
  takes no write or refusal while the held reset is low.
* The sequencer's ``running_q``, ``bank_q``, ``swap_q`` and
  ``swap_tail_q`` take the held reset in their data path.
* In the partition, ``store_rst_n`` is the partition's held reset through
  two flops. With ``test_mode`` high ``in_cfg_valid`` also takes the held
  reset and ``store_rst_n``, so a write that reaches the pins in that reset
  is dropped (section 2).
* ``broadcast_equal`` expects the pin registers cleared after an edge at
  which ``cfg_rst_n`` was low, and it and ``beat_follows_accept`` are
  disabled by the held reset (section 5).

The planted faults ``dropped_request_acts``, ``live_floor_window``,
``long_step_cut_short``, ``marker_not_leading``, ``step_taken_every_dwell``,
``swap_window_open``, ``weight_write_holds_input``,
``withdrawn_write_acked`` and ``write_into_new_bank`` were written again on
the moved lines with the same faults (commit ea815c6). The unused
``swap_during_store.patch``, which no configuration names, already failed
to apply before this release and was left as it was.

2. The unit bench and a fault that the first mend left
======================================================

``rap_reset_pulse_tb`` (test plan, section 12.3) was written from the
interface datasheet alone. It gives 155 cases: a reset before each edge of
an ID read and of a CONTROL write in function and test mode, test-mode pin
resets with STATUS.bank at 1 and inside a swap window, and short resets
against setting writes, with each partition's held setting compared with
the top's register.

.. code-block:: text

   release 2.2 (26179fc)   ERROR: tests/unit/rap_reset_pulse_tb.sv:1073: UNIT FAIL, 182 checks failed
   first mend (a6ccb6f)    ERROR: tests/unit/rap_reset_pulse_tb.sv:1073: UNIT FAIL, 16 checks failed
   release 2.3             unit rap_reset_pulse: UNIT PASS

On release 2.2 it failed 64 cases, among them ``ack_in_acknowledge``,
``broadcast_equal`` and every partition's ``a_take_ready``. On the first
mend it failed four rule 3 cases in test mode: a setting whose access was
made just before a pin reset shorter than a period, with the request
withdrawn, still reached all four partitions on the second edge after the
reset, while the top's register read 0. In test mode the pin clears the
partition's settings at once, but the top's configuration stage and pin
registers clear two edges later, and the partition's first fix gated the
valid bit with ``store_rst_n`` alone, which is low only from the third edge.
The valid bit now also takes the held reset. The bench passed at seeds 1 to
7, and with ``LANES`` set to 1 in a copy of the package (release 2.2 failed
182 checks there too). Eleven copies of the mend with one piece undone or one
reset fault planted were all caught, three only by cases beyond the
datasheet's minimum (test plan, section 12.3).

The register port's unit bench now checks the access state on the first
edge of a reset. On release 2.2 it fails (``FAIL: reset kept the access
state or ack one edge on``).

3. Reset check
==============

``make reset-check`` passes at both levels:

.. code-block:: text

   RESET CHECK PASS: 52 registers in the cone of u_weight_ram.u_macro, none reset by rst_n between edges or through logic, 1 clock gates, 15 register and gate inputs of the last stage moving
   RESET CHECK PASS: 219 registers in the cone of 4 macros over 3 stages, none reset by rst_n between edges or through logic, 0 clock gates, 49 register and gate inputs of the last stage moving

The 49 moving inputs of the top's third stage (4 in release 2.2) are the
held reset's synchronous clears of the register port's and sequencer's
registers and the D pin of ``u_cfg_reset_sync``'s first flop, each a single
bit that takes the reset or not. ``make test-reset-check`` still refuses
release 2.1's top (``RESET CHECK FAIL: 233 faults, 217 of 217 registers``).
Its guard, which checked that the RTL outside the top is release 2.1's, now
also leaves out the reset synchronizer and the partition's input stage,
whose release copies the synthesis takes.

4. Layout
=========

The top's first layout stopped at global route with 17,668 tracks of
overflow, after a placement that missed setup by 7.912 ns on the map
queue's counter loop (``u_map_port.count_q[0]`` to ``count_q[2]``). Global
placement had left the counter's cluster over ``u_group2``, at
(1,384, 1,507) um, and the repair timed it there; legalization then moved
half of its cells to the north mouth and half to the spine, 880 um apart,
and the path crossed between them seven times. Release 2.2's placement had
put the same cluster in the spine by chance. The top now legalizes its
cells before the placed repair (``legalize_before_repair``), and the placed
setup is +1.640 ns. A placement blockage over the rowless channel was tried
first and did not help, since the cells stood over the partition, not in
the channel; it was not kept.

Every partition layout of the new RTL, six in all, then ended with both
corner-turn banks ahead of their macros, by 0.001 to 0.021 ns, although the tree had built them
+0.055 and +0.085 ns behind (slow). The read-port move after global route
had taken the best net within reach even where that still left the bank
outside its window, judged on estimated wires, and after routing no net set
it better. A longer reach (250 um), a second post-route move and a move of
the pin onto its buffer's input net were tried and did not set the banks
inside, and none was kept. A move is now made only where it sets the bank
inside the window; no move was then made on the corner-turn ports, and
every bank ended inside 0 to 0.15 ns. The partition keeps release 2.1's
placement steps.

======================================  ======================  =====================
Figure (flow)                           Release 2.2 (run 35)    Release 2.3 (run 37)
======================================  ======================  =====================
Partition setup / hold, 6_final         +0.103 / +0.053 ns      +0.122 / +0.074 ns
Partition post-route repair             30 added, 41 resized    345 added, 272 resized
Top placed setup                        +0.966 ns               +1.663 ns
Top setup / hold, 6_final               +0.798 / +0.104 ns      +0.975 / +0.060 ns
Global-route overflow, partition / top  5 / 0 tracks            5 / 0 tracks
======================================  ======================  =====================

5. Bench and sign-off
=====================

The first recorded sign-off of the top failed one check: ``fail all:
83.333 % (at least 85), 25 of 30 caught``. The draw on the changed RTL
holds a survivor that only a test-mode reset shorter than a period reaches,
the broadcast's copy of partition 1's valid bit without reset (number 7),
and a new one, ``u_cfg_reset_sync.stage1_q`` stuck at 1 (number 19), which
changes only the latency of the first access after a reset (test plan,
section 6.1). The bench patch ``tb/reset_pulse.patch`` adds a test-mode
pulse of 3 ns in mid-pulse to ``+test=reset``, in the cycle in which the
broadcast holds a beat (test plan, section 12). Sign-off's two-state
simulator samples an assertion's disable at the clock alone, so
``broadcast_equal``, disabled by ``core_rst_n``, failed on the edge after
the pulse on the correct RTL; it and ``beat_follows_accept`` are now
disabled by the held reset (commit edaa954). The check then caught 26 of 30.

Each configuration was then run alone with ``--record`` on 12 cores, the
partition first:

.. code-block:: text

   SIGNOFF PASS rap_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rap_top: 31 passed; not applicable: frozen, rebuilt, record

Both runs rewrote their rows of ``runs/signoff.csv``; the top's last check,
drc, ended 682 s into its run. The top's least hold slack is ``scan_in[17]``
into ``u_register_port.addr_q[1]``, the first flop of its chain, at the
fast corner in both modes (+0.062 ns); the removal of ``rst_n`` at the reset
synchronizer, release 2.2's least, is no longer the worst. Coverage at the
top: 1,149 of 1,151 lines and 482 of 483 branches, the unused state of the
register port missed as before. The twelve bench runs took 41 s.

=================================  ======================  =====================
Figure (sign-off)                  Release 2.2 (run 35)    Release 2.3 (run 37)
=================================  ======================  =====================
Setup, slow, rap_group / top       +0.206 / +0.893 ns      +0.229 / +0.979 ns
Hold, fast, rap_group / top        +0.052 / +0.074 ns      +0.071 / +0.062 ns
Shift setup, slow, top             +2.593 ns               +2.460 ns
Power, rap_group / top with        16.84 / 77.08 mW        17.10 / 78.15 mW
partitions
Energy a cycle                     134.7 / 616.7 pJ        136.8 / 625.2 pJ
IR drop, VDD / VSS, rap_group      0.052% / 0.065%         0.055% / 0.064%
IR drop, VDD / VSS, top            0.193% / 0.195%         0.187% / 0.185%
Mutants, rap_group / top           29 / 26 of 30           29 / 26 of 30
Control mutants, rap_group / top   19 / 18 of 20           19 / 19 of 20
Planted faults                     13 of 13                13 of 13
Cell area, rap_group / top         326,570 / 208,061 um2   328,991 / 205,475 um2
=================================  ======================  =====================

The top's control draw sets aside mutant 107 by sign-off's rules and draws
another in its place, so its survivor in control logic is 96 alone.

6. Own checks
=============

The own checks ran after the first recorded sign-off, one at a time on 8
threads (``build/own_checks.txt``). Sixteen passed at once. ``compare`` and
``test-compare-slip`` stopped in ``make bench-source``: the single-dwell
bench patch appends to the end of the test plan, and a section added there
had moved its last lines (``BENCH-ERROR eco/single/02_single_bench.patch does
not apply``). The test plan's section on the release now comes with the
reset-pulse bench patch, and both checks then passed on the final bench,
with no partition pin differing from release 1.1's in any of the twelve runs.

=================================  ======================  =====================
Figure                             Release 2.2 (run 35)    Release 2.3 (run 37)
=================================  ======================  =====================
Flat setup, slow (sign-off RC)     +0.205 ns               +0.228 ns
Flat hold, fast (sign-off RC)      +0.052 ns               +0.071 ns
Clock insertion, slow / fast       3.243 / 1.445 ns        3.128 / 1.375 ns
Clock skew, slow / fast            0.258 / 0.158 ns        0.270 / 0.136 ns
Sinks                              10,488                  10,488
Capture banks, slow, by mean       +0.011 to +0.086        +0.037 to +0.117
Earliest bank register             -0.009 ns               +0.003 ns (fast)
Budgets met                        64 of 64                64 of 64
Top side, worst setup / hold       +0.202 / +0.092 ns      +0.318 / +0.096 ns
Least pin slew margin              +0.007 ns               +0.004 ns
Spare islands, both levels         0.96 mW                 0.87 mW
Dump end after the last beat,      3,176 / 4,192           3,176 / 4,192
WLOG 0 / 7                         cycles                  cycles
=================================  ======================  =====================

7. Not done
===========

No test covers a short reset during a weight write that the top's register
port issues, or during a dump or map output, ``scan_en`` high, resets
narrower than 1 ns or within 0.5 ns of an edge, or a function-mode short
reset in the sign-off bench. Survivor 19 changes only a latency that the
datasheet leaves free. The partition's post-route repair added 345 cells,
most for hold, where release 2.1's added 30.
