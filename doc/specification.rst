.. ===========================================================================
.. specification.rst : design, floorplan and clocking of Rakaposhi-RAP
.. ===========================================================================

=============================
Rakaposhi-RAP specification
=============================

1. Design
=========

Rakaposhi-RAP is the range-azimuth processor of an HF backscatter sounder's
receiver. It takes array-element samples from the downconverter, forms 16
azimuth beams over 256 range gates, compresses each pulse against a binary
phase code, integrates power over a dwell, and sends the host DMA a
log-power map with one clutter leading edge per beam. It is built in IHP
SG13G2 as a top level ``rap_top`` holding its own logic and four copies of one
hardened partition ``rap_group``, each serving a beam group of 4 beams. One
clock ``clk`` runs at 125 MHz (8.000 ns) in function from release 2.0
(section 1.5) and at 25 MHz in scan shift. The ports, registers and number
formats are specified in the Rakaposhi-RAP ports, registers and formats
document; this document gives the structure, the rates, the floorplan, the
clocking and the budgets.

The fixed names are listed below.

=================================  ==============================================
Item                               Name
=================================  ==============================================
Top level, module and sign-off     ``rap_top``
Partition, module and sign-off     ``rap_group``, instances ``u_group0`` to
                                   ``u_group3``, beams 4p to 4p+3
Clock port and SDC clock           ``clk`` at both levels
Timing modes                       ``func`` (125 MHz), ``shift`` (25 MHz,
                                   scan_en = 1, test_mode = 1)
Sizing parameter                   ``LANES`` in ``rap_pkg``, 2
=================================  ==============================================

1.1 RTL freeze
--------------

The RTL is frozen at commit 8bb51f9. The last changes before the freeze were
the broadcast assertions of ``rap_top``, which now hold across a reset
shorter than a clock period, and the wording of the register port's
handshake in the ports, registers and formats document (section 4.1). Both
came from the coverage probes; neither changed the logic. Both levels were
signed off in full on this RTL. A later change to ``rtl/`` needs a failing
test, a sign-off report or a review finding that asks for it, and reopens
the sign-off of every level that it touches.

1.2 Release 1.1
---------------

Release 1.1 adds the BLANK register, which sets the first gate that the edge
search may report (ports, registers and formats document, sections 4.2, 4.4
and 6.5). It is the first functional change after release 1.0 and is made as
an ECO on the routed top. The change is held in ``eco/01_blank_rtl.patch``,
which make applied to a copy of the frozen RTL for the ECO up to release
2.0. From release 2.1 the change is part of ``rtl/`` (section 1.6). The
partitions are not touched.

BLANK follows the path of THRESHOLD. A write to 0x000A loads it, the dwell's
first accepted beat copies it into the dwell set of that dwell's parity, and
the dump parity selects the set for the edge search. The edge search takes
its own copy with each beam's level, after the beam's floor window. It needs
that copy because the dump parity changes when the collector takes the last
gate step, while the last gates of the last beam are still in the log
converter. The search then refuses a hit whose first gate (the gate count
minus 2) lies below its copy. The run counters are left as they were, and
the first gate that this gives is the one that a search skipping the gates
below BLANK would give.

The added registers are listed below. Each is a scan flop on one of the
top's chains and takes its clock from a leaf of the existing tree beside the
logic that it joins.

==============================  =====  ================  ==================================
Register                        Bits   Clock             Loaded
==============================  =====  ================  ==================================
``u_registers.blank_q``         8      ``clk``           on a write to 0x000A
``u_registers.blank_set_q``     2 x 8  ``clk``           at a dwell's first accepted beat,
                                                         the set of the dwell's parity
``u_edge_detector.blank_q``     8      gated dump clock  at the end of each beam's floor
                                                         window
==============================  =====  ================  ==================================

The next-state logic of the existing registers below changes, and that of no
other register:

- ``u_edge_detector.g_group[p].found_q[b]`` and
  ``u_edge_detector.g_group[p].edge_q[b]`` of all 16 beams (144 flops),
  through the refused hit;
- ``u_register_port.rdata_q[7:0]`` (8 flops), which read BLANK at 0x000A.

With BLANK at 0 the added registers hold 0 and every hit is allowed, so
every output follows release 1.0.1 cycle for cycle. A read of 0x000A is the
one access whose result differs from release 1.0.1, where that address is
unlisted.

1.3 Release 1.2
---------------

Release 1.2 lowers the partition's power on the dwell workload and changes
only the partition's RTL in ``rtl/``. Register groups that hold in most
cycles get clock gates, and a few registers that loaded in every cycle now
hold while their valid bit is low (section 6.1). Every value at the pins of
both levels stays that of release 1.1, cycle for cycle. The top's RTL, the
ECO's patches and the bench are unchanged, and the partition's outline, pins
and macro placement stay, so the top's floorplan and budgets stay as well.
The change reopens the sign-off of both levels, because the top is rebuilt
on the new partition.

1.4 Release 1.4
---------------

Release 1.4 adds the single-dwell mode, bit 1 of CONTROL (ports, registers
and formats document, sections 4.2 and 4.5). It is the second functional
change after release 1.0 and is made as a metal-only change on the released
top, from the spare cells beside the register port. The partitions are not
touched. The change is held in ``eco/single/01_single_rtl.patch``, which
make applied to the copy of the RTL after the BLANK patches up to release
2.0. From release 2.1 it is part of ``rtl/`` (section 1.6).

The mode needs one register and the logic that clears enable, both in
``rap_registers``. The sequencer's ``dwell_start``, the acceptance of a
dwell's first beat, already reaches the register block, where it loads the
dwell sets. That signal now also clears ``enable_q`` when ``single_q`` is
set, and a host write to CONTROL on the same edge takes precedence. No signal is added
between units, and the sequencer's logic is unchanged: with enable clear it
stops at the dwell's end, as after a host's disable.

The added register is listed below. It is a spare scan flop of the island
beside the register port, so it is already a sink of the clock tree and a
member of one of the top's chains. The plan put it in the sequencer's
island, but every net that the change joins lies within about 150 um of the
register port's island and some 500 um east of the sequencer's, and longer
wires would need diodes that a metal-only change cannot add. Its RESET_B is
moved from the island's tie cell to the core reset of the register block.

==========================  =====  =======  ===================================
Register                    Bits   Clock    Loaded
==========================  =====  =======  ===================================
``u_registers.single_q``    1      ``clk``  on a write to 0x0001, from bit 1
==========================  =====  =======  ===================================

The next-state logic of the existing registers below changes, and that of no
other register:

- ``u_registers.enable_q``, which the dwell start clears while ``single_q``
  is set;
- ``u_register_port.rdata_q[1]``, which reads ``single_q`` at 0x0001.

Made from spare cells, the change needs seven gates beside the new flop:
three that load ``single_q`` (two NAND2 and an OR-AND-invert used as a
third), two that clear ``enable_q`` and two that add ``single_q`` to the
read data. One island's 2 flops and 11 gates hold them. The island's
multiplexer would have loaded ``single_q`` alone, but a clock leaf's Metal2
runs over its data pins in the released top, and the router found no access
to them with that wire held.

With ``single_q`` at 0 the clear is never made and bit 1 of CONTROL reads 0,
so every output follows release 1.3 cycle for cycle. A CONTROL write with
bit 1 set is the one access whose result differs from release 1.3, which
ignored that bit.

1.5 Release 2.0
---------------

Release 2.0 is a faster speed grade of the same design. ``clk`` runs at
125.0 MHz (8.000 ns) in function, in place of 117.5 MHz (8.51 ns). Scan
shift stays at 25 MHz (40 ns), and the uncertainty (0.25 ns for setup and
0.05 ns for hold) and the 5% OCV derate are unchanged. The period of
8.51 ns remains the longest that this specification allows, and a layout
that meets 8.000 ns meets it as well. Release 2.0 is signed off at commit
199ca4a (run 32); release 1.4 remains the signed-off 117.5 MHz design, built
from its own commit.

The grade changes no RTL and no ECO patch. It changes the constraints, the
configurations and the flow, as listed below.

=========================  ================================  ======================================
Item                       Release 1.4                       Release 2.0
=========================  ================================  ======================================
Clock in the constraints   8.51 ns in ``func``               8.000 ns in ``func``, both levels
Clock in sign-off          the locked 8.51 ns                a tighter ``[[timing.clock]]`` entry
                                                             for ``clk`` in mode ``func`` at
                                                             8.000 ns after the locked limits, in
                                                             every configuration
Power goals                16.3 and 74.6 mW (release 1.2)    142.9 and 653.9 pJ a cycle (section 8)
Die-area goals             1,339,000 and 6,114,000 um2       1,378,000 and 6,297,000 um2
                                                             (section 7)
Flow's setup margin        0.15 ns at the clock tree and     0.30 ns at the clock tree, global
                           global route, 0.10 ns after       route and post-route repair in the
                           route                             partition
Pin-edge band islands      at the band's mid-height          a tenth of the band's height above
                                                             its floor (section 7.3)
SRAM read ports' clock     a delay buffer where the pin      no delay buffer; a bank out of its
                           arrived early                     window moves the pin's clock net
                                                             (section 6)
Top's repair               to the cells' 2.5 ns slew         to a 0.75 ns slew on data nets
=========================  ================================  ======================================

Both levels were synthesized and placed from release 1.4's RTL with ``clk``
at 8.000 ns, with scan flops, clock gates, OCV and uncertainty in (run 30).
No endpoint failed at placement at either level. Sign-off's timing of the
first routed partition found one failing group, the MAC lanes. The figures
are listed below.

================================  ==========  ===================  ==========================
Stage                             Level       Worst setup slack    Failing endpoints
================================  ==========  ===================  ==========================
Placement                         rap_group   +0.500 ns            none
                                              (integrator SRAM
                                              read)
Placement                         rap_top     +1.060 ns            none
First route, sign-off's timing    rap_group   -0.076 ns            6, MAC lanes
                                                                   (``u_beamformer``)
================================  ==========  ===================  ==========================

The worst failing path runs from ``u_beamformer.sample_q[7]`` to
``u_beamformer.dot_im_q[21]``. Its logic after the clock-to-output is about
5.5 ns of gates, within the register-to-register budget of about 6.7 ns
(section 9). The rest of its delay was a weak inverter and buffer chain on
the sample register's fanout, in which an ``sg13g2_inv_1`` drove 97 fF. The
path is therefore left to the flow and not cut in the RTL, and the
partition's flow keeps 0.30 ns of setup in hand in its repair.

No register stage is added anywhere, so every cycle and latency of the
ports, registers and formats document stays. The broadcast latency is
4 cycles, equal for the four partitions, a vector takes 32 cycles at
LANES = 2, and the integrator reads on port A and writes on port B two
cycles later. No stage shows at the partition's pins, so ``make compare``
still compares the partition with release 1.1's partition RTL, whose pin
behaviour release 1.4's partition RTL shares. Every capture bank stays at
its macro's data-out edge and is clocked at or after its macro, by at most
0.15 ns (section 6).

The BLANK ECO and the metal-only change are made again on the grade's
routed top, each with its own sign-off configuration, and the hand-off is
built from the changed top at 8.000 ns. The testbench is release 1.4's
locked bench, run at the constraints' period. Release 2.0 is signed off
when one clean ``make signoff`` gives SIGNOFF PASS at every level and passes
every own check. In run 30 all four sign-off runs passed at 8.000 ns, but
the flat clock report on sign-off's extraction found the bank of each
partition's second integrator macro 0.010 ns before its macro: the flow had
timed the slow corner on nominal wires, where sign-off reads 12% more
capacitance. Run 31 times each routed stage on its corner's own scale and
sets every bank after its macro on sign-off's extraction, by the mean
arrival of its registers (``u_turn_ram0``'s earliest register stands
0.001 ns before its macro at the slow corner). Run 32, a clean ``make
signoff`` and ``make handoff`` of commit 199ca4a, rebuilt those layouts
byte for byte and passed, and release 2.0 is that commit. A target
of the grade that three different, well-founded attempts miss stands in
``signoff/pending`` with its best figure and cause, the configurations keep
8.000 ns and the grade's goals, and release 1.4 remains the signed-off
design.

1.6 Release 2.1
---------------

Release 2.1 mends five faults of release 2.0 at the top's ports and lays out
both levels again from one RTL at 8.000 ns. ``rtl/`` now holds the BLANK
register (section 1.2) and the single-dwell mode (section 1.4) as well, so
the ECO stage and the metal-only change are no longer made; their patches,
edit list, scripts and sign-off configurations stay in the tree and run at
commit 199ca4a. The testbench is the released bench with the BLANK,
single-dwell and port-fix bench patches applied in that order.

The five mends are listed below, with the rule that each restores.

===  ====================================  ==============================================
No.  Fault in release 2.0                  Mend
===  ====================================  ==============================================
1    STEP reloaded at every dwell, so a    STEP is taken when the first beat of a step's
     write during a frequency step         first dwell is accepted (ports, registers and
     changed that step's length            formats document, section 4.4)
2    A weight write held the first beat    No hold. A write accepted up to the swap edge
     of a step's last vector, up to 23     is stored within 17 cycles; the new bank is
     edges, so the input lost its rate     first read at least 28 cycles after the swap
                                           (section 7.2 of that document)
3    The assertion that no swap meets a    Removed with the hold, whose race with the
     write fired on legal input            capture edge it described
4    A dump took 3 cycles per gate step    ``pw_ready`` stays high from a taken step to
                                           the next, so a step takes 2 cycles (section 2)
5    A reset during a weight write could   The weight store takes the reset at a clock
     move the weight SRAM's inputs         edge through ``store_rst_n`` (section 6)
     between edges
===  ====================================  ==============================================

Mend 4 is made in the top's profile collector. Each integrator already
offers its next sum on the edge after a sum is taken, so the partition's
pins change only in when ``pw_ready`` is high, and ``make compare`` still
compares the partition with release 1.1's partition RTL. Mend 5 changes the
partition's weight store and input registers. Release 2.1 is signed off at
commit 72483c9 (run 34), and its figures are recorded in runs/33 and the
README.

1.7 Release 2.2
---------------

Release 2.2 mends one fault of release 2.1. The top cleared the registers
on the partitions' configuration pins, its configuration stage and the
register port's access asynchronously with the synchronized reset, so a
reset asserted while a weight write crossed a partition's pins could reach
the partition's pin registers inside their setup or hold window, and the
weight store could then write a weight that the host did not write. The
top's configuration path now takes the reset at a clock edge (section 6),
so a partition takes a write whole or not at all on every edge, as the
ports, registers and formats document requires in section 8.

The change is in the top's RTL alone: ``rap_top``, the register port, the
register file, the broadcast and the sequencer. The partition's RTL, layout
and views are release 2.1's, byte for byte, and only the top is laid out
again. The top gains two flops (the configuration path's reset
synchronizer), and 231 of its flops now have RESET_B tied high: 227 reset
in their data path, and the four flops of the request and reset
synchronizers have no reset. The top's post-route repair runs its design repair only
in a round that a broken limit or a net inside the margin needs, since on
the new top it buffered the reset tree against coupling in every round
without end. Release 2.2 is signed off at commit 26179fc (run 36), and its
figures are recorded in runs/35 and the README.

1.8 Release 2.3
---------------

Release 2.3 mends three faults of release 2.2, which came from registers
that take the reset at a clock edge (releases 2.1 and 2.2) lagging or
missing a reset that the rest of the block takes at once. Each is listed
below with the rule that its mend restores.

===  ====================================  ==============================================
No.  Fault in release 2.2                  Mend
===  ====================================  ==============================================
1    A reset shorter than a period ended   The access state clears on the first edge of
     the register file's reset before the  any reset, from the held reset, and the
     access state's, so the access was     register file, ``reg_ack`` and ``reg_rdata``
     made and acknowledged afterwards      load nothing while it is asserted (ports,
                                           registers and formats document, section 7.3)
2    In test mode a pin reset shorter      The sequencer's registers and each weight
     than a period missed the sequencer's  store take the held reset, which covers an
     bank and swap window and each weight  edge for a reset of any width (section 8 of
     store                                 that document)
3    ``broadcast_equal`` fired when        The assertion expects every pin register
     ``cfg_rst_n`` dropped a write in the  cleared after an edge at which ``cfg_rst_n``
     configuration stage                   was low
===  ====================================  ==============================================

In test mode the pin clears the partition's settings at once, while the
top's configuration path clears two edges later. A setting written just
before a short pin reset, or issued by an access that the reset ended, then
still reached all four partitions, so the partition now drops a
configuration write that reaches its pins while its held reset or
``store_rst_n`` is asserted, in test mode alone (section 6). Mends 1 and 3
are made in the top, and mend 2 in the top's sequencer and the partition's
input stage, so both levels are laid out again. The top's placement now
legalizes its cells before the placed repair, since global placement had
left the map queue's counter over a partition and legalization split its
logic 880 um apart, and a read port's clock is moved only where that sets
its bank inside the window (section 6). Release 2.3 is signed off at
commit 29c78e4 (run 38), and its figures are recorded in runs/37 and the
README.

2. Data flow and rates
======================

Each accepted beat is registered in the top and broadcast with the
sequencer's markers to all four partitions. Each partition multiplies every
element by 4 complex weights and accumulates one sample per beam per vector,
collects a pulse in its corner-turn buffer, and one pulse later reads it back
one beam at a time for the pulse compressor, the power stage and the
integrator. After a dwell's last pulse a dump pass sends each beam's sums to
the top, the floor window first, and the top converts them to log power,
finds the floor and the edge, and sends the map.

The rates follow from two MAC lanes per partition and are listed below.

=====================================  ===========================================
Quantity                               Value
=====================================  ===========================================
Beats accepted                         at most one every 2 cycles (4/LANES)
Vector interval                        32 cycles (64 products on 2 lanes)
Pulse repetition                       8,192 cycles (65.5 us at 8.000 ns)
Pass of a pulse                        4 beams x (256 + 15) samples, under 1,200
                                       cycles
Dump after a dwell's last pulse        4 x (2^WLOG + 256) gate steps, one every
                                       2 cycles, at most 3,072 cycles
Map per dwell                          2,048 log-power beats and 8 edge beats
=====================================  ===========================================

A pass and a dump together take at most 4,272 cycles, about half a pulse
repetition, so the engine never delays the input while the map is taken at
full rate.

3. Partition
============

The partition holds the units listed below.

=================  ==============================================================
Unit               Function
=================  ==============================================================
Input register     registers every broadcast and configuration pin; reset root
Weight store       holds one host write whole; packed reads and masked writes of
                   the weight memory
Beamformer         LANES complex MAC lanes, four beam accumulators, rounding and
                   symmetric saturation
Corner turn        two 512x64 buffers in ping-pong by pulse
Pulse compressor   16-tap binary code correlator, 20-bit I/Q
Power stage        squarer, scaling and saturation to 24 bits
Integrator         read-add-write of the 32-bit sums and the dump pass
Settings           the dwell's code, code length, scale and window, two sets by
                   dwell parity
Pass control       serializes passes and dumps
=================  ==============================================================

The corner turn writes the sample of beam ``b``, gate ``g`` at word
``128b + g/2``, half ``g mod 2``, with the bit mask. The integrator keeps beams
0 and 1 in one two-port macro and beams 2 and 3 in the other, at address
``256(b mod 2) + g``. It reads a word on port A, registers it at the macro's
pins, adds, and writes the sum on port B two cycles later. A pass walks the
addresses once in order, so no two updates in flight share an address and no
forwarding path is needed. An assertion checks that no cycle reads and writes
one address. The first pulse of a dwell writes without reading.

4. Memories
===========

Each partition holds five macros, 20 in all, listed below.

=============  ================================  =====  ==========================
Use            Macro                             Count  Size (um)
=============  ================================  =====  ==========================
Weights        RM_IHPSG13_1P_64x64_c2_bm_bist    1      784.48 x 64.36
Corner turn    RM_IHPSG13_1P_512x64_c2_bm_bist   2      784.48 x 191.34
Integrator     RM_IHPSG13_2P_512x32_c2_bm_bist   2      685.49 x 219.77
=============  ================================  =====  ==========================

Every data output goes straight into a capture register across the halo
from the macro's data-out pins (section 7.1), with no logic in between. The
access times below are those of the macros' slow Liberty views at a 0.19 ns
clock slew and a 5 fF load, and the capture register's setup is 0.30 ns
(``sg13g2_sdfrbpq_1`` at the slews in use). The time that a read leaves for
wire and skew is the period less the 0.25 ns setup uncertainty, the access
with 5% derate and that setup. It is listed below for release 2.0's period
and for the longest period allowed.

=============  ===========  ===========  ====================  ====================
Read           Access (ns)  Derated      Wire and skew at      Wire and skew at
                            (ns)         8.000 ns (ns)         8.51 ns (ns)
=============  ===========  ===========  ====================  ====================
Weights        5.23         5.49         1.96                  2.47
Corner turn    6.48         6.80         0.65                  1.16
Integrator     6.62         6.95         0.50                  1.01
=============  ===========  ===========  ====================  ====================

Each macro sits behind a wrapper that ties the BIST pins inactive and A_DLY
and B_DLY to 1.

The weights are packed: the eight 24-bit weights of an element pair fill
three 64-bit words, a bank takes 24 words (bank 0 at words 0 to 23, bank 1 at
32 to 55), and the beamformer reads three words in every four cycles. In the
192-bit concatenation of the three words, weight ``i = 4(e mod 2) + b`` takes
bits ``24i`` to ``24i + 23``. Weights 2 and 5 of each pair straddle two words.

5. Top
======

The top holds the units listed below.

=================  ==============================================================
Unit               Function
=================  ==============================================================
Sample port        input register, a beat every second cycle at most
Broadcast          one register copy per partition at its pin mouth; 4 cycles
                   from the sample handshake to each beamformer's operand
                   register, equal for all four
Sequencer          counts beats, vectors, pulses, dwells and steps; markers; swap
                   window; a conservative model of the partitions' engine
Register port      synchronizer, four-phase handshake, access qualification
Registers          control, settings in two dwell sets, status, weight writes
Profile collector  takes the four dump streams in lockstep
Log converter      32-bit sum to 16-bit log2, pipelined
Floor and edge     per beam floor over the window and leading-edge search
Map port           map beats and edge beats, valid/ready
Reset              synchronizer with test-mode bypass, one register per
                   partition, test-mode multiplexer after it; the held reset
                   through two more flops gives the configuration path its
                   reset at a clock edge
=================  ==============================================================

6. Clocking, reset and test
===========================

The clock enters at the south end of the west edge. The top's tree runs a
trunk up the west margin and along the spine to a root at the die centre,
then an H to the four partition clock pins, each at the middle of its pin
edge. The top's own registers hang off the trunk and are delayed to the
partitions' mean arrival. The insertion delay from ``clk`` to any flop or SRAM
clock pin is at most 5.1 ns: about 2 ns of top tree to a partition pin, about
2 ns inside the partition, and the rest margin.

The 0.7 ns skew limit across all sinks of both levels is shared out as listed
below.

====================================================  ========
Share                                                 Skew
====================================================  ========
Between the arms of the H                             0.10 ns
Across the sinks of one partition                     0.35 ns
Between the top's registers and the partitions' mean  0.15 ns
Between an SRAM clock pin and its flops               0.10 ns
====================================================  ========

The SRAM write ports' clock pins are scheduled with the registers that
drive them. A read port's capture bank is clocked at or after the macro, by
at most 0.15 ns taken from the partition's 0.35 ns share, with the bank's
mean arrival as its clock (its offset). Release 1.4's flow delayed an SRAM
clock pin that arrived early against all its registers, and that left the
corner-turn macros up to 0.064 ns behind their banks. From release 2.0 a
read port takes no such delay. After global route, a read port whose offset
lies outside 0.02 to 0.13 ns at either corner has its clock buffer's input,
or its pin, moved to a clock net of the same source within 150 um that sets
it inside, and the post-route repair may move it once more. Where no such
net lies within reach, the port stays as built. The read slacks
(section 4) and the path after each bank and the shift-mode hold of the
scan link into it are timed with the offsets as built, and the flat clock
report fails a bank outside 0 to 0.15 ns. The SRAMs' input hold, up to
about 1.2 ns at the slow corner, is met with delay cells. Each two-port
macro has two clock pins, so each partition has 7 SRAM clock sinks.

Clock gates (``sg13g2_slgcp_1`` behind the wrapper ``rap_clock_gate``, test
enable from ``scan_en``) stop registers in the cycles in which they hold. In
the top one gate stops the collector, converter and edge logic outside a
dump. The partition has 18 gates, listed in section 6.1. Its pass clock stops
the corner-turn capture, compressor, power stage and integrator while the
engine is idle, and the other gates stop the input payload, the settings,
the weight store, the pass read order and the beamformer's registers outside
the cycles that load them.

``rst_n`` is synchronized in the top and sent to each partition through a
register, after which a test-mode multiplexer selects the pin. Each reset
synchronizer also gives the output of its own flops, the held reset, in
both modes. The pin clears those flops directly and they release two edges
after the pin, so the held reset covers at least one clock edge for a reset
of any width, also a pin reset shorter than a period with ``test_mode``
high. Every register that takes the reset at a clock edge takes it from the
held reset, which drives data inputs only and never a clear.

In the top, the configuration stage and the registers on the partitions'
configuration pins take the held reset through two more flops
(``cfg_rst_n``), so that it is asserted and released at a clock edge. The
register port's access state and capture clear on the first edge of any
reset and stay clear until ``cfg_rst_n`` is released. The sequencer's
running, bank and swap-window registers, with which the register file
refuses weight writes, clear on the first edge of any reset, and the
register port's request synchronizer has no reset. Every input that the
path loads from therefore moves only at clock edges, so a reset never
passes a write to a partition in part. ``reg_ack``, ``reg_rdata`` and the
register file still clear asynchronously, and none of them loads from an
access while the held reset is asserted, so an access that a reset ends is
forgotten even when the reset is shorter than a period.

Inside the partition a second synchronizer releases the reset 2 cycles
after the port, and is bypassed in test mode. The weight store, whose
registers form the weight SRAM's enable, write, address, mask and data,
takes the partition's held reset through two more flops (``store_rst_n``),
so it is asserted and released at a clock edge and the path to the SRAM's
pins is timed. An asynchronous clear of those registers could change the
SRAM's inputs inside its setup or hold window and write a kept weight. The
configuration payload that feeds the store clears at a clock edge through
its gate for the same reason. With ``test_mode`` high the partition drops a
configuration write that reaches its pins while its held reset or
``store_rst_n`` is asserted. The pin clears the partition's settings at
once, while the top's configuration path clears two edges later and can
still send a write from before the reset or from an access that the reset
ended.

Scan uses muxed-D flops stitched by location after a first global
placement, in chains of at most 600 flops, four per partition and four in
the top. The SRAMs are not scanned.

6.1 Clock gating in the partition
---------------------------------

A register group of at least 8 flops that share one load enable and hold in
most cycles is clocked through its own gate. The load enable becomes the
gate's enable and the hold multiplexer goes, so a gated flop loads on every
edge that its gate passes. Every gate takes ``clk`` directly, so no flop
sits behind more than one gate level.

The partition's RTL holds 2,181 flops, of which 2,058 are gated. They are
listed below by gate, each gate named within the unit of its registers.
Gates marked existing were in the partition before release 1.2.

=====================  ======================================  =======  ===================  =================
Gate                   Registers                               Flops    Gate enable          Clock source
=====================  ======================================  =======  ===================  =================
``u_sample_gate``      ``u_input.in_data``                     32       ``bc_valid`` pin     ``clk``, new gate
``u_cfg_gate``         ``u_input.in_cfg_addr``,                40       ``cfg_valid`` pin    ``clk``, new gate
                       ``in_cfg_data``
``u_code_gate``        ``u_settings.pending_code_q``           16       ``code_write``       ``clk``, new gate
``u_window_gate``      ``u_settings.pending_window_start_q``,  11       ``window_write``     ``clk``, new gate
                       ``pending_window_log_q``
``g_set[p].u_gate``    ``u_settings`` dwell set p (code,       2 x 36   ``set_load``         ``clk``, new gate
                       length, scale, window), p = 0, 1
``u_pending_gate``     ``u_weight_store.pending_bank_q``,      31       ``write_request``    ``clk``, new gate
                       ``pending_pair_q``,
                       ``pending_index_q``,
                       ``pending_data_q``
``g_slot[k].u_gate``   ``u_weight_store`` data of slot k,      3 x 64   ``capture[k]``       ``clk``, existing
                       k = 0 to 2
``u_issue_gate``       ``u_pass_control.issuing_q``,           12       ``issue_load``       ``clk``, new gate
                       ``beam_q``, ``step_q``
``u_vector_gate``      ``u_beamformer.gate_count_q``,          18       ``vector_end``       ``clk``, new gate
                       ``bf_gate``, ``bf_first_pulse``,
                       ``bf_last_pulse``
``u_sample_gate``      ``u_beamformer.sample_q``               32       ``in_valid``         ``clk``, new gate
``u_datapath_gate``    ``u_beamformer.lane_weight_q``,         164      ``datapath_enable``  ``clk``, existing
                       ``dot_re_q``, ``dot_im_q``
``g_phase[h].u_gate``  ``u_beamformer`` accumulators of        2 x 132  ``phase_load[h]``    ``clk``, new gate
                       beams 2h and 2h + 1, h = 0, 1
``u_emit_gate``        ``u_beamformer.bf_data``,               36       ``emit``             ``clk``, new gate
                       ``bf_beam``, ``out_beam_q``
``u_pass_clock_gate``  corner-turn capture, compressor,        1,138    ``engine_busy``      ``clk``, existing
                       power stage, integrator read
                       capture, ``pw_data``
=====================  ======================================  =======  ===================  =================

The enables that the table names by signal are these: ``set_load`` is a
dwell's first beat when that dwell uses set p, ``issue_load`` is a pass start
or a pass that still issues reads, ``vector_end`` is a vector's last beat,
``datapath_enable`` is ``in_valid || op_valid_q``, ``phase_load[h]`` is a
valid product of phase h, and ``engine_busy`` is a pass or a dump.

The other 123 flops stay on ``clk``. They are the valid bits and markers, the
control state of each unit, the reset synchronizer, the integrator's index
and dump counters, and the code length and scale, whose enables load only 4
and 5 flops. The weight store's count of
words still to write (``pending_words_q``, 3 flops) also stays on ``clk``,
outside the pending write's gate, because it counts down on macro writes as
well as loading on a weight write. Bits 31 to 24 of ``in_cfg_data`` are never
read and are removed by synthesis.

The two input payload gates take their enables straight from the pins
``bc_valid`` and ``cfg_valid``, whose budget leaves most of the cycle before
the gate's latch closes. Every other enable comes from registers inside the
partition.

A counter that is cleared in idle cycles must never be gated with its own
pass or dump state, because its clearing edge would then be lost. Gated with
``dump_active``, for example, ``dump_loaded_q`` would keep 1 after a dwell's
dump, and the next dump would end in its first cycle with no beat sent. The
integrator's index and dump counters (34 flops) therefore stay on ``clk``.
On the pass clock they would save about 0.12 mW, but they would see no
clock edge in reset, and the gate-level runs of sign-off, which apply an
asynchronous reset only on a falling edge or at a clock edge, left them at
random values where the top started the partition's reset low.

For the same reason every new gate also opens while the partition's reset
is asserted (its enable is the load enable or ``!rst_n``), so that every
register behind it takes its reset value at a clock edge as well. This
costs nothing in function, since the registers are held in reset.

Some registers were loaded in every cycle although they are read only under
a valid bit. They now hold while that bit is low, so the logic behind them
does not toggle:

- ``u_input.in_data`` while ``bc_valid`` is low, and ``in_cfg_addr`` and
  ``in_cfg_data`` while ``cfg_valid`` is low;
- ``u_beamformer.bf_beam``, read only under ``bf_valid``, and
  ``out_beam_q``, read only in the cycle after an emit. Both load only with
  ``emit``.

Every reader of these registers qualifies them with their valid bit, so the
partition's pins see the values of release 1.1 in every cycle.

The test enable of every gate is the partition's ``scan_en``. In shift every
gate is open and every flop shifts, and in capture (``scan_en`` low) each
gate follows its functional enable. The asynchronous resets reach every flop
from the reset root directly, independent of the gates, so a flop behind a
closed gate is still cleared by a reset. The weight store's registers and
the configuration payload are the exception (section 6): they clear at a
clock edge, and their gates open while ``store_rst_n`` is low.

7. Floorplan
============

Each level's outline follows from its synthesized cells and spare islands
at the start utilization of 52%. The floorplan check holds the start to 52%
within 1 point, so an outline cannot be padded to use a die-area goal.
Sign-off's die-area goals are listed below. Release 2.0's are release 1.4's
dies plus 3%, the most die area that the grade may cost.

==========  ==================  =======================  =======================
Level       Release 1.4's die   Goal, releases 1.3 and   Goal from release 2.0
                                1.4
==========  ==================  =======================  =======================
rap_group   1,338,737 um2       1,339,000 um2            1,378,000 um2
rap_top     6,113,682 um2       6,114,000 um2            6,297,000 um2
==========  ==================  =======================  =======================

7.1 Partition
-------------

The partition's outline follows from its synthesized cells at the start
utilization of 52%, where utilization is the standard cells' area over the
core less the macros and 28 um halos. The width is set by the two SRAM
columns and the 60 um channel between them, so the core's height follows
the cells, and the band along the pin edge is sized from its own cells at
52%. Release 1.0 froze the outline from its first synthesis (266,419 um2 of
cells in 1,539.84 x 876.96 um). Release 1.2's clock gating took 10,000 um2
of hold multiplexers out, so release 1.3 derives the outline again from
release 1.2's netlist, with the floorplan's own sizing: 256,248 um2 of
synthesized cells need a placeable core of 494,064 um2, and the core is four
rows (15.12 um) lower. A trial global route of the derived outline was
within the flow's overflow limit in each band and beside both SRAM columns,
so no keep-out beyond the halos was added (run 23).

Release 1.4 counts the spare islands (section 7.3) with the synthesized
cells. The 3,397 um2 of the partition's 12 islands and the netlist's 256,823
um2 need a placeable core of 505,632 um2 at 52%, two rows (7.56 um) more than
release 1.3's, where the plan had expected one. Its die was within the goal
of that release by 263 um2, so a third row would have broken it. Release
1.4's values are listed below (run 27).

=========================  =================================
Quantity                   Value
=========================  =================================
Die                        1,539.84 x 869.40 um (1.77:1),
                           1,338,737 um2
Core                       1,530.24 x 861.84 um
Placeable core             505,632 um2
Start utilization          51.5% (pin-edge band 51.0%, middle
                           band 51.9%), islands counted
Pins                       125, all on the north edge at
                           y = 869.40 um, each at release
                           1.0's x
=========================  =================================

Release 2.0 derives the outline again in the same way, from the cells that
synthesis gives at 8.000 ns and the islands, against the goal of section 7.
Synthesis at 8.000 ns gives 257,351 um2 of cells, 528 um2 more than at
8.51 ns, which the same rows hold at a start of 51.6% (51.1% in the
pin-edge band and 52.0% in the middle band), so the outline stays
1,539.84 x 869.40 um (run 30). The pin-edge band's islands stand lower in
their band (section 7.3).

The SRAMs are strips with their pins on one long edge, blocking Metal1 to
Metal4, so they stand in two columns whose pin edges face shared logic bands.
The west column holds, from the south, corner-turn buffer 0 mirrored to face
north, the middle band, corner-turn buffer 1 facing south, and the weight
memory mirrored to face north into the band along the pin edge. The east
column holds the two integrator macros facing the middle band from either
side. The band along the pin edge holds the input register, the weight store
and the beamformer; the middle band holds the corner-turn control, the
compressor, the power stage and the integrator. During global placement each
unit is held to its band, so that no datapath crosses a macro stack. Over the
macros only Metal5 is free for signals. Each SRAM's read capture registers
(the corner turn's and the integrator's read data registers and the weight
store's three slots) are placed across the halo from the SRAM's data-out
pins, each at its pin's x, before scan stitching and legalization, since an
SRAM's read takes up to 6.95 ns of the 8.000 ns period at the slow corner
(section 4).

7.2 Top
-------

The top's outline is sized from the partition's. Its height follows the
partition's: release 1.3's top was 30.24 um lower than release 1.2's
(3,165.12 x 1,946.70 um), and release 1.4's is 15.12 um higher than release
1.3's (3,165.12 x 1,916.46 um), two partition rows for each row of
partitions. The spine, the north row and each partition's clock
pin move with it. Release 1.4's die was within the goal of that release by
318 um2 (runs 27 and 28), and its outline is listed below. Release 2.0's top
is sized again around the grade's partition, against the goal of section 7.

=========================  =================================
Quantity                   Value
=========================  =================================
Die                        3,165.12 x 1,931.58 um (1.64:1),
                           6,113,682 um2
West margin                40.32 um (clock trunk)
Channel between columns    39.84 um
Spine                      139.86 um
North margin               45.36 um (map registers, pins)
South, east margins        7.56 um, 5.28 um (no signals)
Partition origins          (40.32, 7.56) and (1,620.00, 7.56) in R0;
                           (40.32, 1,016.82) and (1,620.00, 1,016.82)
                           in MX
Top start utilization      26.7% of the top's rows, its 8 islands
                           counted
=========================  =================================

The partitions stand in two rows of two. A spine of top logic runs east-west
between the rows, and every partition's pin edge faces it: the south row in
R0 with its pin edge north, the north row mirrored (MX). Mirroring keeps
every pin at the same x, so one pin set serves all four copies. The channel
between the west and east partitions is 40 um wide and carries the map and
register signals from the spine to their pins on the north edge. The west
margin of 40 um carries the clock trunk. Only power crosses a partition.
The sample pins enter the west edge at the spine, the map and register pins
leave the north edge about the channel's mouth, and ``clk`` enters the west
edge 17.6 um above the south edge. Each partition's broadcast register copy
is placed in that partition's pin mouth, and the sample register at the
spine's west end. The channel holds no rows, so that its tracks serve the
124 nets that cross it; the map output registers stand in a 300 um band of
rows in the north margin at the channel's mouth.

7.3 Spare islands
-----------------

Both levels hold islands of spare cells, so that a later functional change
can be made in metal alone, without new base layers. An island holds the
15 cells listed below, 283.05 um2 in a box of 25.44 x 11.34 um (three rows).
Every gate input and flop D is tied to the island's tie-low cell, every
RESET_B to its tie-high cell, and no output has a net. The gates and ties
are dont_touch. The flops are left free, so that each is a sink of the clock
tree and a member of a scan chain, and a change that uses one needs no new
clock or scan wiring.

===================  =====  ==============================
Cell                 Count  Use
===================  =====  ==============================
``sg13g2_inv_2``     2      inverters
``sg13g2_nand2_2``   2      gates
``sg13g2_nor2_2``    2      gates
``sg13g2_mux2_2``    1      register load or select
``sg13g2_xor2_1``    1      compare
``sg13g2_a21oi_2``   1      and-or-invert
``sg13g2_o21ai_1``   1      or-and-invert
``sg13g2_buf_4``     1      buffer for a long net
``sg13g2_sdfrbp_1``  2      scan flops
``sg13g2_tielo``     1      ties of inputs and D
``sg13g2_tiehi``     1      ties of RESET_B
===================  =====  ==============================

The islands are placed after global placement and before the capture banks
and the scan stitch, at grid points that the flow finds from the bands and
units, and are legalized with the other cells. In the partition six stand
in each logic band, 250 um apart along x and clear of the capture rows and
halos. In the middle band they stand at the band's mid-height. In the
pin-edge band they stand a tenth of the band's height above its floor, clear
of the MAC lane paths that cross the band's upper half, because release
1.4's islands at mid-height cost the beamformer's paths 0.267 ns. In the top
one stands beside each top unit and one at the spine's centre, none inside
a partition, the channel or a mouth region. The totals are listed below,
from release 1.4's spare report of each level (run 27).

==========  =======  =====  ========  =====  ==================================
Level       Islands  Cells  Area      Flops  Places
==========  =======  =====  ========  =====  ==================================
rap_group   12       180    3,397     24     six in the pin-edge band, a
                            um2              tenth of its height above its
                                             floor, six in the middle band at
                                             its mid-height
rap_top     8        120    2,264     16     beside the sample port, the
                            um2              register port, the sequencer,
                                             the profile collector, the
                                             log-power converter, the noise
                                             floor and edge search, the map
                                             port, and at the spine's centre
==========  =======  =====  ========  =====  ==================================

In release 1.4 the pin-edge band's islands stood at its mid-height, at
y = 784 um, and the middle band's at y = 301 and 338 um (run 27).

In the partition the islands are held where they are placed through one
more incremental global placement, because the placer otherwise packed
cells around two pin-edge islands and global route overflowed there. The
four copies hold 96 spare flops and the top 16. Their power in release
1.4, at 8.51 ns on the dwell workload, read from sign-off's per-instance
table with each clock leaf's power shared among its pins by count (``make
spare-power``, run 28), is listed below. The gates and ties draw no
measurable power, since their inputs are tied.

==================================  ==========  ============  ==========
Level                               Own flops   Clock leaves  Together
==================================  ==========  ============  ==========
rap_group, one copy (24 flops)      0.128 mW    0.052 mW      0.180 mW
rap_group, four copies              0.512 mW    0.209 mW      0.721 mW
rap_top (16 flops)                  0.081 mW    0.021 mW      0.102 mW
==================================  ==========  ============  ==========

The 0.82 mW in all was more than the 0.45 mW that was estimated before
layout, and release 1.2's power goals held in release 1.4 (rap_group
15.91 mW against 16.3 mW, the top with its partitions 72.89 mW against
74.6 mW).

Release 1.4's single-dwell mode (section 1.4) uses eight cells of the
register port's island at the top: the spare flop ``spare_register_flop0``
as ``single_q``, both NAND2 gates, the OR-AND-invert, both NOR gates, the
AND-OR-invert and an inverter.

8. Power
========

Power on a fixed workload grows with the clock, so from release 2.0 the
power goals are held as energy a cycle, ``power_mw * period_ns``, which
holds at any period. Sign-off's power check measures it on the bench's
dwell workload run at the constraints' period, at the typical corner. The
grade may spend 3% more than release 1.2's goals, which were set in mW at
8.51 ns. The goals are listed below.

===================================  ===========================  =============================
Level                                Release 1.2 to 1.4           From release 2.0
===================================  ===========================  =============================
rap_group                            16.3 mW (138.7 pJ)           142.9 pJ (17.86 mW at
                                                                  8.000 ns)
rap_top with its four partitions     74.6 mW (634.8 pJ)           653.9 pJ (81.74 mW at
                                                                  8.000 ns)
===================================  ===========================  =============================

In run 31 at 8.000 ns the partition drew 16.94 mW (135.5 pJ a cycle) and the
changed top with its partitions 77.84 mW (622.8 pJ), within both the grade's
goals and release 1.2's (run 30: 16.95 mW and 77.75 mW). The static drop
was 0.051% in the partition and 0.195% in the changed top (0.203% in the
top before its changes).

In a partition the grid uses Metal1 rails, Metal5 straps across the SRAMs'
Metal4 supply pins, and TopMetal1 straps, which are the partition's supply
pins. The top's grid uses TopMetal2 for power only, joined to the
partitions' TopMetal1 pins, and TopMetal1 straps over the spine and margins.
The static drop limit of 3% (36 mV at 1.2 V) per rail across both levels is
shared as 1.5% for the partition and 1.5% for the top, because the drops of
the two levels add. The shares are the same at 8.000 ns.

9. Timing budgets
=================

The slow corner is 1.08 V and 125 C with 5% derate on cells and nets. Hold
is checked at the fast corner too. The uncertainty is 0.25 ns for setup and
0.05 ns for hold. The stage budgets are listed below at release 2.0's period
and at the longest period allowed.

=============================  ===============================  ===============================
Path                           8.000 ns (release 2.0)           8.51 ns
=============================  ===============================  ===============================
Register to register           about 6.7 ns of logic and wire   about 7.2 ns
                               before derate, after
                               clock-to-output and setup
SRAM read to capture register  0.50 to 1.96 ns of wire and      1.01 to 2.47 ns
                               skew, no logic (section 4)
Sample port                    3.4 ns outside, 4.35 ns inside   3.4 ns outside, 4.86 ns inside
                               the top, registered at the
                               spine's west end
Map port                       4.3 ns outside, 3.45 ns inside   4.3 ns outside, 3.96 ns inside
                               the top, registered near the
                               north end of the channel
Broadcast                      4 cycles, equal for the four     4 cycles
                               copies
=============================  ===============================  ===============================

The port budgets count from the mean clock arrival at the top's own
registers, because the neighbours are clocked from the same tree; the port
registers stay within 300 ps of that mean. The partition's port budgets are
derived from the top floorplan, again for each release with ``make budgets``,
and given in the partition budgets document.
