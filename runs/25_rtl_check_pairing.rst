.. ===========================================================================
.. 25_rtl_check_pairing.rst : release 1.3.1, the partition's rtl check
.. ===========================================================================

==================================================
Run 25: the rtl check pairs every register
==================================================

A clean checkout of commit 2575938 (release 1.3 with its record) was built
with ``make -j 2 signoff THREADS=6`` on an otherwise idle machine. Every
layout and every own check came out as in run 23, but the partition's run
failed, and both tops failed only because their levels check reads that
report:

.. code-block:: text

   SIGNOFF FAIL rap_group (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL rap_top (not signed off): 31 passed; failed: levels; not applicable: frozen, rebuilt
   SIGNOFF FAIL rap_top_eco (not signed off): 32 passed; failed: levels; not applicable: rebuilt

The partition's sign-off ran beside the top's flow, and the load average
reached 30 on 15 cores. Its rtl check took 3,100 s. The first comparison,
on the RTL read as written, did not finish in its time, so the check read the
RTL a second way and reported:

.. code-block:: text

   registers  141 of 1065 registers' next states differ from the RTL: u_beamformer.bf_data[0], ... and 136 more
   macros     16 of 1470 macro inputs differ from the RTL: u_power_ram1.u_macro/A_ADDR[0], ... and 11 more
   note       1108 registers of the RTL have no partner: u_compressor.taps_q[456], u_compressor.taps_q[461], ... and 1103 more
   note       1108 registers of the final netlist have no partner: u_beamformer.acc_im_q[0][0], u_beamformer.acc_im_q[0][10], ... and 1103 more
   note       every difference comes through those registers

The builds of this record are those of commits a7a531d and f66db39 (the
partition, top and ECO rebuilt in the working build); the rtl-only runs
went to their own output folders.

1. Cause
========

The second reading flattens each unpacked array into one vector
(``taps_q[456]``), while synthesis names the flops of such an array by
element and bit (``acc_im_q[0][0]``). The 1,108 unpaired flops are exactly
the unpacked register arrays of three units: the compressor's taps and group
sums, the beamformer's products and accumulators, and the settings' two
dwell banks. Every difference that the check reported comes through them.

The first comparison was slow for the same reason. On release 1.3's routed
partition and an idle machine, the rtl check alone took 913 s. The check's
folder shows the reading in 16 s, the solver's input written 35 s later,
and then three rounds of the solver (205 s, 440 s and 168 s) before the
random runs. The 127 points that the solver leaves rest on random runs:
100 bits of the beamformer's products, 24 of the power stage's products, 2
of the compressor's negation count and 1 of a group sum. They are products
and sums that the netlist builds in another form, and they stay open in
every variant below.

2. Fix
======

The register arrays of those units are packed (a7a531d). The bits of a
packed array have one name in the language, so the RTL read as written, the
flattening reading and the netlist all name them alike (``taps_q[456]``,
``acc_im_q[55]``). Element types declared signed keep each element's sign,
so the arithmetic is unchanged. Synthesis now leaves out the rewrites that
are hardest to prove (f66db39).

Each variant below was built to the stage named and checked with
``signoff run ... --only rtl`` in its own folder; the times are wall times of
the check alone.

==================================  ===========  ======  ======  ==========  ===========
RTL and synthesis                   Netlist      Time    Rounds  On random   Registers
==================================  ===========  ======  ======  ==========  ===========
release 1.3, as built               routed       913 s   3       127         2,175
unpacked arrays, new synthesis      placed       944 s   3       125         2,175
packed arrays, release synthesis    placed       257 s   1       127         2,173
packed arrays, new synthesis        placed       224 s   1       125         2,173
packed arrays, new synthesis        routed       188 s   1       126         2,173
==================================  ===========  ======  ======  ==========  ===========

The packing takes the check from three rounds of the solver to one and is
the fix; the synthesis setting gains another 13% at placement. The check
counts 2,175 registers where the arrays are unpacked and 2,173 where they are
packed; both netlists hold 2,173 flip-flops.

The packed RTL with the release's synthesis overflowed at global route
beside the west SRAM column and in the pin-edge band (154 tracks at the
first route, 130 after repair, against the limit of 10), and the stage
stopped. With the new synthesis the same RTL routed with 1 track of
overflow, in the pin-edge band. A netlist change of 0.3% in area thus moved
the overflow by two orders of magnitude; this sensitivity stays open.

3. Forced time-outs and load
============================

The check was run on the routed partition with the patience at 1 and at 0.2
in place of 4, to make its first comparison run out of time. In both the
solver step was given up after about 150 s, and the check did not read the
RTL a second time: it passed, with all registers paired and more points on
random runs.

.. code-block:: text

   patience 1:   PASS  rtl  7 of 7 items passed, 201 s
                 pass registers: 1833 of 2173 registers' next states proved equal to the RTL
                 pass clocks: 2173 of 2173 registers' clocks and edges proved equal to the RTL
                 note: not a full proof: 340 of 8022 compare points rest on 20000 random cycles
   patience 0.2: PASS  rtl  7 of 7 items passed, 207 s (same lines)

So neither setting made the check take its second reading, which could not
be forced from the configuration. The packed names are the same in that
reading by the language's rules, but the second reading itself was not run
on the packed RTL.

The whole partition sign-off was then run twice side by side, from the same
build into two output folders. The load average reached 30.4 on 15 cores. Both runs passed, and
the rtl check took 507 s in each, on its first reading:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 507 s
           pass registers: 2047 of 2173 registers' next states proved equal to the RTL
           pass clocks: 2173 of 2173 registers' clocks and edges proved equal to the RTL
           pass resets: 2173 of 2173 registers' resets and sets proved equal to the RTL
   SIGNOFF PASS rap_group: 30 passed; not applicable: frozen, rebuilt, levels, faults

4. Schedule of make signoff
===========================

``make signoff`` now starts the sign-off runs only once every layout is
built, runs them one at a time, gives each the machine's cores
(``SIGNOFF_CORES``), and runs the own checks after them (1e2f430 and
639560c). A sign-off run spreads its checks over the cores it is
given, so two runs side by side, or one beside the flow, load the machine
past its cores.

5. Comparison with release 1.1
==============================

``make compare`` with release 1.1's partition RTL passed on the rebuilt top
and ECO in 9 min 18 s:

.. code-block:: text

   compare eco/limits: 4 partitions over 3180903 cycles, no pin differs (0 edges with unknown bits)
   compare rap_top_eco: 12 runs of eco/rap_top.json, every partition pin as in commit f04a37981d503461d464000e7ab6c672e8d689fe
