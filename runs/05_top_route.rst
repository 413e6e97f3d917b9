.. ===========================================================================
.. 05_top_route.rst : clock tree and routing of the top level
.. ===========================================================================

====================================
Run 05: top clock tree and routing
====================================

The top was taken from placement to a merged GDS on the routed partition's
views (commit 12794de). Four problems decided the flow.

The first global route of the top ended 2,910 tracks over capacity. 142 nets
crossed the 40 um channel north to the map and register pins against about
116 tracks, because rows in the channel pulled logic into it and the supply
straps' via stacks blocked Metal2 to Metal5. The channel lost its rows, the
north margin grew from 6 to 12 rows in a 300 um band at the channel's mouth,
and the map registers moved into that band; 124 nets now cross, and the
overflow fell to 424 tracks. Dropping the per-row reserves, which starved
the gcells at the edges of the row regions, took it to 0. The die grew from
1,924.02 to 1,946.70 um in height.

With the clock gate of the dump logic on the shared tree, the top's
registers spread from 2.43 to 3.55 ns and the insertion delay reached
3.547 ns. Each gate now has its own tap off the root, and each tap is
delayed with buffers until its registers meet the partitions' mean arrival
as the partition's views state it; the spread fell to 0.054 ns.

Sign-off's electrical check found ``test_mode``'s inverter driving 1.74 mm
to the four reset multiplexers with a 2.59 ns slew (limit 2.507 ns), which
case analysis had hidden from repair; the test controls are now freed while
the design is repaired. Setup repair had also removed 42 input port buffers,
which are now fixed in place.

Hand-placed clock buffers shared names with their nets, which stopped
sign-off's netlist reader inside the IR check; they now carry a suffix.

The figures of the final layout from sign-off's slack and clocks checks
(partition by its Liberty views) follow.

==========================================  =========================
Figure                                      Value
==========================================  =========================
Setup, slow / typical / fast                +0.821 / +2.22 / +2.82 ns
Hold, fast / slow                           +0.086 / +0.237 ns
Trunk, clk port to root (slow / fast)       1.343 / 0.598 ns
H arms, root to partition pins              0.487 ns, spread 0.002 ns
Deepest sink (slow / fast)                  3.141 / 1.336 ns
Skew over all sinks of both levels          0.206 / 0.098 ns
Top registers against partitions' mean      +0.058 / -0.027 ns
Global route overflow                       0 tracks
Router violations, antenna violations       0, 0
IR drop, partitions at 0 W / at 17.73 mW    0.168% / 0.189%
==========================================  =========================

The IR figure of sign-off counts the partitions at 0 W unless a whole run of
the partition lies beside it; with each copy at the 17.73 mW of the
partition's own run it reads 0.189%. The strict antenna deck on the final
GDS found no violation.
