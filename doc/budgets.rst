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
before the top was laid out. Two of them were widened after the first routed
top was measured, and two more when the top placed a buffer at the mouth of
every partition pin (section 4). They are checked here against the routed top
of 3,165.12 x 1,946.70 um (``make budgets`` in run 17, commit 2077600).

Release 1.3 rebuilt the top at 3,165.12 x 1,916.46 um around a partition four
rows lower, and ``make budgets`` measured every budget again on it, on
sign-off's extraction (run 23, commit 903c4b3). The budgets themselves did not
change. Both sides meet every one at both corners and in both modes: the
worst setup margin is +0.166 ns on the top's side (``bc_*``, shift, slow)
and +0.950 ns on the partition's (``scan_out``), the worst hold margin
+0.134 ns on the top's side (``scan_in``, fast) and +0.114 ns on the
partition's, and every one of the 1,824 pin loads and slews is within the
partition's, with a least slew margin of +0.007 ns (``clk``, fast) and a
worst load of 0.011 pF. The measured tables of sections 1 to 7 below are
still those of run 17; ``build/budgets/budgets.txt`` holds run 23's.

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
1.166 ns at the slow corner, this costs the partition about 0.06 ns against
the mean (``make budgets`` in run 17, commit 2077600).

2. Positions in the routed top
==============================

Every measured figure in sections 1 to 7 comes from ``make budgets`` in run 17,
on the routed layouts of commit 2077600. It reads the routed netlists of both
levels with the parasitics that sign-off extracted from them at the slow and
fast corners, and the constraints of the same commit. Its report lists a hash
of every input. Section 4 also quotes two earlier measurements, of the first
routed top (commit b236093) and of release 1.0 (commit 36cf790), after which
budgets and the buffering of the pins were changed.

The partitions are placed as listed below (``make budgets`` in run 17,
commit 2077600).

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
listed below (``make budgets`` in run 17, commit 2077600).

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

Every signal pin of every copy that is not tied off has a buffer at its mouth
in the top, an sg13g2_buf_8 that drives each input and one sg13g2_buf_4 that
takes each output, and the clock H-tree ends in an sg13g2_buf_8 at each
``clk`` pin. The mouth buffers and the pins' diodes stand within 36 um of
their pins. Each copy's 70 broadcast and configuration registers stand in the
spine over that copy's configuration and broadcast pins, within 59 um of its
pin edge. Its reset register stands among them, 13 to 79 um west of the
``rst_n`` pin, and drives the pin through the test multiplexer (sg13g2_mux2_1)
and the pin's buffer. The profile collector's 17 registers stand between
x = 988 and 2,446 um, with its four ``ready_q`` registers together at
x = 1,942 to 1,969 um and y = 1,000 to 1,011 um. The 128 registers that take the dump data
are spread along the spine from x = 471 to 2,587 um. The centres of each
copy's stage cells are listed below (``make budgets`` in run 17, commit
2077600).

==========  =================================  ==============  ================
Copy        Broadcast and configuration (um)   Reset register  ``rst_n`` buffer
                                               (um)            (um)
==========  =================================  ==============  ================
u_group0    x 621 to 787, y 890 to 939         (750, 928)      (805, 890)
u_group1    x 2,203 to 2,376, y 894 to 943     (2,302, 936)    (2,384, 890)
u_group2    x 622 to 794, y 970 to 1,015       (787, 1,004)    (808, 1,015)
u_group3    x 2,202 to 2,394, y 970 to 1,011   (2,317, 989)    (2,388, 1,015)
==========  =================================  ==============  ================

The wires of each path group are listed below (``make budgets`` in run 17,
commit 2077600). The longest wire is the longest routed net of the top at a
pin of the group, over the four copies, and ends at the pin's mouth buffer or
diode. The worst path is the group's worst setup path on the top's side, in
function at the slow corner. Its far end is a top register or port, with its
Manhattan distance from the pin and the top cells between, the mouth buffer
included.

==========  ========  ========  ======================================  ============================================
Group       Longest   Worst     Far end of the worst path,              Top cells between
            wire      path      distance (um)
            (um)      copy
==========  ========  ========  ======================================  ============================================
bc_*        34.0      u_group2  broadcast register ``data_q[9]``,       the pin's sg13g2_buf_8
                                24.2
cfg_*       39.9      u_group1  configuration register                  the pin's sg13g2_buf_8
                                ``cfg_data_q[20]``, 38.8
rst_n       19.0      u_group1  reset register, 130.3                   the test multiplexer, the pin's sg13g2_buf_8
pw_ready    16.5      u_group0  collector ``ready_q[0]``, 1,243.7       two sg13g2_buf_1, the pin's sg13g2_buf_8
pw_valid    14.5      u_group2  converter ``sum_q[11]``, 403.9          the pin's sg13g2_buf_4, the collector's
                                                                        handshake and the converter's enable,
                                                                        12 cells in all
pw_data     35.2      u_group2  converter ``sum_q[93]``, 323.2          the pin's sg13g2_buf_4, one sg13g2_nor2b_1,
                                                                        one sg13g2_a21o_1
scan_in     21.8      u_group3  port ``scan_in[14]``, 2,566.1           the pin's sg13g2_buf_8, two sg13g2_buf_1,
                                                                        one sg13g2_buf_2
scan_out    23.9      u_group1  port ``scan_out[5]``, 2,531.2           the pin's sg13g2_buf_4, one sg13g2_buf_1,
                                                                        one sg13g2_buf_2, one sg13g2_buf_4
==========  ========  ========  ======================================  ============================================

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

The mean clock arrivals are listed below (``make budgets`` in run 17, commit
2077600). The partition alone counts from its own ``clk`` pin, and the flat
design from the ``clk`` port. The top's column is the mean over its own 1,613
flops.

================  =========  =========  =========  =========  =========  =========
Corner            Partition  Top        u_group0   u_group1   u_group2   u_group3
                  alone      flops
================  =========  =========  =========  =========  =========  =========
Slow, 1.08 V      1.166 ns   2.755 ns   2.806 ns   2.819 ns   2.805 ns   2.820 ns
Fast, 1.32 V      0.474 ns   1.165 ns   1.225 ns   1.233 ns   1.225 ns   1.234 ns
================  =========  =========  =========  =========  =========  =========

The four copies' means lie within 0.015 ns of each other. The top's own
flops are 0.050 to 0.065 ns ahead of them at the slow corner and 0.060 to
0.069 ns at the fast corner. The registers at the far end of each group's
worst setup and hold paths are clocked between 0.141 ns before and 0.074 ns
after their copy's mean, inside the 0.20 ns of section 1.

The top's delays are listed below in ns, each the worst of the four copies
(``make budgets`` in run 17, commit 2077600). The broadcast, configuration
and dump groups take the same figures in shift as in function.

=================  ========  ========  ========  ========  ==========================
Group, mode        Setup,    Setup,    Hold,     Hold,     Estimate before layout
                   slow      fast      slow      fast
=================  ========  ========  ========  ========  ==========================
bc_*               0.735     0.266     0.253     0.069     0.70
cfg_*              0.730     0.261     0.268     0.076     0.70
rst_n, func        0.946     0.344     0.396     0.123     0.70
pw_ready           2.286     0.773     0.868     0.269     1.03
pw_valid           4.254     1.670     0.659     0.314     1.03
pw_data            0.877     0.385     0.371     0.218     1.03
scan_in, func      4.715     2.945     0.370     0.122     4.17
scan_out, func     4.056     2.753     0.644     0.260     4.17
rst_n, shift       12.563    10.971    0.640     0.248     13.05
scan_in, shift     12.715    10.945    0.370     0.122     12.17
scan_out, shift    12.056    10.753    0.644     0.260     12.17
=================  ========  ========  ========  ========  ==========================

Six groups take longer than their estimates at the slow corner:

* ``bc_*`` and ``cfg_*`` take 0.735 and 0.730 ns against 0.70 ns, because each
  stage register now drives the sg13g2_buf_8 at its pin. Both keep at least
  0.465 ns of their 1.2 ns budget.
* ``pw_valid`` of every copy feeds the collector's lockstep handshake, whose
  result enables the 141 sum and tag registers of the log converter. The worst
  path, from u_group2, passes 12 top cells (the pin's sg13g2_buf_4, four gates
  and seven further buffers) and ends at a sum register 404 um from the pin,
  after the round trip to the collector. The estimate counted one buffer and
  1,000 um. The logic is set by the RTL, which is frozen.
* ``pw_ready`` leaves the collector's ``ready_q`` register, which also drives
  the collector's own logic, and reaches the west copy u_group0, 1,244 um
  away, through two sg13g2_buf_1 and the pin's sg13g2_buf_8. It takes
  2.286 ns.
* ``scan_in`` of the east copies crosses the die from the west edge, 2,566 um,
  through two sg13g2_buf_1, one sg13g2_buf_2 and the pin's sg13g2_buf_8. With
  the top's nominal 2.0 ns outside, counted from the mean clock arrival at the
  top's own registers, it takes 4.715 ns, against 4.17 ns estimated for
  sg13g2_buf_4 repeaters. In shift it takes 12.715 ns against 12.17 ns.
* ``rst_n`` of u_group1 leaves a reset register 130 um from its pin and passes
  the test multiplexer and the pin's sg13g2_buf_8. It takes 0.946 ns, against
  0.70 ns estimated.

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
``make budgets`` on commit b236093, took 4.700 ns after ``pw_valid`` and 1.752 ns
before ``pw_ready`` against 1.6 ns each, so by this rule their maxima were
raised to 5.2 ns and 2.3 ns. The same measurement found up to 0.144, 0.096 and
0.170 pF on the ``pw_valid``, ``pw_data`` and ``scan_out`` pins, and the
partition's constraints have loaded them with 0.150, 0.100 and 0.180 pF in
place of 0.010 pF since then.

Release 1.0 (``make budgets`` on the layout of commit 36cf790) met every
budget, but it drove the pins outside the conditions that the partition is
timed with. Six output pins carried more load than the partition's, up to
0.2096 pF on ``pw_valid`` of u_group3 against 0.150 pF, and every input that
switches reached the partition's first cells with a slower slew than in the
partition alone, up to 0.7363 ns on ``scan_in`` against 0.0330 ns. The top
drove those pins straight from its stage registers and repeaters over up to
1,175 um of wire, and each copy's own output buffer drove up to 1,062 um of
top wire from its ``pw_valid`` pin. The top now places a buffer at the mouth
of every signal pin and ends the clock H-tree at each ``clk`` pin (section 2).
An output pin then carries one buffer input and a short stub, so no pin's load
exceeds the partition's any longer. The output loads of the partition's
constraints stay as they were, as margin for a top that buffers its pins
differently. The partition's inputs are now driven on late paths through an
sg13g2_buf_4 with a 1.0 ns slew at its own input, and on early paths through
one with a sharp slew, so both bound the slew that a mouth buffer can give.

The mouth buffer adds a stage to every path across a pin. When the buffers
were added, on the flow's own extraction, the extra stage cost the top's side
of ``pw_ready`` 0.2 ns, because the buffer's input is slow after the wire from
the collector, and the top's side of ``rst_n`` 0.12 ns, where the buffer
follows the test multiplexer. Both maxima were raised before any miss, to keep
room for a later top layout, from 2.3 to 2.8 ns and, for ``rst_n`` in
function, from 1.2 to 1.5 ns. The partition meets both with more than 1 ns to
spare. In run 17 the top takes 2.286 and 0.946 ns of them, for which the rule
gives the same 2.8 and 1.5 ns. Against the former 2.3 ns, ``pw_ready`` would
have kept only 0.014 ns. Every other budget is met in run 17 and stands,
``bc_*`` and ``cfg_*`` with 0.465 and 0.470 ns of the top's side to spare.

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
rst_n                  func   in    1.5      -0.1     6.76
pw_ready               both   in    2.8      0.0      5.46
pw_valid               both   out   5.2      0.0      3.06
pw_data                both   out   1.6      0.0      6.66
scan_in, scan_out      func   both  5.3      0.0      2.96
scan_in, scan_out      shift  both  13.3     0.0      26.45
rst_n                  shift  in    14.6     0.0      25.15
=====================  =====  ====  =======  =======  ======

Both sides' slack against these budgets is listed below, in ns, for every
path group, mode and corner (``make budgets`` in run 17, commit 2077600).
The top's slack is the budget less its delay of section 3 for setup, and its
delay less the budget for hold. The partition's slack is the partition's own
routed timing against the same budget, with its constraints and sign-off's
parasitics.

==========  =====  ======  ======  =======  =======  =========  ======  ======  =======  =========
Group       Mode   Corner  Max     Top      Top      Partition  Min     Top     Top      Partition
                           budget  delay    slack    slack      budget  delay   slack    slack
==========  =====  ======  ======  =======  =======  =========  ======  ======  =======  =========
bc_*        func   slow    1.2     0.735    +0.465   +5.618     -0.1    0.253   +0.353   +0.506
bc_*        func   fast    1.2     0.266    +0.934   +6.487     -0.1    0.069   +0.169   +0.144
cfg_*       func   slow    1.2     0.730    +0.470   +5.644     -0.1    0.268   +0.368   +0.509
cfg_*       func   fast    1.2     0.261    +0.939   +6.487     -0.1    0.076   +0.176   +0.144
rst_n       func   slow    1.5     0.946    +0.554   +5.483     -0.1    0.396   +0.496   +0.727
rst_n       func   fast    1.5     0.344    +1.156   +6.233     -0.1    0.123   +0.223   +0.214
pw_ready    func   slow    2.8     2.286    +0.514   +4.491     0.0     0.868   +0.868   +0.503
pw_ready    func   fast    2.8     0.773    +2.027   +5.057     0.0     0.269   +0.269   +0.182
pw_valid    func   slow    5.2     4.254    +0.946   +1.438     0.0     0.659   +0.659   +1.094
pw_valid    func   fast    5.2     1.670    +3.530   +2.460     0.0     0.314   +0.314   +0.387
pw_data     func   slow    1.6     0.877    +0.723   +4.685     0.0     0.371   +0.371   +0.838
pw_data     func   fast    1.6     0.385    +1.215   +5.912     0.0     0.218   +0.218   +0.262
scan_in     func   slow    5.3     4.715    +0.585   +1.827     0.0     0.370   +0.370   +0.257
scan_in     func   fast    5.3     2.945    +2.355   +2.542     0.0     0.122   +0.122   +0.066
scan_out    func   slow    5.3     4.056    +1.244   +0.923     0.0     0.644   +0.644   +1.231
scan_out    func   fast    5.3     2.753    +2.547   +2.199     0.0     0.260   +0.260   +0.434
bc_*        shift  slow    1.2     0.735    +0.465   +37.108    -0.1    0.253   +0.353   +0.506
bc_*        shift  fast    1.2     0.266    +0.934   +37.977    -0.1    0.069   +0.169   +0.144
cfg_*       shift  slow    1.2     0.730    +0.470   +37.134    -0.1    0.268   +0.368   +0.509
cfg_*       shift  fast    1.2     0.261    +0.939   +37.977    -0.1    0.076   +0.176   +0.144
rst_n       shift  slow    14.6    12.563   +2.037   +19.245    0.0     0.640   +0.640   +0.827
rst_n       shift  fast    14.6    10.971   +3.629   +22.819    0.0     0.248   +0.248   +0.314
pw_ready    shift  slow    2.8     2.286    +0.514   +35.981    0.0     0.868   +0.868   +0.503
pw_ready    shift  fast    2.8     0.773    +2.027   +36.547    0.0     0.269   +0.269   +0.182
pw_valid    shift  slow    5.2     4.254    +0.946   +32.928    0.0     0.659   +0.659   +1.094
pw_valid    shift  fast    5.2     1.670    +3.530   +33.950    0.0     0.314   +0.314   +0.387
pw_data     shift  slow    1.6     0.877    +0.723   +36.176    0.0     0.371   +0.371   +0.838
pw_data     shift  fast    1.6     0.385    +1.215   +37.402    0.0     0.218   +0.218   +0.262
scan_in     shift  slow    13.3    12.715   +0.585   +25.317    0.0     0.370   +0.370   +0.257
scan_in     shift  fast    13.3    10.945   +2.355   +26.032    0.0     0.122   +0.122   +0.066
scan_out    shift  slow    13.3    12.056   +1.244   +24.413    0.0     0.644   +0.644   +1.231
scan_out    shift  fast    13.3    10.753   +2.547   +25.689    0.0     0.260   +0.260   +0.434
==========  =====  ======  ======  =======  =======  =========  ======  ======  =======  =========

The worst margin of each side is listed below (``make budgets`` in run 17,
commit 2077600).

============  ===============================  ===============================
Check         Top side                         Partition side
============  ===============================  ===============================
Setup, slow   +0.465 ns, bc_* in func          +0.923 ns, scan_out in func
Setup, fast   +0.934 ns, bc_* in func          +2.199 ns, scan_out in func
Hold, slow    +0.353 ns, bc_*                  +0.257 ns, scan_in
Hold, fast    +0.122 ns, scan_in               +0.066 ns, scan_in
============  ===============================  ===============================

Both sides meet every budget at both corners and in both modes. The top's
least setup margin is on ``bc_*``, 0.465 ns at the slow corner on
``bc_data[9]`` of u_group2, and ``cfg_*`` keeps 0.470 ns. The two budgets
that were widened for the mouth buffers hold with room. The top takes
2.286 ns of ``pw_ready``'s 2.8 ns and 0.946 ns of ``rst_n``'s 1.5 ns at the
slow corner, and the partition keeps +4.491 ns and +5.483 ns of its own slack
against them. ``pw_valid`` keeps +0.946 ns on the top's side and +1.438 ns on
the partition's. The partition's least setup margin is on ``scan_out`` in
function, +0.923 ns, with its outputs loaded by 0.180 pF. The thinnest hold
margins of both sides are on ``scan_in`` at the fast corner, +0.122 ns on the
top's side at ``scan_in[2]`` of u_group0 and +0.066 ns in the partition. A
scan wire to the west copies that gets 0.122 ns faster breaks the top's side.

The two sides' slacks add up to the flat slack only roughly. The flat check
takes the clock reconvergence credit of the common trunk and counts from the
register pins, where the budgets count from the mean. It also sees the loads
and slews that the top gives the pins, which are well inside those of the
partition's constraints. At the slow corner ``pw_valid`` keeps +2.713 ns flat
against +0.946 ns and +1.438 ns on the two sides, with 0.0072 pF on the
output in place of the 0.150 pF of the constraints. ``scan_out`` keeps
a flat +2.695 ns against +1.244 ns and +0.923 ns.

The partition's constraints also stand for the top at every pin. An
sg13g2_buf_4 drives each input, with a 1.0 ns slew at its own input on late
paths and a sharp one on early paths (``clk`` takes a plain sg13g2_buf_4).
Each output carries a load beyond its port of 0.150 pF on ``pw_valid``,
0.100 pF on ``pw_data``, 0.180 pF on ``scan_out`` and 0.010 pF on the others.
The partition is timed only under these conditions, so the top must keep
every pin of every copy within them, at both corners and in both modes:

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

The pin of least margin in each group is listed below, in function
(``make budgets`` in run 17, commit 2077600). Shift gives the same figures
within 0.001 ns. Slews are in ns and loads in pF, and the partition's figure
is that of the same port.

==========  =======  ==========  ========  ==========  ========  ==========
Group       Measure  Pins        Top,      Partition,  Top,      Partition,
                     within      slow      slow        fast      fast
==========  =======  ==========  ========  ==========  ========  ==========
clk         slew     4 of 4      0.1158    0.1717      0.0625    0.0729
rst_n       slew     4 of 4      0.0375    0.0925      0.0158    0.0513
bc_*        slew     148 of 148  0.0378    0.0809      0.0156    0.0471
cfg_*       slew     132 of 132  0.0366    0.0810      0.0154    0.0471
pw_ready    slew     4 of 4      0.0560    0.0831      0.0208    0.0482
scan_in     slew     16 of 16    0.0677    0.0819      0.0247    0.0476
pw_valid    load     4 of 4      0.0072    0.1500      0.0071    0.1500
pw_data     load     128 of 128  0.0126    0.1000      0.0113    0.1000
scan_out    load     16 of 16    0.0094    0.1800      0.0088    0.1800
==========  =======  ==========  ========  ==========  ========  ==========

The 32 tied ``cfg_data`` pins are left out of the count. Every one of the
1,824 figures of the 456 checked pins, in two modes at two corners, is within
the partition's, so the check passes. With a buffer at the mouth of every
partition pin, the least load margin is +0.0874 pF, on ``pw_data[18]`` of
u_group0 at the slow corner, and the least slew margin is +0.0105 ns, on
``clk`` of u_group3 at the fast corner, where the H-tree's arm end is the
driver.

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
the spine between x = 950 and 2,709 um, and the centres of the two groups lie
about 1,170 um apart (``make budgets`` in run 17, commit 2077600).

The worst slack of each port group with both levels read flat is listed
below, in function (``make budgets`` in run 17, commit 2077600). For a
bounded group the slack is the bound less the delay from or to the pin.

==================  ============  ============
Ports               Setup, slow   Hold, fast
==================  ============  ============
sample_* inputs     +1.814 ns     +0.237 ns
sample_ready        +4.027 ns     +0.092 ns
map_* outputs       +3.152 ns     +0.045 ns
map_ready           +1.015 ns     +0.276 ns
Register inputs     +3.011 ns     none
Register outputs    +2.105 ns     none
rst_n               +3.152 ns     none
==================  ============  ============

In shift the sample and map groups keep at least +32.505 ns of setup and the
same hold as in function, and the register port keeps the same bounds.
``rst_n`` in shift keeps +21.315 ns of setup at the slow corner and a hold
of +0.417 ns at the fast corner.

7. What the top floorplan must keep
===================================

The figures above hold only while the top keeps these placements, each as
measured in run 17:

* a buffer at the mouth of every signal pin that is not tied off, within
  36 um of it, with an sg13g2_buf_8 at each input and one sg13g2_buf_4 at
  each output, and an sg13g2_buf_8 arm end of the clock H-tree at each
  ``clk`` pin
* each copy's broadcast and configuration registers within 59 um of its pin
  edge, and its reset register no farther from the ``rst_n`` pin than the
  130 um of u_group1, which meets 1.5 ns with 0.554 ns to spare
* the converter's sum registers no farther from the ``pw_data`` pins than
  the 323 um of the worst path, which meets 1.6 ns with 0.723 ns to spare
* the collector's ``ready_q`` registers within 1,244 um of the ``pw_ready``
  pins, with buffers no weaker than the two sg13g2_buf_1 between, which meet
  2.8 ns with 0.514 ns to spare
* the collector's handshake and the converter's enable no longer than the
  12 cells of the worst ``pw_valid`` path, which meet 5.2 ns with 0.946 ns to
  spare
* on the scan wires to the east copies, repeaters no weaker than the two
  sg13g2_buf_1 and one sg13g2_buf_2 of the worst ``scan_in`` path, and on
  those to the west copies, no faster path than today's, which keeps
  0.122 ns of hold
* the top's registers within the clock offsets of section 1 (0.141 ns
  measured)

The loads and slews of section 5 hold at every pin while the pin keeps its
mouth buffer, and the buffers and their stubs are ``dont_touch`` so that no
repair of the top puts logic between a buffer and its pin. A change to the
top floorplan that moves any of these is measured with ``make budgets``
before the partition is rebuilt, and ``make budgets`` fails while any pin's
load or slew exceeds the partition's.
