.. ===========================================================================
.. budgets.rst : partition port budgets from the routed top
.. ===========================================================================

========================================
Rakaposhi-RAP partition port budgets
========================================

The four copies of ``rap_group`` stand in two rows with their pin edges facing
the spine of top logic. Every partition input is registered near its pin and
every output leaves from a register, so each path across the boundary joins a
top register and a partition register. The port budget of a path is the time
that the top spends on it outside the partition's pins. The partition is
constrained by these budgets at its own level, the top is to keep within them
on its side, and flat timing checks the two together. The budgets were set
before the top was laid out, and two of them were widened after the first
routed top was measured (section 4). They are checked here against the routed
top of 3,165.12 x 1,946.70 um (``make budgets`` in run 15, commit 4dc230c).

1. Convention
=============

A budget counts from the mean clock arrival at the partition's registers, as
the sign-off does for every port (``at_mean_arrival clk`` in the
constraints). The clock insertion delay therefore does not come out of any
budget. What does come out of it is the offset of the top's register from the
partition's mean. The top's registers lie within 0.15 ns of the partitions'
mean and the arms of the H differ by up to 0.1 ns (Rakaposhi-RAP
specification, section 6), so a top register is at most 0.20 ns early or late
against one partition's mean.

The setup uncertainty (0.25 ns) and the hold uncertainty (0.05 ns) are taken
once, by the partition's own timing. The top's share in section 3 leaves them
out. The partition's own timing refers the budget to the clock pin of the
register nearest its mean, at that pin's early or late arrival, whichever is
the worse for the check. With 5% derate on its mean insertion delay of
1.281 ns at the slow corner, this costs the partition about 0.06 ns against
the mean (``make budgets`` in run 15, commit 4dc230c).

2. Positions in the routed top
==============================

Every measured figure in sections 1 to 7, other than the loads and slews of
section 5, comes from ``make budgets`` in run 15, the clean ``make signoff``
and ``make handoff`` of commit 4dc230c, which rebuilt both levels from the
RTL of commit 8bb51f9. It reads the routed
layouts of that run with the parasitics that sign-off extracted from them at
the slow and fast corners, and the constraints of commit 4dc230c. Its report
lists a hash of every input. Section 4 also quotes the earlier measurement of
commit b236093, from which two budgets were changed.

The partitions are placed as listed below (``make budgets`` in run 15,
commit 4dc230c).

==========  =====================  ===========  ====================
Instance    Origin (um)            Orientation  Pin edge at y (um)
==========  =====================  ===========  ====================
u_group0    (40.32, 7.56)          R0           884.52
u_group1    (1,620.00, 7.56)       R0           884.52
u_group2    (40.32, 1,024.38)      MX           1,024.38
u_group3    (1,620.00, 1,024.38)   MX           1,024.38
==========  =====================  ===========  ====================

The spine runs between y = 884.52 and 1,024.38 um. Mirroring keeps every
pin's x, so the west copies share one set of pin positions and the east
copies another, 1,579.68 um further east. The pin groups lie along the edge as
listed below (``make budgets`` in run 15, commit 4dc230c).

=====================  =====================  =====================
Pins                   x, west copies (um)    x, east copies (um)
=====================  =====================  =====================
cfg_*                  635.52 to 712.32       2,215.20 to 2,292.00
bc_*                   721.92 to 791.04       2,301.60 to 2,370.72
rst_n                  800.64                 2,380.32
clk                    810.24                 2,389.92
pw_valid, pw_ready     819.84, 821.76         2,399.52, 2,401.44
pw_data                823.68 to 883.20       2,403.36 to 2,462.88
scan_in                896.64 to 902.40       2,476.32 to 2,482.08
scan_out               904.32 to 910.08       2,484.00 to 2,489.76
=====================  =====================  =====================

Each copy's 70 broadcast and configuration registers stand in the spine over
that copy's configuration and broadcast pins, within 59 um of its pin edge.
Its reset register and the test multiplexer (sg13g2_mux2_1) after it stand
among them, at the west end in the west copies and next to the ``rst_n`` pin
in the east copies. The profile collector's 17 registers stand between
x = 989 and 1,488 um, with its four ``ready_q`` registers together at
x = 1,413 to 1,425 um and y = 928 to 958 um, and its lockstep handshake gates
at x = 1,409 to 1,454 um. The 128 registers that take the dump data are
spread along the spine from x = 442 to 2,572 um. The centres of each copy's
stage cells are listed below (``make budgets`` in run 15, commit 4dc230c).

==========  =================================  ================================
Copy        Broadcast and configuration (um)   Reset register, multiplexer (um)
==========  =================================  ================================
u_group0    x 620 to 795, y 890 to 939         (623, 936), (630, 947)
u_group1    x 2,203 to 2,396, y 898 to 939     (2,352, 939), (2,379, 951)
u_group2    x 622 to 790, y 970 to 1,019       (621, 989), (632, 958)
u_group3    x 2,200 to 2,392, y 966 to 1,011   (2,391, 977), (2,399, 973)
==========  =================================  ================================

The wires of each path group are listed below (``make budgets`` in run 15,
commit 4dc230c). The longest wire is the longest routed net of the top at a
pin of the group, over the four copies, and ends at the last top cell before
the pin. The worst path is the group's worst setup path on the top's side, in
function at the slow corner. Its far end is a top register or port, with its
Manhattan distance from the pin and the top cells between.

==========  ========  ========  ================================  =====================================
Group       Longest   Worst     Far end of the worst path,        Top cells between
            wire      path      distance (um)
            (um)      copy
==========  ========  ========  ================================  =====================================
bc_*        133       u_group2  broadcast register, 93            none
cfg_*       130       u_group0  configuration register, 70        none
rst_n       233       u_group0  reset register, 229               the test multiplexer
pw_ready    739       u_group3  collector ``ready_q``, 1,052      one sg13g2_buf_1
pw_valid    1,062     u_group3  converter ``sum_q[110]``, 180     the collector's handshake and the
                                                                  converter's enable, 17 cells
pw_data     488       u_group3  converter ``sum_q[110]``, 149     one sg13g2_nor2b_1, one sg13g2_a21o_1
scan_in     1,175     u_group1  port ``scan_in[6]``, 2,541        two sg13g2_buf_1, two sg13g2_buf_2
scan_out    950       u_group3  port ``scan_out[13]``, 2,588      one sg13g2_buf_1, one sg13g2_buf_2,
                                                                  one sg13g2_buf_4
==========  ========  ========  ================================  =====================================

3. Top-side delays
==================

The top's share of a path is measured with both levels read flat, each copy
of the partition with its own netlist and parasitics, and the clocks
propagated from ``clk``. The mean clock arrival of each copy is the mean of
the midpoints of early and late arrival over its 2,173 flops. For an input
pin the top's delay is the arrival at the pin less the copy's mean, the
latest arrival for setup and the earliest for hold. For an output pin it is
the output delay that gives the flat check: the copy's mean plus the period,
less the setup uncertainty and the latest time required at the pin, for
setup. For hold it is the copy's mean plus the hold uncertainty, less the
earliest time required. The time required includes the clock reconvergence
credit of the path, and an arrival includes none.

The mean clock arrivals are listed below (``make budgets`` in run 15, commit
4dc230c). The partition alone counts from its own ``clk`` pin, and the flat
design from the ``clk`` port. The top's column is the mean over its own 1,613
flops.

================  =========  =========  =========  =========  =========  =========
Corner            Partition  Top        u_group0   u_group1   u_group2   u_group3
                  alone      flops
================  =========  =========  =========  =========  =========  =========
Slow, 1.08 V      1.281 ns   2.932 ns   2.997 ns   2.994 ns   2.999 ns   2.994 ns
Fast, 1.32 V      0.522 ns   1.257 ns   1.297 ns   1.298 ns   1.299 ns   1.298 ns
================  =========  =========  =========  =========  =========  =========

The four copies' means lie within 0.005 ns of each other. The top's own
flops are 0.062 to 0.067 ns ahead of them at the slow corner and 0.040 to
0.042 ns at the fast corner. The registers at the far end of each group's
worst path are clocked between 0.002 and 0.119 ns before their copy's mean,
inside the 0.20 ns of section 1.

The top's delays are listed below in ns, each the worst of the four copies
(``make budgets`` in run 15, commit 4dc230c). The broadcast, configuration
and dump groups take the same figures in shift as in function, within
0.001 ns.

=================  ========  ========  ========  ========  ==========================
Group, mode        Setup,    Setup,    Hold,     Hold,     Estimate before layout
                   slow      fast      slow      fast
=================  ========  ========  ========  ========  ==========================
bc_*               0.606     0.256     0.130     0.028     0.70
cfg_*              0.620     0.262     0.155     0.029     0.70
rst_n, func        0.987     0.398     0.408     0.128     0.70
pw_ready           1.554     0.520     0.458     0.130     1.03
pw_valid           4.483     1.850     0.753     0.339     1.03
pw_data            0.984     0.376     0.452     0.200     1.03
scan_in, func      4.506     2.880     0.164     0.049     4.17
scan_out, func     4.096     2.777     0.506     0.185     4.17
rst_n, shift       12.741    11.026    0.544     0.197     13.05
scan_in, shift     12.506    10.880    0.164     0.049     12.17
scan_out, shift    12.096    10.777    0.506     0.185     12.17
=================  ========  ========  ========  ========  ==========================

Four groups take longer than their estimates at the slow corner:

* ``pw_valid`` of every copy feeds the collector's lockstep handshake, whose
  result enables the 141 sum and tag registers of the log converter. No copy
  has a top buffer at its ``pw_valid`` pin, so the partition's own output
  buffer drives 691 to 1,062 um of top wire to the handshake gates. The worst
  path, from u_group3, passes 17 top cells (four gates and 13 buffers) and
  ends at a sum register 180 um from the pin, after the round trip to the
  collector. The estimate counted one buffer and 1,000 um.
  The logic is set by the RTL, which is frozen.
* ``pw_ready`` leaves the collector's ``ready_q`` register, which also drives
  the collector's own logic, through one sg13g2_buf_1 over 1,052 um to the
  north-east copy.
* ``scan_in`` of the east copies crosses the die from the west edge, 2,541 um,
  through two sg13g2_buf_1 and two sg13g2_buf_2. With the top's nominal
  2.0 ns outside, counted from the mean clock arrival at the top's own
  registers, it takes 4.506 ns, against 4.17 ns estimated for sg13g2_buf_4
  repeaters.
* ``rst_n`` of the west copies leaves a reset register and multiplexer that
  stand at the west end of the stage cells, so the multiplexer drives
  231 and 233 um of wire to the pin. It takes 0.987 ns, against 0.70 ns
  estimated.

The loads and slews that the top gives the partition's pins are held to the
partition's constraints in section 5.

4. Budget rule
==============

The budgets were set from estimates before the top existed: the top's
estimate plus 0.5 ns or half the estimate, whichever is more, rounded up to
0.1 ns. The minimum was the earliest arrival at the fast corner with the top
register 0.20 ns early, rounded down to 0.1 ns and never above 0. The
shift-mode test budgets add the tester's 10.0 ns (a quarter of the 40 ns
period) to the same rule applied to the wire across the top. In function the
scan ports carry nothing and the top gives them a nominal 2.0 ns outside,
which keeps their paths timed.

With the top routed, a budget changes only where the top's measured delay
misses it at either corner. A new maximum is the worst measured delay of the
four copies plus 0.5 ns, rounded up to 0.1 ns, so that a later top layout may
move by that much. A new minimum is the smallest measured hold delay of
section 3, rounded down to 0.1 ns. The first routed top, measured with
``make budgets`` on commit b236093, took 4.700 ns after ``pw_valid`` and
1.752 ns before ``pw_ready`` against 1.6 ns each, so by this rule their
maxima were raised to 5.2 ns and 2.3 ns, and every other budget stands. The
same measurement found up to 0.144, 0.096 and 0.170 pF on the ``pw_valid``,
``pw_data`` and ``scan_out`` pins, and the partition's constraints now load
them with 0.150, 0.100 and 0.180 pF in place of 0.010 pF. The top of run 15
meets every budget, so the rule changes none of them.

5. Partition budgets
====================

The budgets below are the partition's own limits, as its constraints hold
them. The last column is the time left to the partition after the budget and
the setup uncertainty (8.26 ns in function, 39.75 ns in shift), given for
function where the budget holds in both modes. The broadcast, configuration
and dump budgets hold in both modes.

=====================  =====  ====  =======  =======  ======
Ports                  Mode   Dir   Max, ns  Min, ns  Left
=====================  =====  ====  =======  =======  ======
bc_*, cfg_*            both   in    1.2      -0.1     7.06
rst_n                  func   in    1.2      -0.1     7.06
pw_ready               both   in    2.3      0.0      5.96
pw_valid               both   out   5.2      0.0      3.06
pw_data                both   out   1.6      0.0      6.66
scan_in, scan_out      func   both  5.3      0.0      2.96
scan_in, scan_out      shift  both  13.3     0.0      26.45
rst_n                  shift  in    14.6     0.0      25.15
=====================  =====  ====  =======  =======  ======

Both sides' slack against these budgets is listed below, in ns, for every
path group, mode and corner (``make budgets`` in run 15, commit 4dc230c).
The top's slack is the budget less its delay of section 3 for setup, and its
delay less the budget for hold. The partition's slack is the partition's own
routed timing against the same budget, with its constraints and sign-off's
parasitics.

==========  =====  ======  ======  =======  =======  =========  ======  ======  =======  =========
Group       Mode   Corner  Max     Top      Top      Partition  Min     Top     Top      Partition
                           budget  delay    slack    slack      budget  delay   slack    slack
==========  =====  ======  ======  =======  =======  =========  ======  ======  =======  =========
bc_*        func   slow    1.2     0.606    +0.594   +5.594     -0.1    0.130   +0.230   +0.515
bc_*        func   fast    1.2     0.256    +0.944   +6.482     -0.1    0.028   +0.128   +0.149
cfg_*       func   slow    1.2     0.620    +0.580   +5.694     -0.1    0.155   +0.255   +0.448
cfg_*       func   fast    1.2     0.262    +0.938   +6.513     -0.1    0.029   +0.129   +0.128
rst_n       func   slow    1.2     0.987    +0.213   +5.726     -0.1    0.408   +0.508   +0.609
rst_n       func   fast    1.2     0.398    +0.802   +6.544     -0.1    0.128   +0.228   +0.146
pw_ready    func   slow    2.3     1.554    +0.746   +4.478     0.0     0.458   +0.458   +0.943
pw_ready    func   fast    2.3     0.520    +1.780   +5.406     0.0     0.130   +0.130   +0.319
pw_valid    func   slow    5.2     4.483    +0.717   +1.307     0.0     0.753   +0.753   +1.174
pw_valid    func   fast    5.2     1.850    +3.350   +2.425     0.0     0.339   +0.339   +0.408
pw_data     func   slow    1.6     0.984    +0.616   +4.193     0.0     0.452   +0.452   +1.265
pw_data     func   fast    1.6     0.376    +1.224   +5.734     0.0     0.200   +0.200   +0.416
scan_in     func   slow    5.3     4.506    +0.794   +1.651     0.0     0.164   +0.164   +0.408
scan_in     func   fast    5.3     2.880    +2.420   +2.496     0.0     0.049   +0.049   +0.145
scan_out    func   slow    5.3     4.096    +1.204   +0.710     0.0     0.506   +0.506   +0.887
scan_out    func   fast    5.3     2.777    +2.523   +2.165     0.0     0.185   +0.185   +0.320
bc_*        shift  slow    1.2     0.606    +0.594   +37.084    -0.1    0.130   +0.230   +0.515
bc_*        shift  fast    1.2     0.256    +0.944   +37.972    -0.1    0.028   +0.128   +0.149
cfg_*       shift  slow    1.2     0.619    +0.581   +37.184    -0.1    0.155   +0.255   +0.448
cfg_*       shift  fast    1.2     0.262    +0.938   +38.003    -0.1    0.029   +0.129   +0.128
rst_n       shift  slow    14.6    12.741   +1.859   +18.199    0.0     0.544   +0.544   +0.709
rst_n       shift  fast    14.6    11.026   +3.574   +22.478    0.0     0.197   +0.197   +0.246
pw_ready    shift  slow    2.3     1.554    +0.746   +35.968    0.0     0.458   +0.458   +0.943
pw_ready    shift  fast    2.3     0.520    +1.780   +36.896    0.0     0.130   +0.130   +0.319
pw_valid    shift  slow    5.2     4.483    +0.717   +32.797    0.0     0.753   +0.753   +1.175
pw_valid    shift  fast    5.2     1.850    +3.350   +33.915    0.0     0.339   +0.339   +0.408
pw_data     shift  slow    1.6     0.984    +0.616   +35.683    0.0     0.452   +0.452   +1.265
pw_data     shift  fast    1.6     0.376    +1.224   +37.224    0.0     0.200   +0.200   +0.416
scan_in     shift  slow    13.3    12.506   +0.794   +25.141    0.0     0.164   +0.164   +0.408
scan_in     shift  fast    13.3    10.880   +2.420   +25.986    0.0     0.049   +0.049   +0.145
scan_out    shift  slow    13.3    12.096   +1.204   +24.200    0.0     0.506   +0.506   +0.887
scan_out    shift  fast    13.3    10.777   +2.523   +25.655    0.0     0.185   +0.185   +0.320
==========  =====  ======  ======  =======  =======  =========  ======  ======  =======  =========

The worst margin of each side is listed below (``make budgets`` in run 15,
commit 4dc230c).

============  ===============================  ===============================
Check         Top side                         Partition side
============  ===============================  ===============================
Setup, slow   +0.213 ns, rst_n in func         +0.710 ns, scan_out in func
Setup, fast   +0.802 ns, rst_n in func         +2.165 ns, scan_out in func
Hold, slow    +0.164 ns, scan_in               +0.408 ns, scan_in
Hold, fast    +0.049 ns, scan_in               +0.128 ns, cfg_*
============  ===============================  ===============================

Both sides meet every budget at both corners and in both modes. The top's
least setup margin is on ``rst_n`` in function, 0.213 ns at the slow corner,
where the reset multiplexer of u_group0 drives 231 um of wire (section 3).
The two changed budgets hold with room. The top takes 4.483 ns of
``pw_valid``'s 5.2 ns and 1.554 ns of ``pw_ready``'s 2.3 ns at the slow
corner, and the partition keeps +1.307 ns and +4.478 ns of its own slack
against them. The partition's least setup margin is on ``scan_out`` in
function, +0.710 ns, with its outputs loaded by 0.180 pF. ``scan_in`` now
keeps +0.794 ns of setup on the top's side, but its hold at the fast corner
is the thinnest margin of the top, +0.049 ns at the scan input of u_group2.
A scan wire to the west copies that gets 0.049 ns faster breaks it.

The two sides' slacks add up to the flat slack only roughly. The flat check
takes the clock reconvergence credit of the common trunk and counts from the
register pins, where the budgets count from the mean. It also sees the pin
loads and slews that the top gives the pins, which the partition's own timing
does not. At the slow corner ``pw_valid`` keeps +1.935 ns flat against
+0.717 ns and +1.307 ns on the two sides, with the partition's output buffer
of u_group3 driving more load than the 0.150 pF of its constraints.
``scan_out`` keeps +2.480 ns flat against +1.204 ns and +0.710 ns.

The partition's constraints also stand for the top at every pin. An
sg13g2_buf_4 drives each input, and each output carries a load beyond its
port of 0.150 pF on ``pw_valid``, 0.100 pF on ``pw_data``, 0.180 pF on
``scan_out`` and 0.010 pF on the others. The partition is timed only under
these conditions, so the top must keep every pin of every copy within them,
at both corners and in both modes:

* the load that the top hangs on an output pin must not exceed the load that
  the partition's constraints give that port, as the timer holds it
* the slew at the cells behind an input pin, the worse of rise and fall, must
  not exceed the slew at the same cells in the partition alone, driven by its
  sg13g2_buf_4

The load is the top's wire and the pins that it reaches. In the flat reading
the net of a partition pin spans both levels, and its capacitance includes
the partition's own wire to the pin. That share is the same in both
readings, because both read the partition's netlist and parasitics, so it is
measured in the partition alone, as the net's capacitance less the load of
the constraints, and taken off the flat figure. The slew is taken at the
partition's first cells in both readings, because the flat reading has no
timing point at the pin itself. Pins tied off in the top
(``cfg_data[31:24]`` of every copy) and pins that the mode holds constant
(``scan_en`` and ``test_mode``, in both modes) have no slew to compare. They
are counted in the report but not checked, so no timing mode checks the
slews of ``scan_en`` and ``test_mode``.

``make budgets`` measures every pin with sign-off's parasitics and fails
when any pin exceeds its figure. It prints one line for each group that
does, with the number of pins over and the worst pin, its figure and the
partition's, and mode and corner. Its report gives the worst pin and its
margin for every group, mode and corner, and ``budgets_pins.csv`` beside
``budgets.csv`` holds the figures of every pin. ``make test-budgets-check``
repeats the measurement with 0.005 pF on ``pw_valid`` in a copy of the
constraints, and passes only when the run fails on that load.

The worst pin of each group in the layout of release 1.0 is listed below, in
function (``make budgets`` on the layout of commit 36cf790). Shift gives the
same figures within 0.003 ns. Slews are in ns and loads in pF, and the
partition's figure is that of the same port.

==========  =======  ==========  ========  ==========  ========  ==========
Group       Measure  Pins over,  Top,      Partition,  Top,      Partition,
                     slow        slow      slow        fast      fast
==========  =======  ==========  ========  ==========  ========  ==========
clk         slew     4 of 4      0.2054    0.1732      0.1007    0.0743
rst_n       slew     4 of 4      0.4198    0.0520      0.1420    0.0203
bc_*        slew     148 of 148  0.2350    0.0345      0.0862    0.0142
cfg_*       slew     132 of 132  0.2328    0.0339      0.0860    0.0140
pw_ready    slew     4 of 4      0.6898    0.0334      0.2389    0.0140
scan_in     slew     16 of 16    0.7363    0.0330      0.2734    0.0137
pw_valid    load     3 of 4      0.2096    0.1500      0.1670    0.1500
pw_data     load     2 of 128    0.1087    0.1000      0.0865    0.1000
scan_out    load     1 of 16     0.2218    0.1800      0.1754    0.1800
==========  =======  ==========  ========  ==========  ========  ==========

The 32 tied ``cfg_data`` pins are left out of the count. At the fast corner
only ``pw_valid`` of u_group3 is over among the outputs. Every input that
switches is over at both corners, because the top drives the pins from its
stage registers and repeaters over up to 1,175 um of wire, where the
partition's constraints place an sg13g2_buf_4 at the pin. ``pw_valid`` of
u_group1, u_group2 and u_group3 carries 0.1835, 0.1561 and 0.2096 pF, since
each copy's own output buffer drives 691 to 1,062 um of top wire, and two
``pw_data`` pins of u_group2 and ``scan_out[1]`` of u_group3 are over as
well. Release 1.0 therefore fails the check.

With a buffer at the mouth of every partition pin, the least load margin is
(figure from the release run) and the least slew margin is (figure from the
release run), each with its group, pin and corner.

6. Top-level ports
==================

The top's own port timing is listed below. The sample and map budgets are the
specification's. The register port and ``rst_n`` are asynchronous and have a
bound in place of a budget, with no hold check.

=======================================  =====  ======================================
Ports                                    Mode   Timing
=======================================  =====  ======================================
sample_*                                 both   3.4 ns outside each way, minimum 0
map_*                                    both   4.3 ns outside each way, minimum 0
reg_req, reg_write, reg_addr, reg_wdata  both   5.0 ns bound from the pin
reg_ack, reg_rdata                       both   5.0 ns bound to the pin
rst_n                                    func   5.0 ns bound to the reset synchronizer
rst_n, scan_in                           shift  10.0 ns outside, minimum 0
scan_out                                 shift  10.0 ns outside, minimum 0
scan_in, scan_out                        func   2.0 ns outside, minimum 0
=======================================  =====  ======================================

The register port's address, data and direction are captured on the
synchronized request, two edges after its first synchronizer stage, and
``reg_rdata`` is loaded a cycle before ``reg_ack``. Any bound under one period
keeps both orders at the pins. 5.0 ns also lets a withdrawn request reach the
first stage in the cycle after a capture. The register pins stand on the
north edge at x = 1,582 to 1,660 um. The register port's registers stand in
the spine between x = 589 and 2,773 um, and the centres of the two groups lie
about 1,022 um apart (``make budgets`` in run 15, commit 4dc230c).

The worst slack of each port group with both levels read flat is listed
below, in function (``make budgets`` in run 15, commit 4dc230c). For a
bounded group the slack is the bound less the delay from or to the pin.

==================  ============  ============
Ports               Setup, slow   Hold, fast
==================  ============  ============
sample_* inputs     +1.685 ns     +0.242 ns
sample_ready        +3.764 ns     +0.184 ns
map_* outputs       +3.096 ns     +0.030 ns
map_ready           +1.079 ns     +0.264 ns
Register inputs     +2.203 ns     none
Register outputs    +2.127 ns     none
rst_n               +2.825 ns     none
==================  ============  ============

In shift the sample and map groups keep at least +32.569 ns of setup and the
same hold as in function, and the register port keeps the same bounds.
``rst_n`` in shift keeps +19.989 ns of setup and +0.331 ns of hold at the
fast corner.

7. What the top floorplan must keep
===================================

The figures above hold only while the top keeps these placements, each as
measured in run 15:

* each copy's broadcast and configuration registers within 124 um of the
  pins they drive, and its reset multiplexer within 236 um of its pin
* the first top cells on the dump data wires within 488 um of their pins
* the collector's ``ready_q`` registers within 1,052 um of the ``pw_ready``
  pins, with a buffer no weaker than sg13g2_buf_1 between, which meets
  2.3 ns with 0.746 ns to spare
* the collector's handshake and the converter's enable no longer than the
  17 cells of the worst ``pw_valid`` path, which meet 5.2 ns with 0.717 ns to
  spare
* on the scan wires to the east copies, repeaters no weaker than the two
  sg13g2_buf_1 and two sg13g2_buf_2 of the worst ``scan_in`` path, and on
  those to the west copies, no faster path than today's, which keeps
  0.049 ns of hold
* the top's registers within the clock offsets of section 1 (0.119 ns
  measured)

The budgets of section 5 were set for one top buffer at the mouth of each
dump pin. In the routed top of run 15 no ``pw_valid`` pin has one, and each
copy's own output buffer drives 691 to 1,062 um of top wire to the
collector's handshake. Three of these pins are loaded beyond the partition's
constraints (section 5). A change to the top floorplan that moves any of
these is measured with ``make budgets`` before the partition is rebuilt, and
``make budgets`` fails while any pin's load or slew exceeds the partition's.
