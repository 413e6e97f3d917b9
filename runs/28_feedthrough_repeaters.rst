.. ===========================================================================
.. 28_feedthrough_repeaters.rst : scan budget at the top, metal change rebuilt
.. ===========================================================================

=======================================================
Run 28: the top's scan repeaters and the rebuilt change
=======================================================

This run is the working build of release 1.4 after run 27. ``make budgets``
was run for the first time on the top with spare islands, and it found the
top's side of the ``scan_in`` budget 0.384 ns short, while the check itself
passed. The top's flow now strengthens the repeaters on the paths between
the scan ports and the partitions' scan pins, ``make budgets`` fails on a
short budget, and the metal-only change was made again on the rebuilt top.

1. The scan budget
==================

A build of commit 5a86d5c reproduced run 27's layouts byte for byte, and the
partition's sign-off gave the same figures (``SIGNOFF PASS rap_group: 29
passed``, setup +0.142 ns, hold +0.063 ns, 15.911 mW). ``make budgets`` on
sign-off's extraction of both levels then gave the rows below.

.. code-block:: text

   scan_in   func   slow    max    5.300     5.684    -0.384    +1.684    +1.657  u_group3  scan_in[3]
   scan_in   shift  slow    max   13.300    13.684    -0.384   +25.174   +25.147  u_group3  scan_in[3]
   pw_ready  func   slow    max    2.800     2.738    +0.062    +4.042    +4.246  u_group3  pw_ready
   PASS loads and slews: every one of 1824 pin figures within the partition's

The worst path runs 2,569 um from the ``scan_in[15]`` port on the west edge
to ``u_group3``'s pin through four ``sg13g2_buf_1`` and one ``sg13g2_buf_2``
left by the placement stage's setup repair (``rebuffer*``), with slews of
0.89 to 0.99 ns. The top's repair times this path through the partition's
view, where the partition's own slack lies behind the pin, so it saw +1.66
ns and had no reason to strengthen it. Run 17 had measured 4.715 ns on the
same wire with other repeaters, so the margin had depended on the draw of
the repair. Flat timing and every sign-off check passed, since the partition
has the time that the top took.

The check had passed as well, because its verdict held only the pins' loads
and slews. It now also fails when either side is short of a budget, and
``tests/budget_short_fails.sh`` (in ``make test-budgets-check``) shows it
refusing a copy of the partition's constraints with 1.0 ns for ``scan_in``.
Its table step, run again on this run's measurement, gives:

.. code-block:: text

   PASS loads and slews: every one of 1824 pin figures within the partition's
   FAIL budget, top side: scan_in func slow max
   FAIL budget, top side: scan_in shift slow max

2. Repeaters between scan ports and partitions
==============================================

After each repair of the placement, clock tree and global route stages,
the top's flow walks every path from a ``scan_in`` port to a partition pin
and from a partition pin to a ``scan_out`` port, and swaps each
``sg13g2_buf_1`` or ``sg13g2_buf_2`` on it, other than a hold buffer, to
``sg13g2_buf_4`` (``flow/common/feedthroughs.tcl``). It swapped 67
repeaters after placement, 64 after the clock tree's repair and none after
global route, on the 32 paths. The partition's layout is unchanged (the same
GDS and netlist checksums).

``make budgets`` on the flow's extraction of the rebuilt top gave the
``scan_in`` path 3.915 ns, and on sign-off's extraction the rows below.

=========================================  ====================  ====================
Top's side (sign-off extraction)           Before (5a86d5c)      After (3b12bab)
=========================================  ====================  ====================
``scan_in``, func, slow (budget 5.3 ns)    5.684 ns, -0.384 ns   4.020 ns, +1.280 ns
``scan_out``, func, slow (budget 5.3 ns)   4.506 ns, +0.794 ns   3.937 ns, +1.363 ns
``pw_ready``, func, slow (budget 2.8 ns)   2.738 ns, +0.062 ns   2.542 ns, +0.258 ns
Worst setup margin, top / partition side   -0.384 / +0.966 ns    +0.258 / +0.966 ns
Worst hold margin, top / partition side    +0.124 / +0.109 ns    +0.100 / +0.109 ns
=========================================  ====================  ====================

The top's own setup moved from +1.327 to +1.045 ns (a path from
``u_registers.dump_threshold_q[6]`` into the edge search, which the repair
took another way), hold from +0.035 to +0.106 ns, and its cell area grew
from 197,187 to 199,256 um2. Power fell from 72.727 to 72.715 mW. Both
figures of setup moved by more than the record's 0.17 ns, so the first
run of the top failed ``record`` and the three tops were run again with
``--record``.

3. The metal-only change on the rebuilt top
===========================================

The BLANK ECO was made again on the rebuilt top (365 cells added, 197
removed, 0 moved, 668 nets rerouted). The change's edit list names released
nets and their drivers, and its generator stopped on the one driver that the
rebuild had renamed (``net1337 is driven by remap4108/Y, not remap4125/Y``).
With the name corrected, the scratch route left two violations at the
island's multiplexer: a clock leaf's Metal2 runs over its data pins at
x = 1,033.9 um, and the router found no access to them with that wire held.
Taking the other spare flop, and swapping the multiplexer's inputs with its
select inverted, left the same two violations.

.. code-block:: text

   Metal Spacing  u_register_port.wdata_q[1], u_registers.single_q  Metal1 (1033.61, 977.24)
   Short          clknet_leaf_138_clock_tap, u_registers.single_q   Metal2 (1033.82, 977.20)

``single_q`` is now loaded through the island's two NAND2 and its o21ai used
as a third NAND2 (with the complement of the control write, which the
released netlist holds). The change then uses eight spares and touches 18
nets, and the nets-rerouted goal is 19 (the renamed Q net counts twice).

.. code-block:: text

   eco: 11 cells rewired, none added, removed, resized or moved, 27577 fill cells kept
   eco: 11637 nets held as special wires, 18 to route
   eco: touched nets routed, 0 router violations, 0 antenna violations

The equivalence checker proves the changed netlist equal to the patched
RTL's synthesized netlist in function and with ``test_mode`` free, and
refuses the released top (``reg_rdata[1]`` differs and
``u_registers.single_q`` has no partner).

4. Sign-off and own checks
==========================

The partition's run of section 1 stands, since its layout did not change.
The three tops were signed off one at a time with ``--record``. The BLANK
ECO's first run failed ``frozen``, because its list of removed cells was
still that of the old top; ``make eco-frozen-list`` wrote it again (197
cells) and the second run passed.

.. code-block:: text

   SIGNOFF PASS rap_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rap_top: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS rap_top_eco: 32 passed; not applicable: rebuilt, record
   SIGNOFF PASS rap_top_single: 32 passed; not applicable: rebuilt, record
   goals nets_rerouted | 19 (at most 19)
   faults metal_eco_moved_cell | caught by frozen:base_layers
   frozen base_layers, clock_tree, ports, pins, pin_order, outline, layer/TopMetal2 | 0 changes

==========================================  =============  =============  =============  =============
Figure (sign-off unless marked)             rap_group      rap_top        BLANK ECO top  changed top
==========================================  =============  =============  =============  =============
Setup, slow                                 +0.142 ns      +1.045 ns      +0.854 ns      +0.854 ns
Hold, fast                                  +0.063 ns      +0.106 ns      +0.102 ns      +0.102 ns
Scan shift setup, slow                      +18.815 ns     +1.753 ns      +1.792 ns      +1.792 ns
Power                                       15.91 mW       72.72 mW       72.89 mW       72.89 mW
IR drop, worst rail                         0.048%         0.182%         0.189%         0.189%
Mutants caught                              29 of 30       26 of 30       27 of 30       26 of 30
Flat setup / hold (sign-off extraction)     -              -              +0.142 /       +0.142 /
                                                                          +0.064 ns      +0.064 ns
Clock insertion / skew from clk, slow       -              -              3.252 /        3.252 /
(flat, 10,477 sinks)                                                      0.335 ns       0.334 ns
Clock insertion / skew, fast (flat)         -              -              1.411 /        1.411 /
                                                                          0.154 ns       0.154 ns
==========================================  =============  =============  =============  =============

The flat clock report of the BLANK ECO's top and of the changed top differ
by 1 ps in skew at the slow corner and not at all elsewhere, as review case
S1 asks. ``make single-budgets`` passed on the changed top (worst setup
margin +0.244 ns on the top's side, ``pw_ready``, and every one of 1,824 pin
figures within the partition's), and ``make spare-power`` gave the spare
islands 0.180 mW in each partition and 0.102 mW in the top, 0.82 mW in all,
against the plan's estimate of 0.45 mW. Every own check passed on this
build, run one by one after the sign-off runs: the release's (scan shift,
four-state, flat timing and clock tree, the strict antenna deck, the
floorplan and scan rules with their bad inputs, the feed points and the
comparison with release 1.1), the BLANK ECO's with its four guards, and the
change's (equivalence with its refusal of the released top, flat timing,
clock tree, scan shift, four-state, and ``make test-budgets-check`` with the
new budget case). ``make handoff`` built the set from the changed top
(``MANIFEST PASS build/handoff: 76 files``, top from
``build/rap_top_single``). The mask report lists these masks as changed:

.. code-block:: text

   Metal1.drawing             8/0              13600      13601       10.848  differs
   Metal5.drawing            67/0               7339       7384      142.363  differs
   TopMetal2.drawing        134/0                112        112        0.000  same
   top instances only in the released file: 62, only in the changed file: 242
   masks that differ: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5

5. Open
=======

- The partition's setup stays at +0.142 ns, and both dies within 320 um2
  of their goals.
- The spare islands draw 0.82 mW, above the plan's estimate; both power
  goals hold.
- The flat skew at the slow corner rose from 0.238 ns (run 26) to
  0.334 ns, within the 0.7 ns limit, because the top's own flops now start
  at 2.763 ns.
- The edit list of the metal-only change names the released top's nets and
  drivers, so any rebuild of the top needs it written again.
