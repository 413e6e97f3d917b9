.. ===========================================================================
.. 09_own_checks.rst : the project's own checks on the signed-off layouts
.. ===========================================================================

==========================================
Run 09: own checks on the signed-off GDS
==========================================

The project's own checks were run on the layouts of runs 07 and 08 (RTL of
commit 8bb51f9). They measure what sign-off does not: the flat timing and
clock tree across both levels, the scan chains, the four-state reset, and
antennas on the nets into the partitions. Each check was also seen to
refuse a bad input (``make test-checks``). The commands are listed below.

.. code-block:: text

   make scan-shift four-state              # scan shift at both levels, four-state RTL and netlist
   make flat-timing clock-tree-report      # flat, on the flow's extraction
   make checks-signoff-rc                  # flat, on sign-off's extraction of runs 07 and 08
   make antenna-strict test-antenna-strict # stricter antenna deck on the top's merged GDS

Flat timing reads the top's routed netlist with the four copies of the
partition's routed netlist, each with its own parasitics, and propagated
clocks (``scripts/flat_timing.tcl``). The figures with each extraction are
listed below.

=====================================  ==========================  ==========================
Figure                                 Flow's extraction           Sign-off's extraction
=====================================  ==========================  ==========================
Setup, slow corner                     +0.397 ns                   +0.322 ns
Setup across the partition edge, slow  +2.160 ns                   +1.626 ns
Hold, fast corner                      +0.052 ns                   +0.026 ns
Hold across the partition edge, fast   +0.140 ns                   +0.139 ns
Failing endpoints, either corner       0                           0
Clock insertion, slow / fast           3.027 / 1.309 ns            3.172 / 1.379 ns
Clock skew, all 10,333 sinks, slow     0.155 ns                    0.182 ns
Clock skew, fast                       0.063 ns                    0.102 ns
=====================================  ==========================  ==========================

The report at the slow corner on sign-off's extraction begins as follows
(``build/checks_signoff_rc/flat_timing/slow.txt``).

.. code-block:: text

   Flat timing of rap_top with 4 copies of rap_group, corner slow

     rap_top netlist      build/rap_top/6_final.v
     rap_top parasitics   build/signoff/rap_top/parasitics/slow_1p08V_125C.spef
     rap_group netlist    build/rap_group/6_final.v
     rap_group parasitics build/signoff/rap_group/parasitics/slow_1p08V_125C.spef
     clocks              propagated

   setup worst slack (ns)                  0.322
   setup total negative (ns)               0.000
   setup failing endpoints                     0
   hold worst slack (ns)                   0.251
   hold total negative (ns)                0.000
   hold failing endpoints                      0
   boundary setup worst (ns)               1.626
   boundary hold worst (ns)                0.430
   drivers without parasitics                  0

The requirements allow an insertion delay of 5.1 ns and a skew of 0.7 ns.
The clock tree report of the flow's extraction gives the spread of each
class of sinks at the slow corner, as follows.

.. code-block:: text

   class                       sinks    min ns   mean ns    max ns   span ns   late ns
   rap_top flops                1613     2.747     2.801     2.883     0.136     3.027
   partition flops              8692     2.727     2.800     2.865     0.137     3.008
   SRAM pins                      28     2.767     2.800     2.850     0.083     2.992
   all sinks                   10333     2.727     2.800     2.883     0.155     3.027
   spread of partition means              0.003 ns
   top flops against partitions          +0.001 ns

The other checks gave the following verdicts.

.. code-block:: text

   scan shift rap_group: SCAN PASS: 4 chains of 544 flops at most, 2173 scan flops in
     their listed places, 7041 bits checked, 2173 resets on 398 nets watched
   scan shift rap_top: SCAN PASS: 20 chains of 544 flops at most, 10305 scan flops in
     their listed places, 34645 bits checked, 10305 resets on 1865 nets watched
   four-state rtl: FOUR-STATE PASS: 12834 cycles checked, 6249 beats in, 2056 map beats, 1 maps
   four-state synth netlist: FOUR-STATE PASS: 12834 cycles checked, 6249 beats in, 2056 map beats, 1 maps
   ANTENNA PASS rap_top: 31 rules, no marker
   antenna: refused a gate on 200 um2 of Metal1 without a diode

The antenna check runs the kit's antenna deck on the top's merged GDS in a
stricter form, made from the deck at run time. There, a net counts as
protected only if a diode joins it at or below the layer judged. It stands
in for sign-off's antenna check on the nets into the partitions, which that
check cannot judge for want of antenna areas in the partition's abstract. It
took 6.5 minutes on 4 threads.
