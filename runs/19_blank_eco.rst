.. ===========================================================================
.. 19_blank_eco.rst : the BLANK change as an ECO on release 1.0.1's top
.. ===========================================================================

=====================================================
Run 19: the BLANK ECO on the routed top of 1.0.1
=====================================================

Release 1.1 adds the BLANK register (interface datasheet, sections 4.2,
4.4 and 6.5) as an ECO on the routed top that ``make signoff`` builds for
release 1.0.1. ``make eco`` applies ``eco/01_blank_rtl.patch`` and
``eco/02_blank_bench.patch`` to a copy of the sources, synthesizes the
patched top with the release's script, and runs the stage
``flow/eco/eco.tcl`` on ``build/rap_top/6_final.odb``. Its sign-off is
``signoff/rap_top_eco.toml``, with the top's locked limits, a ``[frozen]``
table against the start database and its own goals.

1. What the stage touched
=========================

The comparison of the two netlists found 32 new registers and 216 register,
macro and port inputs whose logic changed: the 16 found flags and 128 edge
bits of the edge search, through the refused hit, and the 8 bits of the
register port's read data, through the read of 0x000A. Their cones came over
as 283 gates and 271 rewired inputs of the database, and 181 gates of the
old cones fell dead and were removed. The partitions, their pins and mouth
buffers, and the clock trunk were not touched. Each new flop is a scan flop
on a leaf of the existing tree beside the logic that it joins. The edge
search's eight are on leaves of the gated dump clock in chain 18, and the
register file's 24 on leaves of the top's tap in chain 17.

The goals were set from the RTL change before the stage first ran: at most
700 cells added, 500 removed, none moved and 1,400 nets rerouted. Their
reasoning is in the sign-off configuration.

2. First run and its fix
========================

The first whole sign-off of the ECO passed, but its setup slack fell from
+1.077 ns to +0.055 ns, and flat setup on sign-off's extraction to
+0.006 ns. The path ran from ``sample_valid`` through a new
``sg13g2_nand2_1`` to ``u_registers.blank_set_q``. The stage had placed each
new cell at the mean of every pin on its nets, so a release net with eight
loads outweighed the cell's own chain, and the gate stood between two loads
700 um apart with 1.10 ns of slew. The stage's extraction read the path
0.3 ns better than sign-off's, because sign-off's slow corner takes the
nominal capacitance times 1.12, which weak gates on long wires turn into a
quarter of a nanosecond. The stage's repair margin therefore left the path.

The stage now places each new cell at the weighted mean of its nets'
centres, each net once, then weights the nets of new cells by their setup
slack on placement estimates and places them again. It sizes every new gate
up while its slow output slew exceeds 0.4 ns (34 gates), and holds those
sizes through the design repair. New flops then take their nearest clock
leaf again.

3. Results
==========

The stage's own report on its extraction gave the figures below (ns, slow
setup and fast hold, both modes).

=====================================  ==========  ==============  ==========
Scene                                  Release     Patched,        After
                                       1.0.1       before repair
=====================================  ==========  ==============  ==========
Setup, slow, func                      +1.169      +0.954          +1.022
Hold, fast, func                       +0.058      +0.055          +0.055
Setup, slow, shift                     +2.349      +2.349          +2.349
Capacitance / fanout violations        0 / 0       1 / 64          0 / 0
Router / antenna violations            0 / 0       -               0 / 0
=====================================  ==========  ==============  ==========

Sign-off's figures of the changed top are listed below beside those of
release 1.0.1 (run 17).

=====================================  ==============  ==============
Figure                                 Release 1.0.1   ECO
=====================================  ==============  ==============
Setup, slow                            +1.077 ns       +0.721 ns
Hold, fast                             +0.082 ns       +0.084 ns
Shift setup, slow                      +2.106 ns       +2.106 ns
Flat setup, slow / hold, fast          +0.399 / 0.026  +0.399 / 0.026
Clock insertion, slow / fast           3.046 / 1.343   3.062 / 1.344
Clock skew, slow / fast                0.256 / 0.146   0.269 / 0.145
Clock sinks                            10,333          10,365
Synthesized cells                      8,139           8,321
Cell area                              190,360 um2     193,598 um2
Power, workload, typical               80.39 mW        80.56 mW
IR drop                                0.197%          0.203%
DRC (kit deck), LVS                    clean           clean
=====================================  ==============  ==============

The ``[frozen]`` check held the outline, pins, pin order, placement and
clock tree to the start database, with the 181 removed cells and the 32 new
clock sinks as its listed exceptions. Its figures were 351 cells added, 181
removed, 0 resized, 0 moved and 1,024 nets rerouted, within every goal. The
partition's GDS, LEF and Liberty views are those of release 1.0.1, byte for
byte.

.. code-block:: text

   SIGNOFF PASS rap_top_eco: 31 passed
   FROZEN LIST PASS signoff/rap_top_eco.toml: 181 removed cells, as the stage removed them
   SCAN PASS: 20 chains of 544 flops at most, 10337 scan flops in their listed places
   CLOCK TREE PASS slow: 10365 sinks, insertion delay 3.062 ns, skew 0.269 ns, 32 of 32 listed cells among them
   FLAT TIMING PASS slow: setup 0.399 ns (total 0.000, 0 endpoints), hold 0.176 ns
   FLAT TIMING PASS fast: setup 2.771 ns (total 0.000, 0 endpoints), hold 0.026 ns

The stage still reads the new worst path 0.30 ns better than sign-off
(+1.022 against +0.721 ns). Timing its database with sign-off's parasitics
gives +0.789 ns, so 0.23 ns of the difference is the scaled capacitance and
0.07 ns the later clock arrival that sign-off counts the input port from.
The stage's repair therefore keeps less margin on new long nets than it
appears to. Run 20 repeats the whole of it from a clean checkout.
