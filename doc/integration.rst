.. ===========================================================================
.. integration.rst : hand-off views and rules for chip integration
.. ===========================================================================

===============================
Rakaposhi-RAP integration notes
===============================

Rakaposhi-RAP is handed to chip integration as one block, ``rap_top``, with
four placed copies of the hardened partition ``rap_group`` inside it. From
release 2.0 it runs at 125 MHz (8.000 ns) in function. The block is timed,
routed and signed off with its partitions in place, so the chip sees only
the top's pins, its views and its supply straps. The block is
3,165.12 x 1,931.58 um in release 1.4 and in the 125 MHz grade.

1. Hand-off set
===============

``make handoff`` builds the hand-off set in ``build/handoff/`` from a
checkout whose whole sign-off runs have passed (``make signoff`` first).
Nothing in it is committed.

The set is taken from the routed levels ``build/rap_group`` and
``build/rap_top`` and their whole sign-off runs (``signoff/rap_group.toml``
and ``signoff/rap_top.toml``). The top's RTL holds the BLANK register and
the single-dwell mode, so the block has no ECO'd or metal-changed top. The
top's GDS, LEF, netlist, parasitics and timing views, its flat timing and
clock tree reports and the partition's port budgets (``budgets.csv``) are
measured on that top. Timing views and resolved constraints of function are
those of the functional clock at 8.000 ns, and the shift views stay at
40 ns. Releases 1.1 to 2.0 took the top from their changed tops, built at
their own commits.

The set is refused when the sign-off run of either level did not pass, is
the run of another design than the one handed off, or no longer matches the
layouts (a file that the run recorded has changed since). It also fails on a
view that does not read back into KLayout (GDS, LEF) or the timer (Liberty,
netlist, SPEF, SDC). The manifest names the top build that the set was taken
from, the routed top that the change was made on with its patches and
edit list, and the verdict of each sign-off run. The files of each level are listed below, with ``L`` standing for
``rap_group`` or ``rap_top``.

=================================  ===================================================
File                               Contents
=================================  ===================================================
``L/L.gds``                        Layout; the top's with the four partitions merged
``L/L.lef``                        Abstract: pins, obstructions, supply pins
``L/L_slow.lib``, ``_typ``,        Timing view of the functional mode, one corner a
``_fast``                          session
``rap_top/rap_top_shift_slow``     Timing view of the top in scan shift, one corner
``.lib``, ``_typ``, ``_fast``      a session
``L/L.v``                          Routed netlist with scan
``L/L_slow_1p08V_125C.spef``,      Sign-off's extraction at each RC corner
``_typ_1p20V_25C``,
``_fast_1p32V_m40C``
``L/L_func.sdc``, ``L_shift.sdc``  Constraints of each mode, resolved to numbers so
                                   that they read without the project's helpers
``rap_group/rap_group_pins.csv``   Partition pin order: name, direction, layer and
                                   centre in R0
``rap_group/rap_group_placement``  Origin and orientation of the four copies, the
``.txt``                           channel and the spine
``rap_group/budgets.rst``,         Partition port budgets and the measured slack of
``budgets.csv``                    both sides
``reports/flat_timing_slow.txt``,  Flat timing of both levels on sign-off's
``_fast``                          extraction of the top handed off
``reports/clock_tree_slow.txt``,   Insertion delay and skew from ``clk`` over every
``_fast``                          flop and SRAM clock pin
``reports/signoff_L.txt``          The whole sign-off run that the set was taken from
                                   (``rap_top_single`` for the top)
``reports/readback.txt``           Verdicts of the read-back checks
``manifest.txt``                   The top build and sign-off runs, and every file
                                   with its SHA-256 and size, at one commit
=================================  ===================================================

2. What the chip gives the block
================================

2.1 Clock
---------

From release 2.0 the chip runs ``clk`` at 125 MHz (8.000 ns) in function,
with 0.25 ns of setup and 0.05 ns of hold uncertainty. The block's
functional timing views and constraints are written at that period.
Release 1.4's period of 8.51 ns is the longest that the specification
allows.

``clk`` enters the west edge at its south end (x = 0.45, y = 17.64 um), and
the first buffer of the top's trunk stands at the pin. The constraints
drive every input, ``clk`` included, from an ``sg13g2_buf_4``, and the tree
was built and timed with that drive. The chip must drive ``clk`` at least as
strongly. The tree was timed with a slew of 0.054 ns at its first buffer at
the slow corner (run 15); a slower edge delays the whole tree alike.
The insertion delay from ``clk`` to the block's flops and SRAM clock pins is
given below for the top that release 1.4 hands off, over all 10,477 sinks
with the ECO's 32 flops and the 112 spare flops, with the mean of each
sink's early and late arrival, the latest late arrival and the spread of the
means (flat clock report on sign-off's extraction, run 28). Release 1.3's
top gave 3.241 and 1.435 ns with 0.228 and 0.142 ns of skew (run 23),
release 1.2's 3.163 and 1.365 ns with 0.240 and 0.133 ns (run 21). In
release 1.4 the top's own flops reached from 2.763 to 3.046 ns at the slow
corner, the partitions' from 2.855 to 3.097 ns. The limits of 5.1 ns of
insertion and 0.7 ns of skew hold for release 2.0 as well.

=============  ===============  ===============  ===========
Corner         Mean             Latest           Skew
=============  ===============  ===============  ===========
Slow           2.968 ns         3.252 ns         0.334 ns
Fast           1.286 ns         1.411 ns         0.154 ns
=============  ===============  ===============  ===========

The port budgets of section 2.5 count from the mean clock arrival at the
block's registers. The chip's registers that talk to the block must be
clocked at that mean, within 0.3 ns, which the top's Liberty gives as the
clock tree path of its ``clk`` pin.

2.2 Reset and test controls
---------------------------

The controls in each mode are listed below. ``rst_n`` is asynchronous and
active low in function, synchronized in the top and again in each partition.
In test mode it is the reset root of both levels and must be held high by
the tester in shift.

=========  ==============  ============  ============  =================================
Mode       ``test_mode``   ``scan_en``   ``rst_n``     Clock
=========  ==============  ============  ============  =================================
Function   0               0             asynchronous  125 MHz (8.000 ns)
Shift      1               1             high          25 MHz (40 ns), from the tester
Capture    1               0             high          one or two pulses of the tester
=========  ==============  ============  ============  =================================

``test_mode`` may change while ``rst_n`` is high once the reset has been
released at both levels, which takes 6 edges of ``clk`` with ``rst_n`` high
and ``scan_en`` low. The change resets nothing. With ``test_mode`` high,
function goes on with ``rst_n`` acting from the pin (interface datasheet,
section 8). The functional constraints hold ``test_mode`` at 0, so a release
of ``rst_n`` in that state is timed only in the shift mode.

``scan_in[4p+3:4p]`` and ``scan_out[4p+3:4p]`` are partition ``p``'s four
chains and ``[19:16]`` the top's own. The SRAMs are not scanned. The chains
are stitched by location after a first global placement and their order is
written to ``build/<level>/scan_chains.txt``. In function the scan ports
carry nothing. The chip should tie ``scan_in`` low and leave ``scan_out``
unread.

2.3 Supply
----------

The block's supply pins are its TopMetal2 straps. Straps of VDD and VSS,
10 um wide, run east-west over the whole block at a pitch of 70 um, 25 um
apart. The chip's grid must land on both ends of every full-width strap, at
x = 5.48 and 3,159.64 um. Those 112 points are the sources of sign-off's
static IR-drop analysis. The drop within the block, partitions included,
was at most 0.189% per rail in release 1.4 (run 28), against 3% for the
block and the chip's grid together (Rakaposhi-RAP specification,
section 8). The block has no other supply, and no I/O cells.

2.4 Keep-outs and neighbours
----------------------------

Every layer up to TopMetal2 is used inside the outline, TopMetal2 for power
only, so the chip routes no signal over the block. The pins stand on the
west edge (sample port, reset, test controls, scan and ``clk``) and on the
north edge (map and register ports, about the middle of the edge). The
south and east edges carry no pin and face the receiver's analog front end.
The neighbours on each edge are listed below.

=====  =========================================================  ==========
Edge   Neighbour                                                  Pins
=====  =========================================================  ==========
West   Downconverter (sample port), clock and test controller     sample_*,
                                                                  clk, rst_n,
                                                                  test, scan
North  Host bus and DMA (register and map ports)                  reg_*,
                                                                  map_*
South  Analog front end                                           none
East   Analog front end                                           none
=====  =========================================================  ==========

2.5 Port budgets
----------------

The chip's side of each port is listed below. Each budget is the time
outside the block, counted from the mean clock arrival at the block's
registers, with 0.25 ns of setup and 0.05 ns of hold uncertainty. The
budgets are the same in release 2.0. What they leave inside the block at
8.000 ns is given in the interface datasheet, section 10.

=======================================  =====  ======================================
Ports                                    Mode   Timing outside the block
=======================================  =====  ======================================
sample_valid, sample_data                both   3.4 ns into the block, minimum 0
sample_ready                             both   3.4 ns from the block, minimum 0
map_valid, map_data, map_last            both   4.3 ns from the block, minimum 0
map_ready                                both   4.3 ns into the block, minimum 0
reg_req, reg_write, reg_addr, reg_wdata  both   asynchronous, 5.0 ns bound inside
reg_ack, reg_rdata                       both   asynchronous, 5.0 ns bound inside
rst_n                                    func   asynchronous, 5.0 ns bound inside
rst_n, scan_in, scan_out                 shift  10.0 ns each way, minimum 0
=======================================  =====  ======================================

The register port has no clock. Its address, data and direction must be
stable from before ``reg_req`` rises until ``reg_ack`` does, and over a
reset until ``reg_req`` falls (interface datasheet, sections 4.1 and 7.3).
``reg_rdata`` is valid while ``reg_ack`` is high.

3. What the top's Liberty assumes
=================================

The top's timing views are written from the routed netlist with sign-off's
extraction of the same corner, one mode and one corner a session. Their
arcs count from the ``clk`` pin with the block's tree included, the
insertion delay is given as the clock tree path of ``clk``, and the inputs
were timed without a driving cell. The register port's bounds are not in
the views: the writer models ``reg_ack`` and ``reg_rdata`` as outputs of
the clock, so the chip must keep them asynchronous, with a bound of its
own. The partition's own views, which the top was built from, were written
from the flow's extraction.

3.1 Views by mode
-----------------

Each mode is timed with its own views and the resolved constraints of the
same mode, as listed below. Every file holds the cell ``rap_top`` in a
library named after the file (``rap_top_shift_slow`` in
``rap_top_shift_slow.lib``). No view is written for capture.

=====  ===================================  ======================  ====================  =========================
Mode   Views                                Constraints             Clock                 Held in the constraints
=====  ===================================  ======================  ====================  =========================
func   ``rap_top_slow.lib``, ``_typ``,      ``rap_top_func.sdc``    125 MHz (8.000 ns)    ``test_mode`` = 0,
       ``_fast``                                                                          ``scan_en`` = 0
shift  ``rap_top_shift_slow.lib``,          ``rap_top_shift.sdc``   25 MHz (40 ns)        ``test_mode`` = 1,
       ``_typ``, ``_fast``                                                                ``scan_en`` = 1
=====  ===================================  ======================  ====================  =========================

The shift views hold only while the tester keeps ``scan_en`` and
``test_mode`` high, as the shift constraints do. Neither control has an
arc in any view.

3.2 Arcs at the ports
---------------------

The arcs that each mode's view gives at the ports are listed below. The two
modes differ only at ``rst_n``.

=============================================  =======================  =======================
Ports                                          Functional view          Shift view
=============================================  =======================  =======================
``clk``                                        clock tree path,         as in function
                                               minimum period and
                                               pulse width
``sample_valid``, ``sample_data``,             setup and hold to        as in function
``map_ready``                                  ``clk``
``sample_ready``, ``map_valid``,               clock to output          as in function
``map_data``, ``map_last``
``reg_req``, ``reg_write``, ``reg_addr``,      setup alone              as in function
``reg_wdata[23:0]``                            (asynchronous)
``reg_ack``, ``reg_rdata``                     clock to output          as in function
``rst_n``                                      setup alone              setup and hold to
                                               (asynchronous)           ``clk``
``scan_in``                                    setup and hold to        as in function
                                               ``clk``
``scan_out``                                   clock to output          as in function
``scan_en``, ``test_mode``,                    none                     none
``reg_wdata[31:24]``
=============================================  =======================  =======================

In test mode ``rst_n`` clears every top flop with an asynchronous reset
directly, the reset synchronizer's flops among them, and the flops that
take the reset at a clock edge load it from the synchronizer's flops. The
setup and hold of ``rst_n`` in the shift view therefore hold the recovery
and removal of the flops that the pin clears. Both modes' views are built over the partition's functional views,
so the reset paths inside the partitions count in the shift view only as
far as the partition's functional arcs at its ``rst_n`` pin. Those paths
are timed by the partition's own shift-mode sign-off, against its budget
at that pin.

``make handoff`` reads every view back against the constraints of its own
mode, and fails when a view is missing or does not read, or when it leaves
a port of its mode untimed: the sample and map ports in function, and
``scan_in`` and ``scan_out`` in shift.

4. Partition placement rules
============================

Every copy is placed with its pin edge facing the spine: the south row in
R0, the north row mirrored about the x axis (MX). Mirroring keeps each pin's
x, so the one pin set serves every placement. Other orientations are not
supported, since the pin edge would then face a partition or the die edge.
The partition's height follows its cells and is derived again for each
release (Rakaposhi-RAP specification, section 7.1). In release 1.4 the
partition is 1,539.84 x 869.40 um, and the copies' lower left corners stand
at x = 40.32 and 1,620.00 um, at y = 7.56 um for the south row and
y = 1,016.82 um for the north row, whose own origin falls at y = 1,886.22 um
after mirroring. A 39.84 um channel lies between the columns and a
139.86 um spine between the rows, all on the row grid of 0.48 x 3.78 um.

The partition's pins all lie on its north edge (in R0), at y = 869.40 um in
release 1.4 (861.84 um in release 1.3, 876.96 um before), on Metal2 and
Metal4 in alternation at a 1.92 um pitch, in groups by interface. Each pin
keeps its x and its place in the order, since the width did not change.
``clk`` stands at the middle of the edge, at x = 769.92 um. West of it lie
the configuration, broadcast and reset pins; east of it the dump pins and
then the test pins.
The abstract obstructs Metal1 to Metal5 over the whole outline except
windows at the signal pins, and TopMetal1 except the partition's supply
straps. Only power may cross a partition. The top joins the partition's
TopMetal1 supply straps from TopMetal2.

Each partition is signed off alone in a fixed electrical environment, and
the top holds every copy to it by a buffer at the mouth of every signal pin,
placed in the first row past the partition's halo. The rules that a top must
keep are listed below. The buffers and their stubs to the pins are
``dont_touch``, so no repair of the top puts logic between a buffer and its
pin. ``make budgets`` measures every pin of the four copies at both corners
in both modes on sign-off's extraction, and fails when a load or a slew
exceeds what the partition is timed with.

=====================  ==========================================  ======================================
Pins                   In the top                                  Partition's constraints
=====================  ==========================================  ======================================
Inputs but ``clk``     ``sg13g2_buf_8`` at the pin, whose own      ``sg13g2_buf_4`` with a 1.0 ns input
                       input slew is at most 1.0 ns                slew (late), sharp (early)
``clk``                ``sg13g2_buf_8`` arm end of the top's       ``sg13g2_buf_4``
                       H-tree at the pin
Outputs                one ``sg13g2_buf_4`` input at the pin       0.010 pF; ``pw_data`` 0.100 pF,
                                                                   ``pw_valid`` 0.150 pF, ``scan_out``
                                                                   0.180 pF
Tied inputs            tie cell, no buffer                         not compared
=====================  ==========================================  ======================================

The output loads stay those that a top without mouth buffers gave the
partition, as margin for a top that buffers its pins differently.

5. Rebuilding a changed partition
=================================

The top's synthesis and layout read the partition's abstract and its slow
Liberty view, and the top's clock tree delays its own registers to the
partition's internal latency as the views give it. A change to the
partition therefore rebuilds in this order, each step redone by ``make``
when its inputs' content changes:

#. the partition's flow to GDS, and its views at each corner, one corner a
   session (``make final-rap_group views-rap_group``);
#. the release's top from synthesis on, with the new views
   (``make final-rap_top``);
#. the budgets, loads and slews measured on the new top (``make budgets``),
   and the partition's constraints changed only where the top's side
   misses;
#. the whole sign-off of the partition and of the top, and the own checks
   (``make signoff``), then the hand-off set (``make handoff``).

The top's sign-off reads the partition's run, so the partition's run must
be current first. A change of pin position or order changes the top's
routing and its diodes at the partition pins, so it needs the same sequence.

5.1 Partition views of release 1.2
----------------------------------

Release 1.2 changed the partition's RTL and rebuilt it in the same outline,
with the same pins, pin order and SRAM places, so its abstract is that of
release 1.1 and the top's floorplan, mouth buffers and budgets stay. Its
clock gates add a gate level in front of most of its registers, and its
views give the clock latency listed below, from the ``clk`` pin to the
registers and SRAM clock pins, at an input slew of 0.097 ns (``min`` and
``max_clock_tree_path`` of each view; run 21).

=========  ====================  ====================
Corner     Release 1.1           Release 1.2
=========  ====================  ====================
Slow       0.907 to 1.081 ns     1.032 to 1.235 ns
Typical    0.594 to 0.728 ns     0.676 to 0.808 ns
Fast       0.402 to 0.513 ns     0.467 to 0.556 ns
=========  ====================  ====================

The top's tree delays its own registers to the partitions' mean arrival, so
it absorbs the added latency. The Liberty views hold no power. Each
partition draws 15.81 mW on the dwell workload at the typical corner
(17.86 mW in release 1.1), and the block with its four partitions 72.39 mW
(80.56 mW), as sign-off's power check gives them (run 21).

5.2 Partition views of release 1.3
----------------------------------

Release 1.3 rebuilt the partition with release 1.2's RTL in an outline four
rows lower, 1,539.84 x 861.84 um, derived from its cells at 52% (Rakaposhi-RAP
specification, section 7.1). Its abstract changes in height only: every
signal pin keeps its name, layer, x and order, and stands at y = 861.84 um
on the north edge. The top was rebuilt around it at 3,165.12 x 1,916.46 um,
with the copies at the origins of section 4, and its budgets, mouth buffers
and feed points were derived again (``make budgets``, run 23). Each SRAM's
read capture registers now stand across the halo from its data-out pins,
which lengthens the partition's clock tree a little; its views give the
clock latency listed below, from the ``clk`` pin at an input slew of
0.097 ns, read from the clock tree arcs of each view (run 23).

=========  ====================  ====================
Corner     Release 1.2           Release 1.3
=========  ====================  ====================
Slow       1.033 to 1.235 ns     1.119 to 1.301 ns
Typical    0.677 to 0.808 ns     0.744 to 0.892 ns
Fast       0.467 to 0.556 ns     0.521 to 0.641 ns
=========  ====================  ====================

The release 1.2 column is read from run 22's views in the same way, 1 ps
off the table of section 5.1 at the slow corner. Each partition draws
15.83 mW on the dwell workload at the typical corner, and the block with
its four partitions 72.47 mW (sign-off's power check, run 23).

5.3 Partition views of release 1.4
----------------------------------

Release 1.4 adds 12 islands of spare cells to the partition and derives its
outline again at 52% with them, two rows taller, 1,539.84 x 869.40 um
(Rakaposhi-RAP specification, sections 7.1 and 7.3). Every signal pin keeps
its name, layer, x and order, and stands at y = 869.40 um. The top was
rebuilt around it at 3,165.12 x 1,931.58 um with the origins of section 4,
and its budgets and feed points were derived again (``make budgets`` and
``make single-budgets``, run 28). The spare flops are sinks of the
partition's clock tree, and the views give the latency listed below, read
in the same way from the rising clock tree arcs at 0.097 ns (run 28).

=========  ====================  ====================
Corner     Release 1.3           Release 1.4
=========  ====================  ====================
Slow       1.119 to 1.301 ns     1.086 to 1.326 ns
Typical    0.744 to 0.892 ns     0.709 to 0.872 ns
Fast       0.521 to 0.641 ns     0.484 to 0.615 ns
=========  ====================  ====================

Each partition draws 15.91 mW on the dwell workload at the typical corner,
and the block handed off, the metal-only change's top with its four
partitions, 72.89 mW (sign-off's power check, run 28).

5.4 Partition views of release 2.0
----------------------------------

Release 2.0 rebuilds the partition from release 1.4's RTL with ``clk`` at
8.000 ns, with 0.30 ns of setup kept in hand by its flow and the pin-edge
band's spare islands a tenth of the band's height above its floor
(Rakaposhi-RAP specification, section 1.5). No register stage is added, so
every pin keeps its cycle behaviour, and the rules of section 4 stay. The
partition's views and resolved constraints of function are written at
8.000 ns. The budget values in the partition's constraints
(``constraints/rap_group/ports.sdc`` and ``func.sdc``) are those of release
1.4. The budgets are derived again from the grade's top at 8.000 ns with
``make budgets`` in the release run, in the order of section 5, and the
partition is timed with them.

The views hold no power. The block's power at 8.000 ns is bounded by the
goals of the Rakaposhi-RAP specification, section 8, at most 142.9 pJ a
cycle for a partition and 653.9 pJ for the block with its partitions
(17.86 and 81.74 mW at 8.000 ns).

5.5 Partition views of release 2.1
----------------------------------

Release 2.1 changes the partition's weight store and input registers so
that a reset reaches the weight SRAM's inputs only at a clock edge
(Rakaposhi-RAP specification, section 1.6). The outline, pins, pin order,
SRAM places and the rules of section 4 stay, and the budgets are derived
again from release 2.1's top with ``make budgets`` (run 33). The top now
holds ``pw_ready`` high from a taken dump beat to the next one, so
``pw_ready`` can be high in a cycle in which ``pw_valid`` is low (interface
datasheet, section 9). Each partition draws 16.84 mW on the dwell workload
at the typical corner, and the block with its four partitions 77.10 mW
(134.7 and 616.8 pJ a cycle, sign-off's power check, run 33).

5.6 Release 2.2
---------------

Release 2.2 changes only the top: its configuration path, from the register
port's access to the partitions' configuration pins, takes the reset at a
clock edge (Rakaposhi-RAP specification, section 1.7). The partition's
views, outline and pins are release 2.1's, byte for byte, and the budgets
are derived again from release 2.2's top with ``make budgets`` (run 35), in
the partition budgets document. At the block's ports nothing changes: the
reset is still asserted asynchronously, and ``reg_ack``, ``reg_rdata``,
``sample_ready``, ``map_valid`` and every ``pw_valid`` still fall as soon as
it is. The block with its four partitions draws 77.08 mW on the dwell
workload at the typical corner (616.7 pJ a cycle, sign-off's power check,
run 35).

5.7 Release 2.3
---------------

Release 2.3 changes both levels so that the registers that take the reset
at a clock edge take every reset, also one shorter than a period
(Rakaposhi-RAP specification, section 1.8). The partition's weight store
takes its reset from the partition's own reset synchronizer flops, and in
test mode the partition drops a configuration write that arrives while its
reset is held. Its outline, pins, pin order, SRAM places and the rules of
section 4 stay, and its abstract's pins are release 2.2's, shape for shape.
The partition and the top are laid out again, and the budgets are derived
again from release 2.3's top with ``make budgets`` (run 37), in the
partition budgets document. At the block's ports every transfer keeps its
timing, and a reset shorter than a period now has every effect that the
interface datasheet gives in section 8. Each partition draws 17.10 mW on the dwell workload at the
typical corner, and the block with its four partitions 78.15 mW (136.8 and
625.2 pJ a cycle, sign-off's power check, run 37).
