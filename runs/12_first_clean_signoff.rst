.. ===========================================================================
.. 12_first_clean_signoff.rst : first make signoff from a clean checkout
.. ===========================================================================

=================================================
Run 12: first ``make signoff`` from a clean clone
=================================================

``make -j 2 signoff THREADS=6`` was run once in a fresh clone of commit
de27135 with an empty build folder. It rebuilt both levels from the RTL,
with the post-route repair stage, the budgets changed after the routed
top's measurement (pw_valid 5.2 ns, pw_ready 2.3 ns, the top's loads on the
partition's outputs) and the dump clock gate centred on its registers. It
did not pass, and each miss was fixed at its cause before the next run.

1. Results
==========

The flow reached GDS at both levels in about 1.5 minutes, and every own
check on the flow's extraction passed. The results of the sign-off runs are
listed below.

====================  ==============  ===========================================================
Run                   Wall time       Result
====================  ==============  ===========================================================
rap_group sign-off    915 s           FAIL: slack and electrical, 27 checks passed
rap_top sign-off      783 s           FAIL: 17 checks could not run, 12 passed
Own checks, flow RC   612 s           all 9 passed (strict antennas 561 s)
Flat checks, sign-    0 s             not run, since both levels must have passed
off RC
====================  ==============  ===========================================================

The partition's two misses were these lines of its report.

.. code-block:: text

   hold/func/fast_1p32V_m40C   -0.022 ns (at least 0), u_beamformer.bf_data[1]$_DFFE_PP0P_/Q
                               to u_turn_ram1.u_macro/A_DIN[1]; 1 of 4870 endpoints miss
   capacitance/func/slow_1p08V_125C   1 pins over; worst u_beamformer.bf_data[4]$_DFFE_PP0P_/Q
                               302.4 fF (at most 300)

The same two appeared in shift mode. At the top every timing check stopped
with ``there is no file build/rap_group/rap_group_typ.lib``.

2. Causes and fixes
===================

Neither partition miss was seen by the flow, whose routed timing gave hold
+0.044 ns and no capacitance violation. The flow sources the platform's
wire values before every timing step, and those set the resistance of Via1
to TopVia2 in the database to a thousandth of an ohm. Every extraction of
the flow therefore took the vias as free, where the kit's technology LEF
and sign-off give 20 ohms a cut on Via1 to Via4. Summed over a net, the
resistance that sign-off extracted was a median 6.2 times the flow's.
Commit 9305545 restores the LEF's cut resistances after the platform's
values in every stage. On the rebuilt partition the post-route repair then
saw both misses (hold -0.006 ns, one capacitance violation) and mended them.

Sign-off's extraction also reads up to 7% more capacitance on a net than
the flow's (median 0.98 of it, 4,438 nets over 10 fF compared). The
post-route repair now fixes any net within 10% of a slew or capacitance
limit, which added 43 cells, resized 5 and routed 89 nets again on the
rebuilt partition.

The top's sign-off reads the partition's view at every corner, but
``make signoff`` asked only for the slow and fast views, which the top's
layout needs. Commit 3142ce1 makes the top's sign-off depend on every view
of its partitions. The same commit mends the scan check's bad-input case,
which looked for the reset bypass multiplexer directly on the
synchronizer's net and failed once repair put a buffer there.

3. Figures before and after
===========================

The flow's routed figures of the partition before and after the fixes are
listed below (``build/rap_group/eco_report.txt`` and ``finish.log``).

==================================  ===================  ===================
Figure                              de27135              9305545
==================================  ===================  ===================
Setup, slow, after routing          +0.525 ns            +0.538 ns
Hold, fast, after routing           +0.044 ns            -0.006 ns
Capacitance violations, routed      0                    1
Cells changed by the repair stage   none                 43 added, 5 resized
Setup and hold, end of the flow     +0.525, +0.044 ns    +0.538, +0.094 ns
==================================  ===================  ===================
