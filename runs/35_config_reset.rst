.. ===========================================================================
.. 35_config_reset.rst : release 2.2, the configuration path's reset
.. ===========================================================================

==========================================================
Run 35: release 2.2, the top's configuration path's reset
==========================================================

Release 2.1's top cleared the registers on the partitions' configuration
pins, its configuration stage and the register port's access
asynchronously with the synchronized reset. A reset asserted while a weight
write crossed a partition's pins could reach the partition's pin registers
inside their setup or hold window, so that the partition took the write in
part and its weight store wrote a weight that the host had not written
(design review, F6). Release 2.2 mends it in the top's RTL alone, and only
the top is laid out again. The run was made in ``/var/cache/rap/build40`` on
2026-12-25, from 04:15 to 06:10 UTC, on the commits from bf0955e to
b41f55f. Run 34 rebuilt run 33's layouts byte for byte, so run 33's
figures below are release 2.1's.

1. The mend
===========

The top's configuration path takes ``cfg_rst_n``, the synchronized reset
through two more flops without reset (``u_cfg_reset_sync``), so it is
asserted and released at a clock edge. It reaches, as a synchronous reset,
the register port's state, store counter, withdrawal flag and capture
registers, the register file's configuration stage and the 132 registers of
the broadcast's configuration copies. The register port's request
synchronizer has no reset. ``reg_ack`` is a register of its own, cleared
asynchronously, and is high exactly in ACKNOWLEDGE (assertion
``ack_in_acknowledge``). The sequencer's ``running_q``, ``bank_q``,
``swap_q`` and ``swap_tail_q``, with which the register file refuses weight
writes, take the synchronized reset in their data path, at the first clock
edge of a reset. Every port that they reach leaves from a register that
the reset still clears asynchronously.

2. A trial that was not kept
============================

The first version of the mend left the sequencer's registers as they were
and gave the register file copies of ``running_q``, ``bank_q`` and
``swap_q`` that loaded as they do but took the reset at a clock edge.
Sign-off's function checks on it (bench, coverage, mutants, faults, 8
threads) failed the mutant check: 25 of 30 caught, against at least 85%.
The new survivor, number 3 of that draw, held ``stop_idle`` at 0 in
``running_q``'s logic. STATUS.running then read the copy, which still
stopped, and the original's stop moved only the first beat after a later
enable by one cycle. The copies duplicated state and hid the original from
every register read, so the mend was made in the registers themselves
instead. On the committed RTL the function checks passed in 524 s on 8
threads: 26 of 30 and 18 of 20 mutants caught, with the survivors of test
plan section 6.1, and 13 of 13 planted faults.

3. Reset check
==============

``make reset-check`` traces the top three register stages back from the
partitions' ``cfg_valid``, ``cfg_addr`` and ``cfg_data`` pins, on each
level's synthesized netlist with ``scan_en`` and ``test_mode`` held at 0:

.. code-block:: text

   stage 1: cone: 132 registers, 0 logic cells      132  RESET_B from tied 1 [u_broadcast], 0 refused
   stage 2: cone: 37 registers, 317 logic cells      37  RESET_B from tied 1 [u_cfg_reset_sync, u_registers], 0 refused
   stage 3: cone: 50 registers, 134 logic cells      50  RESET_B from tied 1 [u_cfg_reset_sync, u_register_port, u_sequencer], 0 refused
   RESET CHECK PASS: 219 registers in the cone of 4 macros over 3 stages, none reset by rst_n between edges or through logic, 0 clock gates, 4 register and gate inputs of the last stage moving

The four inputs of the last stage that move with ``rst_n`` are the
synchronous resets of the sequencer's registers and the D pin of the
configuration reset synchronizer's first flop, each a single bit that
takes the reset or not. ``make test-reset-check`` synthesized release
2.1's top from commit 72483c9 with today's script and views (the
partition's RTL is the same at both commits) and the check refused it:

.. code-block:: text

   stage 1:    132  RESET_B from flip-flop u_reset_sync.stage2_q$_DFF_PN0_ through 1 buffers/inverters [u_broadcast], 132 refused
   stage 2:     36  RESET_B from flip-flop u_reset_sync.stage2_q$_DFF_PN0_ through 1 buffers/inverters [u_registers], 36 refused
   stage 3:     49  RESET_B from flip-flop u_reset_sync.stage2_q$_DFF_PN0_ through 1 buffers/inverters [u_register_port, u_sequencer], 49 refused
   FAIL: u_group0 cfg_addr: 8 bits move with rst_n between edges (rst_n > u_reset_sync.stage2_q$_DFF_PN0_ RESET_B > sg13g2_mux2_1 > u_broadcast.g_copy[0].cfg_addr_q[7]$_DFFE_PP0P_ RESET_B)
   RESET CHECK FAIL: 233 faults, 217 of 217 registers in the cone of 4 macros over 3 stages reset by rst_n between edges or through logic, 49 register and gate inputs of the last stage moving

The trial of section 2 passed the check as well, with the copies in stage
3. The partition's check is as in release 2.1 (52 registers, 15 read-side
inputs moving, reported). No simulation covers the fault: without delays
a clear lands either before an edge or after it.

4. Layout
=========

The partition's stages were not redone: its layout, GDS (SHA-256
``94fd2b9d``) and views are release 2.1's. The top's layout first stopped in
the post-route repair: ``FLOW-ERROR the repair still changed cells in round
4``. Every net kept the repair's 15% margins (least slew 0.298 of its limit,
capacitance 0.726), and every scene met its setup and hold limits, yet the
design repair buffered the north branch of the reset tree against coupling
in each round (``net4592`` before the first, then the net of each new
buffer, estimated to move by 0.70 to 0.80 of the supply), and a trial with
ten rounds still changed cells in the tenth. The stage now calls the design
repair at the top only in a round that a broken limit or a net inside the
margin needs (commit 8c1bf94). An experiment with that rule for the
partition too changed its layout, since there the repair's coupling rule
resized the driver of ``u_weight_ram``'s A_WEN in a third round, so the
partition keeps the repair in every round. The top then kept its routed
layout, and its layout stages took 30 s on 6 threads.

========================  ======================  =====================
Figure (flow)             Release 2.1 (run 33)    Release 2.2 (run 35)
========================  ======================  =====================
Setup, slow, 6_final      +0.729 ns               +0.798 ns
Hold, fast, 6_final       +0.096 ns               +0.104 ns
Post-route repair         3 cells added,          none needed
                          2 resized
========================  ======================  =====================

5. Sign-off
===========

Each configuration was run alone with ``--record`` on 12 cores, the
partition first:

.. code-block:: text

   SIGNOFF PASS rap_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rap_top: 31 passed; not applicable: frozen, rebuilt, record
   rap_top: setup_slack_ns=0.89317 hold_slack_ns=0.074181 power_mw=77.082 energy_pj=616.66 synth_cells=8350 cell_area_um2=2.0806e+05

The partition's run took 549 s and wrote the same figures as run 33, so
``runs/signoff.csv`` is unchanged in its rows; the top's took 859 s and
rewrote its 16 rows. The top's least hold slack is the removal of
``rst_n`` at ``u_reset_sync.stage1_q`` in shift mode at the fast corner
(+0.074 ns, against +0.338 ns in release 2.1), since the pin's net lost
most of its asynchronous loads; in function the least hold slack is
+0.121 ns. Coverage at the top: 99.83% of lines and 99.79% of branches.
Static IR drop at the top with the partitions' power: 2.32 mV (0.193%) on
VDD and 2.34 mV (0.195%) on VSS. The twelve bench runs took 40 s in the
function checks' count on the committed RTL and 52 s in the whole run,
which shared the machine with some of the own checks.

6. Own checks
=============

All 18 passed (``build/own_checks.txt``), in 1,049 s on 8 threads. The
scan shift check first failed on the top: ``58 reset net checks failed``.
The layout's repair had put buffers behind the tie cells that hold the new
flops' RESET_B pins, and the check took those nets for reset nets. Buffers
of a tie-high net now count as tied (commit b41f55f); the check then passed
with 9,765 resets on 1,801 nets watched, and ``make test-scan-shift`` still
refused its four faults, among them the two reset bypass faults.

=================================  ======================  =====================
Figure                             Release 2.1 (run 33)    Release 2.2 (run 35)
=================================  ======================  =====================
Flat setup, slow (sign-off RC)     +0.205 ns               +0.205 ns
Flat hold, fast (sign-off RC)      +0.041 ns               +0.052 ns
Clock insertion, slow / fast       3.241 / 1.444 ns        3.243 / 1.445 ns
Clock skew, slow / fast            0.263 / 0.151 ns        0.258 / 0.158 ns
Sinks                              10,486                  10,488
Capture banks, slow, by mean       +0.011 to +0.086        +0.011 to +0.086
Earliest bank register, slow       -0.009 ns               -0.009 ns
Budgets met                        64 of 64                64 of 64
Top side, worst setup / hold       +0.167 / +0.096 ns      +0.202 / +0.092 ns
Least pin slew margin              +0.007 ns               +0.007 ns
Spare islands, both levels         0.96 mW                 0.96 mW
Dump end after the last beat,      3,176 / 4,192           3,176 / 4,192
WLOG 0 / 7                         cycles                  cycles
=================================  ======================  =====================

The CI replica of commit c07bd3a stopped first on the stamp of release 2.1's
synthesis, which hashed the partition's views before a clean build had made
them (mended in commit 04184db), and on 04184db failed in the register
port's unit bench (``FAIL: watchdog``), which left the new ``cfg_rst_n``
port open, and whose reset case checked the access state 0.1 ns after the
reset. The bench now makes ``cfg_rst_n`` as the top does and checks
``reg_ack`` at once and the access state by the third clock edge (commit
44722b2); with ``cfg_rst_n`` held high it fails (``reset kept the access
state or ack three edges on``, ``request after reset not served once``), and
on the mended port it passes.

7. Not done
===========

The port-fix cases and this change were not run at LANES = 1. The
coupling estimates on the top's reset nets are the router's own, no
sign-off check measures crosstalk, and they were neither checked nor
mended.
