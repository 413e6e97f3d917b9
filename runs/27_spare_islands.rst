.. ===========================================================================
.. 27_spare_islands.rst : release 1.4 in progress, spares and the metal change
.. ===========================================================================

=======================================================
Run 27: spare islands and the metal-only change
=======================================================

Release 1.4 puts islands of spare cells into both levels and then makes the
single-dwell mode as a metal-only change on the released top (the
architecture, section 14). This record holds the working builds of commits
5b50bde to 7be74ec. It is no release run: no clean checkout of these commits
has been built, and the hand-off is still built from the BLANK ECO's top.

1. Islands
==========

An island is 15 cells of 283.05 um2 in a box of 25.44 x 11.34 um (three
rows). The placement stage inserts the islands after global placement, ahead
of the capture banks and the scan stitch, at the free grid point nearest
each wanted point, which it finds from the bands, halos, capture rows,
channels and units by query. The spare report of each level
(``spare_islands.txt``) gives the excerpts below.

.. code-block:: text

   pin_edge3    pin_edge_band    894.92    784.35    894.96    784.35    0.04     15      2  u_beamformer 663
   middle4      middle_band     1144.92    339.43   1145.04    338.31    1.13     15      2  u_integrator 163, u_compressor 52
   total        12 islands, 180 cells, 3397 um2, 24 flops

   register     register port   1022.87    985.40   1022.64    984.69    0.74     15      2  u_register_port 192, u_registers 79
   map          map port        1534.88   1908.72   1524.72   1907.01   10.30     15      2  u_map_port 77
   total        8 islands, 120 cells, 2264 um2, 16 flops

The first trial put the partition's islands in after global placement, and
legalization packed the displaced logic round them. In a 60 x 40 um window
about two pin-edge islands the cells then filled 89% and 92%, and global
route overflowed by 10 tracks at the head of the column channel. The
islands are now held while one incremental global placement spreads the
other cells about them, and the windows fell to 70% and 69%. At the top the
same spread put 11 tracks over at the north channel's mouth, so the top
takes none, and its islands keep 40 um from every channel and mouth region.

2. Outline, utilization and routability
=======================================

The floorplan derives the outline from the synthesized cells plus the
islands' area at 52%. With this netlist the rounding of the two bands gave
two rows more than release 1.3.1, where the plan expected one.

===============================  ==========================  ==========================
Figure                           Release 1.3.1 (run 26)      With the islands
===============================  ==========================  ==========================
Partition die                    1,539.84 x 861.84 um        1,539.84 x 869.40 um
Partition die area (goal)        1,327,096 um2 (1,339,000)   1,338,737 um2 (1,339,000)
Top die                          3,165.12 x 1,916.46 um      3,165.12 x 1,931.58 um
Top die area (goal)              6,065,826 um2 (6,114,000)   6,113,667 um2 (6,114,000)
Start utilization, pin-edge /    51.9% (51.2% / 52.5%)       51.5% (51.0% / 51.9%)
middle band
Placed, pin-edge / middle band   60.9% / 67.0% (run 23)      60.5% / 66.3%
Partition overflow, first /      1 / 1                       6 / 1
after repair (tracks)
Top overflow, first / after      0 / 0                       1 / 1
repair (tracks)
===============================  ==========================  ==========================

Both dies are inside their goals by less than 340 um2, so one more row on
either would break a goal. Every partition pin keeps its name, layer, x and
order; each y moves with the north edge. The floorplan and scan rules pass
at both levels and count the islands (12 and 8, their cells, ties, free
outputs, clocks and chains), and ``test-floorplan-check`` shows them
refusing an island without its buffer and with a NAND input off its tie.

3. Sign-off of the levels with islands
======================================

The partition's run passed with ``--record``; the top's first run failed its
ir check, because its feed points were those of a one-row trial and lay on
no strap. They were copied again with ``scripts/feed_points.py``.

.. code-block:: text

   SIGNOFF PASS rap_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL rap_top (not signed off): 30 passed; failed: ir; not applicable: frozen, rebuilt, record

===============================  ==========================  ==========================
Figure (sign-off)                Release 1.3.1 (run 26)      With the islands
===============================  ==========================  ==========================
Setup, slow, rap_group           +0.409 ns                   +0.142 ns
Hold, fast, rap_group            +0.050 ns                   +0.063 ns
Power, rap_group                 15.93 mW                    15.91 mW
rtl check, rap_group             434 s                       381 s, every register paired
===============================  ==========================  ==========================

The partition's worst setup path is now ``u_beamformer.s1_phase_q[0]`` to
``bf_data[4]`` in the pin-edge band, where six islands stand; it lost
0.267 ns and is listed as open.

4. The metal-only change
========================

The change uses six spares of the register port's island. The edit list
(``flow/eco/single_edits.txt``) is written by hand from the patched RTL's
synthesized cones, and its generator checks every net, driver and fanout
against the released netlist.

.. code-block:: text

   metal edits: 6 spares, 2 moved pins, 0 gates left dead, 16 nets touched
   eco: dont_touch cleared on spare_register_mux0 (sg13g2_mux2_2)
   eco: 9 cells rewired, none added, removed, resized or moved, 27689 fill cells kept
   splice: wiring of 16 nets copied into build/rap_top_single/6_3_spliced.def
   final: 0 router violations, 0 antenna violations
   masks that differ: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5

The 11,465 other nets were held as special wires in the scratch session.
A first trial broke the clock's wider spacing at 31 places, because a
special wire loses its net's rule; the touched nets now get a temporary rule
of the design's widest spacing, which the splice removes. The final DEF
differs from the released one only in the 16 nets' entries. The equivalence
checker proves the changed netlist equal to the patched RTL's synthesized
netlist, and refuses the released top (``reg_rdata[1]`` differs). The flow's
figures of the changed top equal the released top's within 1 ps (setup
+1.443 ns slow, hold +0.062 ns fast).

The BLANK ECO's top with the islands and the changed top then passed their
sign-off runs, recorded with ``--record``. The changed top's first run had
failed its function checks because the patched copy had not been written
in that build folder; ``make single-synth`` wrote it.

.. code-block:: text

   SIGNOFF PASS rap_top: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS rap_top_eco: 32 passed; not applicable: rebuilt, record
   SIGNOFF PASS rap_top_single: 32 passed; not applicable: rebuilt, record

The changed top reads setup +1.187 ns and hold +0.036 ns (the BLANK ECO's
top +1.187 and +0.037 ns) and 72.90 mW.

5. Open
=======

- No clean checkout of these commits has run ``make signoff``; release 1.4
  is not made.
- The hand-off set is still built from the BLANK ECO's top.
- ``make budgets``, the own checks on sign-off's extraction and the pictures
  have not been run on the changed top, and the budgets document's tables
  are still run 17's.
- The partition's setup fell to +0.142 ns with the islands.
- The changed top's nets-rerouted goal is 17, not 16, because renaming the
  new flop's output net counts under its old and its new name.
