.. ===========================================================================
.. 04_partition_route.rst : clock tree and routing of the partition
.. ===========================================================================

========================================
Run 04: partition clock tree and routing
========================================

The partition was taken from placement to a merged GDS (``make
final-rap_group``, commit of the back-end stages). Three decisions came out
of the first attempts.

Global route with the reserves of 0.65 on Metal2 and 0.5 on Metal3 applied
everywhere ended 431 tracks over capacity. Most of the overflow was Metal2
in the 60 um channel between the SRAM columns and in the west margin, where
there are no rows and so no pins to reach. The reserves are now applied over
rows of cells only, and 0.15 elsewhere, which left 4 to 12 tracks over. The
rest sits in gcells on the via stacks of the TopMetal1 straps in the
beamformer's cluster, where the router reports free tracks on the same
edges. Padding around the hot spots, no reserve on Metal4 and Metal5,
blockages under the straps and 100 congestion iterations each left 4 to 7.
Detailed routing was started with 8 tracks over and finished with no
violations, so the residue was judged harmless; it is a departure from the
rule of starting detailed routing only at zero overflow.

Setup repair followed by hold repair after the tree cut setup to +0.039 ns,
because hold repair put a 0.62 ns delay cell at ``power_ram1`` ``B_DIN`` on
the integrator's write-back path. Repairing both together gave +0.086 ns, and
a 0.15 ns setup margin gave +0.174 ns at the tree stage.

The tree builder delivered the SRAM clock pins 0.08 to 0.16 ns before their
registers. A pin more than 0.05 ns early now gets one ``buf_1`` in front of
it, which brought every offset within 0.05 ns (review finding R8). Without
a skew bound the tree came out with 0.57 ns of skew; the bound gives 0.22 ns.

The figures per stage are listed below (slow corner for setup, fast for
hold, ns).

=========================  ========  ========  =========================
Stage                      Setup     Hold      Note
=========================  ========  ========  =========================
Placement, ideal clocks    +0.510    -         run 02
Clock tree                 +0.174    +0.101    TNS 0
Global route               +0.576    +0.101    8 tracks over
Detailed route, final      +0.276    +0.042    0 violations after fill
Sign-off slack check       +0.089    +0.034    electrical 19 of 19
=========================  ========  ========  =========================

The clock figures of the final layout follow (slow / fast corner).

===================  ===========================  ========================
Class                Arrival (ns)                 Spread (ns)
===================  ===========================  ========================
Flops (2,173)        1.035-1.252 / 0.432-0.528    0.217 / 0.096
SRAM clock pins (7)  1.117-1.188 / 0.473-0.493    within 0.05 of own flops
===================  ===========================  ========================

Sign-off's clocks check read a skew of 0.220 ns, a port skew of 0.12 ns
and a clock slew of 86 ps at the typical corner. The scan enable has a tree
of 375 buffers. Hold lost about 0.06 ns between global and detailed routing,
and there is no hold repair after detailed routing yet, which leaves 34 ps.
DRC and LVS were not run in this attempt.
