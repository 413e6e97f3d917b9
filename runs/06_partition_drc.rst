.. ===========================================================================
.. 06_partition_drc.rst : Metal1 spacing at the SRAM edges
.. ===========================================================================

=========================================
Run 06: partition DRC at the SRAM edges
=========================================

The first whole sign-off of ``rap_group`` (before commit 12794de) failed
the kit's deck on two markers of rule M1.e (0.22 um between Metal1 lines
when one is wider than 0.15 um over a run of more than 1 um):

.. code-block:: text

   fail rule/M1.e: 2 of '5.16. M1.e Min. space of Metal1 lines ...' at
        (709.59, 667.62) in rap_group, (772.92, 667.62) in rap_group

Both edge pairs lay between a routed Metal1 wire at y = 667.72 um and the
top edge of the weight memory at y = 667.52 um. The macro's drawn Metal1 is
wide up to its edge, while its abstract gives only a plain obstruction, so
the router kept the 0.18 um spacing of narrow lines. A 0.3 um Metal1
keep-out ring now surrounds each SRAM; the halos hold no rows, so the ring
costs nothing.

The changed placement exposed three further faults, each mended in the same
commit (the commit after 12794de):

==============================================  ==================================  ===========================
Fault                                           Cause                               Fix
==============================================  ==================================  ===========================
One router marker at pin cfg_data[22],          a via landing half off a 0.9 um     pins 1.5 um long
kept through three reroutes                     Metal4 pin
77 antenna violations after detailed route,     trunks laid on another layer than   antenna rounds after
0 on global routes                              global route chose                  detailed route
Setup -0.217 ns, 9 slew misses of 3.2 ns        settings unit in the pin-edge band  settings in the middle
                                                while only the middle band reads    band
                                                its dwell sets
Load 309 fF on a beamformer output register     20% margin too small after          30% margin
(limit 300)                                     detailed route
==============================================  ==================================  ===========================

The sign-off slack, electrical, clocks, routing and antenna checks of the
result all pass (``build/signoff_group_quick``):

==========================  ==========  ==========
Figure                      Before      After
==========================  ==========  ==========
Setup, slow corner          +0.456 ns   +0.323 ns
Hold, fast corner           +0.053 ns   +0.026 ns
Clock skew                  0.111 ns    0.134 ns
M1.e markers                2           not yet run
==========================  ==========  ==========

The deck itself was not rerun in this attempt; the next whole sign-off
gives its verdict.
