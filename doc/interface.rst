.. ===========================================================================
.. interface.rst : ports, registers and formats of both levels
.. ===========================================================================

==========================================
Rakaposhi-RAP ports, registers and formats
==========================================

Rakaposhi-RAP receives one array element's complex sample per beat from the
downconverter, forms 16 azimuth beams over 256 range gates, compresses each
pulse against a binary phase code, integrates power over a dwell and sends
the host DMA a log-power map with one clutter leading edge per beam. This
document gives what is seen at the ports and registers of the top level
``rap_top`` and of its partition ``rap_group``, fully enough to verify from.
One clock ``clk`` runs at 125 MHz (8.000 ns) in function from release 2.0
and at 25 MHz in scan shift. ``LANES`` is 2, so the figures below that
depend on it are given for 2 lanes, with the rule for 1 lane in parentheses.

Release 1.1 adds one register, BLANK, which sets the first gate that the
edge search may report (sections 4.2, 4.4 and 6.5). It is added by an ECO on
the routed top and leaves the partitions unchanged, and with BLANK at 0
release 1.1 gives every result of release 1.0.1. Releases 1.2 and 1.3 change
no port or register. Release 1.4 adds one bit, CONTROL.single, which stops
the sequencer after each dwell that it starts (sections 4.2 and 4.5). It is
added by a metal-only change on the released top, made from its spare cells,
and leaves the partitions unchanged. With CONTROL.single at 0 release 1.4
gives every result of release 1.3. Release 2.0 runs ``clk`` at 125 MHz in
place of 117.5 MHz and changes no port, register, result or cycle
(section 10). Everything else in this document, apart from the clock period
of section 10, holds for every release from 1.0.

1. Framing
==========

A beat carries one element's sample. Sixteen beats in element order 0 to 15
form a vector, which is one range gate. Gates 0 to 255 form a pulse. DWELL + 1
pulses form a dwell and STEP + 1 dwells form a frequency step. The input has
no framing signal: the sequencer frames it by count from the moment it is
enabled, so the source must start at element 0 of gate 0 and never skip a
beat.

The global beam index is ``B = 4p + b``, where ``p`` is the partition
(``u_group0`` to ``u_group3``) and ``b`` the local beam 0 to 3.

2. Top-level ports
==================

The top level's ports are listed below. All are synchronous to ``clk`` except
``rst_n`` and the register port.

=============  =====  =====  ===================================================
Port           Dir    Width  Function
=============  =====  =====  ===================================================
clk            in     1      Core clock, 125 MHz (section 10)
rst_n          in     1      Asynchronous reset, active low
sample_valid   in     1      Sample beat offered
sample_ready   out    1      Sample beat accepted when both are high
sample_data    in     32     [31:16] I, [15:0] Q, two's complement
map_valid      out    1      Map beat offered
map_ready      in     1      Map beat taken when both are high
map_data       out    32     Map beat, section 5
map_last       out    1      High on the last beat of a dwell's map
reg_req        in     1      Register request, four-phase, asynchronous
reg_ack        out    1      Register acknowledge
reg_write      in     1      1 for a write, 0 for a read
reg_addr       in     16     Word address
reg_wdata      in     32     Write data
reg_rdata      out    32     Read data
scan_en        in     1      Scan shift enable
test_mode      in     1      Test mode: reset roots taken from rst_n
scan_in        in     20     Scan chain inputs
scan_out       out    20     Scan chain outputs
=============  =====  =====  ===================================================

Bits ``[4p+3:4p]`` of ``scan_in`` and ``scan_out`` are the four chains of
partition ``p``. Bits ``[19:16]`` are the top level's own chains.

3. Sample port
==============

3.1 Handshake and rate
----------------------

A beat is accepted on a rising edge of ``clk`` at which ``sample_valid`` and
``sample_ready`` are both high. ``sample_ready`` is high at most once in every
2 cycles (4/LANES), so the sustained rate is one vector every 32 cycles
(64/LANES). ``sample_ready`` does not depend on ``sample_valid``.

3.2 When the port holds off
---------------------------

``sample_ready`` is low in each of the following cases:

* while ``rst_n`` is low and until the sequencer is enabled after reset;
* while the sequencer is stopped (section 4.3);
* at the first beat of a pulse, until the pass of the pulse two before it,
  and its dump if it ended a dwell, has finished (section 7.4).

With ``map_ready`` held high the last case does not stall the input, so the
rate of section 3.1 is kept over any number of dwells. Host writes never
hold the input (section 7.1).

4. Register port
================

4.1 Handshake
-------------

The port is four-phase and asynchronous to ``clk``. The host sets
``reg_write``, ``reg_addr`` and ``reg_wdata``, then raises ``reg_req`` and
holds all four until it sees ``reg_ack`` high. It then drops ``reg_req`` and
keeps it low for at least 3 cycles of ``clk`` before the next request.

``reg_req`` passes a two-flop synchronizer. On the first edge at which the
synchronized request is high (the capture edge), address, data and direction
are captured. The access is made on the third edge after the capture edge,
and only if the synchronized request as loaded by the second edge after the
capture edge is still high; otherwise it is dropped. A read loads
``reg_rdata`` on the edge that makes the access, at least one cycle before
``reg_ack`` rises, and ``reg_rdata`` then holds its value until the next read
access is made. A read returns the register as it stood before its access
edge. ``reg_rdata`` is valid while ``reg_ack`` is high: a read withdrawn
after its access was made loads ``reg_rdata`` and is not acknowledged.
``reg_ack`` falls in the cycle after the synchronized request is seen low.
No register clears on read.

A request withdrawn while its access is in progress (a weight write waits for
its store, section 7.1) is finished without an acknowledge. A new request is
then served from its beginning once the withdrawn access has finished.

4.2 Register map
----------------

The registers are listed below. Addresses are word addresses. Unlisted
addresses read 0 and ignore writes. Read-write registers read back the value
written, with unused bits 0. No register or weight holds more than 24 bits,
so every write ignores bits 31 to 24 of ``reg_wdata``.

===============  ===========  ============================================  =====  ======
Address          Name         Bits                                          Reset  Access
===============  ===========  ============================================  =====  ======
0x0000           ID           [31:0] 0x52415001                             -      RO
0x0001           CONTROL      [0] enable, [1] single                        0      RW
                              (release 1.4)
0x0002           STATUS       [0] running, [1] bank, [2] dump busy,         0      RO,
                              [8] refused                                          W1C [8]
0x0003           DWELL        [7:0] pulses per dwell minus 1                0      RW
0x0004           STEP         [7:0] dwells per frequency step minus 1       0      RW
0x0005           CODE         [15:0] chip k in bit k, 0 for +1, 1 for -1    0      RW
0x0006           CODE_LENGTH  [3:0] code length L minus 1                   0      RW
0x0007           SCALE        [4:0] right shift of the power                0      RW
0x0008           WINDOW       [7:0] first gate WSTART, [10:8] WLOG          0      RW
0x0009           THRESHOLD    [15:0] edge threshold, 5.11 log2 units        0      RW
0x000A           BLANK        [7:0] first gate of the edge search           0      RW
                              (release 1.1)
0x1000-0x11FF    WEIGHT       [23:12] I, [11:0] Q                           -      WO
===============  ===========  ============================================  =====  ======

BLANK exists from release 1.1. In releases 1.0 and 1.0.1 address 0x000A is
unlisted. CONTROL.single exists from release 1.4. In earlier releases bit 1
of CONTROL is unused, so it reads 0 and writes ignore it. A host that writes
1 to bit 1 (for example 0xFFFFFFFF or 0x3 to set enable) now selects the
single-dwell mode, and reads the bit back as 1.

STATUS.running is high from the enable until the sequencer stops at the end
of a dwell. STATUS.bank is the bank that the marker of section 7.2 names.
It toggles on the edge that accepts the first beat of a frequency step's
last vector. STATUS.dump busy is high from the acceptance of a dwell's last
beat until its map's last beat is taken. STATUS.refused is set by a refused
weight write and cleared by writing 1 to bit 8.

A weight address holds the bank in bit 8, the global beam in bits 7:4 and
the element in bits 3:0. The weight is complex, 12-bit I and Q in two's
complement with 11 fractional bits. Weight addresses read 0. The weight
memory is not cleared by reset.

4.3 Sequencer control
---------------------

Setting CONTROL.enable starts the sequencer. The next accepted beat is
element 0 of gate 0 of the first pulse of a new dwell and of a new frequency
step, in the bank that STATUS.bank shows. Clearing CONTROL.enable takes effect
at the end of the current dwell, after its last beat, so every dwell that
starts is finished and mapped. Cleared between dwells, it stops the
sequencer at once, except that a first beat accepted on the write's access
edge or on the next edge, on which ``reg_ack`` rises, still starts a dwell,
which is finished and mapped. After a reset of the core the source must
restart at element 0 of gate 0 before the host sets CONTROL.enable again.
With CONTROL.single set, the sequencer also clears CONTROL.enable itself at
the start of each dwell (section 4.5).

4.4 When settings take effect
-----------------------------

DWELL, CODE, CODE_LENGTH, SCALE, WINDOW, THRESHOLD and BLANK are
sampled when a dwell's first beat is accepted. The sampled set stays with
that dwell through compression, integration, dump and edge search, until its
map's last edge is formed, so a write made while a dwell is in progress
applies from the next dwell. This holds while the dwell's dump overlaps the
next dwell, which has its own sampled set. STEP is sampled only when the
first beat of a frequency step's first dwell is accepted, and sets the number
of dwells of that step, so a STEP write made during a step applies from the
next step. A write whose ``reg_ack`` rose before the first beat was accepted
applies to that dwell, or for STEP to that step; a write whose ``reg_req``
rose after it applies to the next dwell or step; for a write in between,
either outcome is correct.

4.5 Single-dwell mode
---------------------

With CONTROL.single set, the sequencer runs one dwell each time the host
sets CONTROL.enable. On the edge that accepts a dwell's first beat (element 0
of gate 0 of the dwell's first pulse), CONTROL.enable is cleared if
CONTROL.single was 1 before that edge. It is the same edge on which the
dwell's settings are sampled (section 4.4). The dwell then runs to its end
as after a host's disable (section 4.3): STATUS.running falls on the edge
that accepts the dwell's last beat, ``sample_ready`` stays low after it, and
the dwell is dumped and mapped in full. Setting CONTROL.enable again starts
one more dwell.

Whether the sequencer stops at a dwell's end is decided by CONTROL.enable
as it is before the edge that accepts the dwell's last beat. At 0 the
sequencer stops, and the next dwell that the host enables is the first of a
new frequency step (section 4.3). At 1, because the host set enable again
during the dwell, the sequencer goes on into the next dwell of the same
step, as in release 1.3. A CONTROL write on that edge acts as a write
between dwells. A write of 0 then stops the sequencer at once (section 4.3),
and a write of 1 when enable was 0 starts it again with a new frequency
step. With STEP at 0 every dwell ends its step, so the active bank toggles
with every dwell. While the sequencer is stopped every weight write is
accepted (section 7.2).

A write to CONTROL loads both bits, so a host starts each single dwell by
writing 0x3, and a write of 0x1 leaves the mode. The bits after an edge
follow from what happens on that edge, as listed below. A CONTROL write is
made on its access edge (section 4.1), and ``reg_ack`` rises on the next
edge.

=========================================================  ==============  ==============
On one edge                                                enable after    single after
=========================================================  ==============  ==============
Reset asserted                                             0               0
CONTROL write, with or without a first beat                bit 0 written   bit 1 written
A dwell's first beat accepted, single 1, no CONTROL write  0               1
A dwell's first beat accepted, single 0, no CONTROL write  unchanged       0
Neither                                                    unchanged       unchanged
=========================================================  ==============  ==============

A host write to CONTROL therefore wins over the clear on the same edge, and
has the outcome that the same write would have one edge later. A write of
0x3 on that edge keeps enable set, so the dwell that starts is followed by
one more, whose first beat clears enable, and the sequencer stops after two
dwells. A write of 0x2 or 0x0 on that edge stops it at the end of the dwell
that starts, and a write of 0x1 leaves the mode with the sequencer running.

Because the clear is made only at a dwell's first beat, a write during a
dwell acts as follows:

* 0x0 or 0x2 clears enable and stops the sequencer at the end of the
  current dwell;
* 0x1 leaves the mode, and the sequencer runs on as in release 1.3;
* 0x3 sets enable, so the sequencer runs the next dwell as well and stops at
  its end, since that dwell's first beat clears enable. This holds both for
  a dwell that was started in the mode and for one that was not.

The registers read as listed below during a single dwell started by a write
of 0x3. STATUS.bank and STATUS.refused are as in section 4.2.

================================================  ========  ==============  =================
Interval                                          CONTROL   STATUS.running  STATUS.dump busy
================================================  ========  ==============  =================
From the write to the first beat's acceptance     0x3       1 from the      as section 4.2
                                                            next edge
From the first beat to the last beat              0x2       1               as section 4.2
From the last beat to the map's last beat         0x2       0               1
After the map's last beat is taken                0x2       0               0
================================================  ========  ==============  =================

STATUS then reads running 0 and dump busy 0, so a host that polls for both
knows that the dwell has been mapped. A reset of the core clears both bits.
A reset during a dwell stops it as every reset does (section 8), the dwell
is not mapped, and the mode stays off until the host writes CONTROL again.

5. Map port
===========

5.1 Handshake
-------------

A beat is taken on a rising edge at which ``map_valid`` and ``map_ready`` are
both high. Once ``map_valid`` is high it stays high, with ``map_data`` and
``map_last`` stable, until the beat is taken. ``map_ready`` may be low for any
time; the stall then reaches the dump and, at a pulse boundary, the sample
port. No sum is lost.

5.2 Map of a dwell
------------------

A dwell's map is 2,056 beats: 2,048 beats of log power, then 8 beats of edge
indices. ``map_last`` is high on the last edge beat only.

The log-power beat with index ``i = 512b + 2g + k`` (local beam ``b`` 0 to 3,
gate ``g`` 0 to 255, ``k`` 0 or 1) carries two values:

=========  ============================================
Bits       Value
=========  ============================================
[15:0]     log power of global beam ``4(2k) + b`` at gate ``g``
[31:16]    log power of global beam ``4(2k+1) + b`` at gate ``g``
=========  ============================================

Edge beat ``j`` (0 to 7) carries the edge of beam ``2j`` in bits [15:0] and of
beam ``2j+1`` in bits [31:16].

6. Arithmetic
=============

6.1 Beamformer
--------------

For each vector and each beam, with ``x[e]`` the sample of element ``e`` and
``w[e]`` the beam's weight for it,

.. code-block:: text

   acc_re = sum over e of (w_I[e] x_I[e] - w_Q[e] x_Q[e])
   acc_im = sum over e of (w_I[e] x_Q[e] + w_Q[e] x_I[e])
   y      = clamp((acc + 1024) >> 11, -32767, +32767)     for re and im

The sums are exact and the shift is arithmetic. The clamp is symmetric, so
the compressor below cannot overflow.

6.2 Pulse compressor
--------------------

For each beam and gate ``g`` of a pulse,
``y[g] = sum over k < L of c[k] x[g+k]``, where ``x`` is the beamformer output
of that beam, ``x[n] = 0`` for ``n > 255`` and ``c[k]`` is +1 when CODE bit
``k`` is 0 and -1 when it is 1. I and Q are compressed alike, to 20-bit
signed values.

6.3 Power and integration
-------------------------

The power is ``P = min((y_I^2 + y_Q^2) >> SCALE, 2^24 - 1)``. The integrator
adds P over the pulses of a dwell into a 32-bit sum per beam and gate, which
cannot overflow because a dwell has at most 256 pulses.

6.4 Log power
-------------

A sum ``S`` is converted to a 16-bit unsigned value with 5 integer and 11
fractional bits. ``L(0) = 0``. Otherwise, with ``e`` the position of the
leading one (0 to 31) and ``f`` the 11 bits below it, zero-filled on the
right when ``e < 11``, ``L = 2048e + f``. The error against log2(S) lies
between 0 and -0.086.

6.5 Noise floor and leading edge
--------------------------------

The floor window of a dwell is the ``2^WLOG`` gates ``(WSTART + i) mod 256``,
``i = 0`` to ``2^WLOG - 1``. A beam's floor ``F`` is the sum of its log power
over the window, shifted right by WLOG. The edge is the smallest gate ``g``
from BLANK to 253 for which the log power of gates ``g``, ``g+1`` and ``g+2``
all exceed ``F + THRESHOLD``, compared in 17 bits. With no such gate the edge
index is 0xFFFF.

Gates below BLANK neither start nor extend a run of gates above the level,
so a run that starts below BLANK counts only from BLANK. A beam whose only
gates above the level are ``BLANK - 1`` to ``BLANK + 1`` has no edge, and
one whose only such gates are ``BLANK - 1`` to ``BLANK + 2`` has the edge
``BLANK``. With BLANK at 254 or 255 the edge index is always 0xFFFF. BLANK does not change the floor, its
window or the log-power beats. Release 1.0 searches from gate 0, which is the
same as BLANK = 0.

7. Shared resources and their outcomes
======================================

7.1 Weight writes against the beamformer's reads
------------------------------------------------

Each partition stores the two banks packed, three 64-bit words for the eight
weights of two elements. The beamformer reads three words in every four
cycles and a pending host write takes the fourth. A weight that straddles two
words takes two such cycles. Host writes never stall the stream. ``reg_ack``
for a weight write rises only after the weight is stored.

7.2 Bank swap against a weight write
------------------------------------

The active bank toggles at every frequency step boundary. A stop also ends
a frequency step, but without a swap unless the dwell before it was the
step's last, so the next step then uses the same bank. The marker of the
new bank travels with the step's last vector, one vector ahead of the data
that uses it. While the sequencer runs, a weight write is refused and
STATUS.refused is set when it names the active bank, or when it names either
bank inside the swap window. The window opens when the first beat of a step's
last vector is accepted and closes 16 cycles after that vector's last beat is
accepted. A write is judged by the state before its access edge. The window
therefore refuses a write whose access edge falls from the edge after the
one that accepts that first beat through the 16th edge after the one that
accepts the last beat. A refused write is acknowledged as a register write
is, on the edge after its access edge, and changes no weight. While the
sequencer is stopped every weight write is accepted. A write accepted on or
before the edge that accepts the first beat of the step's last vector is
stored within 17 cycles of its access edge, while the new bank is first read
at least 28 cycles after that edge (56 at LANES = 1), once the last vector's
element 14 has been taken. The swap therefore never tears a weight, and the
input never waits for a store.

7.3 Register access against a reset
-----------------------------------

A reset of the core drops ``reg_ack`` at once and forgets any access in
progress. A request still high when the reset ends is served afresh, from its
synchronized rising, in the cycles after the reset. Its direction, address
and data are captured again, so a host that keeps ``reg_req`` high over a
reset must keep ``reg_write``, ``reg_addr`` and ``reg_wdata`` as they were
until it drops ``reg_req``. The host side has no reset of its own in this
design: a request that the host withdraws is handled as in section 4.1.

7.4 Dump against the next dwell's first pass
--------------------------------------------

Each partition has one engine that reads the corner-turn buffer of a finished
pulse (a pass, at most 1,200 cycles) and, after a dwell's last pulse, sends
the dwell's sums to the top (a dump). Passes and dumps run one after another.
The next dwell's first pass waits until the dump has finished, because it
overwrites the sums. The sample port therefore holds the first beat of a pulse
until the pass of the pulse two before it, and its dump, has finished. With
the map taken at full rate a dump ends long before that point.

7.5 Map back-pressure against the input
---------------------------------------

While ``map_ready`` is low the top stops taking dump beats from the
partitions, the dump waits and, at the next pulse boundary that needs the
engine, ``sample_ready`` stays low. Nothing is dropped and the map resumes
where it stopped.

8. Reset
========

``rst_n`` is asserted asynchronously and released synchronously to ``clk``
through a two-flop synchronizer; each partition receives the synchronized
reset through one more register. While the reset is asserted, and until it
is released, ``sample_ready``, ``map_valid``, ``reg_ack`` and every
partition's ``pw_valid`` are low, so no port accepts or offers a transfer.
Reset clears every register to the values of section 4.2 and ``reg_rdata``
to 0, stops the sequencer, empties the pipelines and the map, and leaves
STATUS.bank at 0. The SRAM contents, the weights among them, are kept. The
top's path of a weight write, from the register port's access to the
partitions' configuration pins, takes the reset at an edge of ``clk``, and
so does each partition's weight store, so the reset never changes a write
on its way or the weight SRAM's inputs between edges, and a partition takes
a write whole or not at all. A weight whose write has not been acknowledged when
the reset is asserted may keep its old value or take the new one, and a
weight that straddles two words may take the new value in one of them. Every
other weight is kept. There is a single clock domain; the host side of the register port has no reset
in the design.

With ``test_mode`` high, the ``rst_n`` pin is the reset root of both levels:
the top's synchronizer and its reset registers are bypassed and each
partition's ``rst_n`` port follows the pin. In both modes a reset shorter
than a clock period, if it is as wide as the kit's flops need at their
clear, has every effect that this section and section 7.3 give.

9. Partition ports
==================

The partition ``rap_group`` is hardened once and placed four times. Its ports
all lie on one edge and are listed below. Every input is registered near its
pin and every output leaves from a register.

===============  =====  =====  ==================================================
Port             Dir    Width  Function
===============  =====  =====  ==================================================
clk              in     1      Core clock
rst_n            in     1      Reset from the top, active low
bc_valid         in     1      Broadcast beat
bc_data          in     32     Sample, as ``sample_data``
bc_pulse_start   in     1      On the first beat of a pulse
bc_first_pulse   in     1      With bc_pulse_start: first pulse of a dwell
bc_last_pulse    in     1      With bc_pulse_start: last pulse of a dwell
bc_bank          in     1      Weight bank of the next vector
cfg_valid        in     1      Configuration write, one per partition
cfg_addr         in     8      Configuration address
cfg_data         in     32     Configuration data
pw_valid         out    1      Dump beat offered
pw_data          out    32     Integrated sum of one beam and gate
pw_ready         in     1      Dump beat taken
scan_en          in     1      Scan shift enable
test_mode        in     1      Test mode
scan_in          in     4      Scan chain inputs
scan_out         out    4      Scan chain outputs
===============  =====  =====  ==================================================

The configuration addresses are listed below. Settings go to all four
partitions at once; a weight goes only to the partition that holds its beam.

================  ==========================================================
cfg_addr          Write
================  ==========================================================
0x00              CODE, as the top's register
0x01              CODE_LENGTH
0x02              SCALE
0x03              WINDOW
0x80-0xFF         weight: [6] bank, [5:4] local beam, [3:0] element;
                  cfg_data [23:0] as the WEIGHT register
================  ==========================================================

Broadcast beats and configuration writes reach the partition through equal
pipelines, so their order at the top is their order in the partition. The
partition samples its settings when a dwell's first beat arrives; a setting
that arrives in the same cycle applies to the next dwell, as in the top.

The dump sends, for each local beam 0 to 3 in turn, the sums of the window
gates and then of gates 0 to 255, one 32-bit sum per beat. ``pw_valid`` never
waits for ``pw_ready``, and each partition offers its next beat on the edge
after a beat is taken. The top takes a beat from all four partitions in the
same cycle, once every 2 cycles while the map has room, and holds
``pw_ready`` high from a taken beat to the next one.

10. Clock and port timing
=========================

No cycle or latency of this document moves in release 2.0. No register
stage is added, so the broadcast reaches every partition's beamformer
4 cycles after the sample handshake, a vector takes 32 cycles at LANES = 2,
the integrator still writes each sum on port B two cycles after its read on
port A, and every port of both levels behaves as in release 1.4, cycle for
cycle. Only the period of ``clk`` in function is shorter.

The clock of each mode is listed below. The uncertainty is 0.25 ns for
setup and 0.05 ns for hold in every mode. Release 1.4's period of 8.51 ns
is the longest that the specification allows.

=========================  ===========  ========
Mode                       Frequency    Period
=========================  ===========  ========
Function, release 2.0      125 MHz      8.000 ns
Function, release 1.4      117.5 MHz    8.51 ns
Scan shift                 25 MHz       40 ns
=========================  ===========  ========

The budgets at the top's synchronous ports are set by the constraints as
the time outside the block, counted from the mean clock arrival at the
block's registers, with a minimum of 0 outside. They are the same in
release 2.0 as before. The time that remains inside the top is the period
less the setup uncertainty and the budget outside. Both are listed below
for function.

=================================  =====  =======  ==============  ==============
Ports                              Dir    Outside  Inside at       Inside at
                                                   8.000 ns        8.51 ns
=================================  =====  =======  ==============  ==============
sample_valid, sample_data          in     3.4 ns   4.35 ns         4.86 ns
sample_ready                       out    3.4 ns   4.35 ns         4.86 ns
map_valid, map_data, map_last      out    4.3 ns   3.45 ns         3.96 ns
map_ready                          in     4.3 ns   3.45 ns         3.96 ns
=================================  =====  =======  ==============  ==============

The register port and ``rst_n`` are asynchronous. In function the
constraints bound their paths inside the block to 5.0 ns in place of a
budget. The partition's pin budgets are derived from the top's floorplan and
are given in the Rakaposhi-RAP partition port budgets document.
