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
before the top was laid out. They are checked here against the routed top of
3,165.12 x 1,946.70 um.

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
1.216 ns at the slow corner, this costs the partition about 0.06 ns against
the mean (``make budgets``, commit b236093).

2. Positions in the routed top
==============================

Every measured figure in sections 2 to 6 comes from ``make budgets`` on the
sources of commit b236093 with the budget scripts added. It reads the routed
layouts of runs 07 and 08 (RTL of commit 8bb51f9) with the parasitics that
sign-off extracted from them at the slow and fast corners, for the top in run
10 and for the partition in its whole run on the sources of commit b236093.
Its report lists a hash of every input.

The partitions are placed as listed below (``make budgets``, commit b236093).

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
listed below (``make budgets``, commit b236093).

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
that copy's configuration and broadcast pins, within 55 um of its pin edge.
Its reset register and the test multiplexer (sg13g2_mux2_1) after it stand
beside them. The four ``ready_q`` registers of the profile collector stand
together at x = 1,771 to 1,797 um on the south side of the spine, and the 128
registers that take the dump data are spread along the spine from x = 476 to
2,601 um. The centres of each copy's stage cells are listed below (``make
budgets``, commit b236093).

==========  =================================  ================================
Copy        Broadcast and configuration (um)   Reset register, multiplexer (um)
==========  =================================  ================================
u_group0    x 622 to 769, y 890 to 939         (694, 924), (697, 951)
u_group1    x 2,203 to 2,393, y 890 to 939     (2,392, 913), (2,402, 905)
u_group2    x 619 to 777, y 970 to 1,019       (688, 970), (696, 958)
u_group3    x 2,203 to 2,392, y 970 to 1,007   (2,393, 973), (2,397, 966)
==========  =================================  ================================

The wires of each path group are listed below (``make budgets``, commit
b236093). The longest wire is the longest routed net of the top at a pin of
the group, over the four copies, and ends at the last top cell before the
pin. The worst path is the group's worst setup path on the top's side, in
function at the slow corner. Its far end is a top register or port, with its
Manhattan distance from the pin and the top cells between.

==========  ========  ========  ================================  =====================================
Group       Longest   Worst     Far end of the worst path,        Top cells between
            wire      path      distance (um)
            (um)      copy
==========  ========  ========  ================================  =====================================
bc_*        167       u_group2  broadcast register, 129           none
cfg_*       130       u_group1  configuration register, 77        none
rst_n       171       u_group0  reset register, 147               the test multiplexer
pw_ready    711       u_group2  collector ``ready_q``, 1,077      one sg13g2_buf_1
pw_valid    677       u_group3  converter ``sum_q[1]``, 1,861     the collector's handshake and the
                                                                  converter's enable, 8 cells
pw_data     473       u_group0  converter ``sum_q[1]``, 295       an and-or-invert gate, an inverter
scan_in     1,171     u_group3  port ``scan_in[14]``, 2,566       three sg13g2_buf_1, one sg13g2_buf_2
scan_out    746       u_group1  port ``scan_out[7]``, 2,533       four sg13g2_buf_2, one sg13g2_buf_4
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

The mean clock arrivals are listed below (``make budgets``, commit b236093).
The partition alone counts from its own ``clk`` pin.

================  =========  =========  ==========  ==========
Corner            Partition  Top flops  West        East
                  alone                 copies      copies
================  =========  =========  ==========  ==========
Slow, 1.08 V      1.216 ns   2.916 ns   2.945 ns    2.949 ns
Fast, 1.32 V      0.503 ns   1.255 ns   1.279 ns    1.283 ns
================  =========  =========  ==========  ==========

The registers at the far end of each group's worst path are clocked between
0.060 ns before and 0.007 ns after their copy's mean, well inside the 0.20 ns
of section 1.

The top's delays are listed below in ns, each the worst of the four copies
(``make budgets``, commit b236093). The broadcast, configuration and dump
groups take the same figures in shift as in function, within 0.001 ns.

=================  ========  ========  ========  ========  ==========================
Group, mode        Setup,    Setup,    Hold,     Hold,     Estimate before layout
                   slow      fast      slow      fast
=================  ========  ========  ========  ========  ==========================
bc_*               0.661     0.274     0.155     0.066     0.70
cfg_*              0.644     0.257     0.146     0.061     0.70
rst_n, func        0.912     0.368     0.441     0.164     0.70
pw_ready           1.752     0.581     0.475     0.125     1.03
pw_valid           4.700     1.672     0.796     0.364     1.03
pw_data            1.135     0.426     0.385     0.191     1.03
scan_in, func      5.298     3.127     0.160     0.048     4.17
scan_out, func     4.292     2.820     0.647     0.210     4.17
rst_n, shift       12.419    10.942    0.494     0.182     13.05
scan_in, shift     13.298    11.127    0.160     0.048     12.17
scan_out, shift    12.292    10.820    0.647     0.210     12.17
=================  ========  ========  ========  ========  ==========================

Three groups take far longer than their estimates:

* ``pw_valid`` of every copy feeds the collector's lockstep handshake, whose
  result enables the 141 sum and tag registers of the log converter. The
  worst path passes 8 top cells to a register 1,861 um from the pin, where
  the estimate counted one buffer and 1,000 um. The logic is set by the RTL,
  which is frozen.
* ``pw_ready`` leaves the collector's ``ready_q`` register, which also drives
  the collector's own logic, through one sg13g2_buf_1 over 1,077 um to the
  north-west copy.
* ``scan_in`` of the east copies crosses the die from the west edge, 2,566 um,
  through three sg13g2_buf_1 and one sg13g2_buf_2. With the top's nominal
  2.0 ns outside, counted from the top's own reference register, it takes
  5.298 ns, against 4.17 ns estimated for sg13g2_buf_4 repeaters.

The partition's constraints stand in for the top with an sg13g2_buf_4
driving each input and 0.010 pF on each output. The conditions at the pins of
the routed top are harsher, as listed below for function at the slow corner
(``make budgets``, commit b236093). The partition's own timing does not see
them.

==========  ============================  ============================
Group       Partition alone               Worst pin in the top
==========  ============================  ============================
bc_*        slew 0.038 ns                 slew 0.277 ns
cfg_*       slew 0.035 ns                 slew 0.236 ns
rst_n       slew 0.055 ns                 slew 0.305 ns
pw_ready    slew 0.034 ns                 slew 0.639 ns
pw_valid    load 0.012 pF                 load 0.144 pF
pw_data     load 0.012 pF                 load 0.096 pF
scan_in     slew 0.033 ns                 slew 0.790 ns
scan_out    load 0.011 pF                 load 0.170 pF
==========  ============================  ============================

``pw_valid`` of u_group1 has no top buffer at its pin, so the partition's
output buffer drives 677 um of top wire to the collector.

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
section 3, rounded down to 0.1 ns. By this rule ``pw_valid`` needs a maximum
of 5.2 ns (4.700 ns measured) and ``pw_ready`` one of 2.3 ns (1.752 ns
measured), and both were changed. Every other budget stands. The
partition's outputs are also loaded as the routed top loads them (section
3): 0.150 pF on ``pw_valid``, 0.100 pF on ``pw_data`` and 0.180 pF on
``scan_out``, in place of 0.010 pF.

5. Partition budgets
====================

The budgets below are the partition's own limits, as its constraints hold
them. The last column is the time left to the partition after the budget and
the setup uncertainty (8.26 ns in function, 39.75 ns in shift). The
broadcast, configuration and dump budgets hold in both modes.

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
path group, mode and corner (``make budgets``, commit b236093). The top's
slack is the budget less its delay of section 3 for setup, and its delay less
the budget for hold. The partition's slack is the partition's own routed
timing against the same budget, with its constraints and sign-off's
parasitics.

==========  =====  ======  ======  =======  =======  =========  ======  ======  =======  =========
Group       Mode   Corner  Max     Top      Top      Partition  Min     Top     Top      Partition
                           budget  delay    slack    slack      budget  delay   slack    slack
==========  =====  ======  ======  =======  =======  =========  ======  ======  =======  =========
bc_*        func   slow    1.2     0.661    +0.539   +5.935     -0.1    0.155   +0.255   +0.273
bc_*        func   fast    1.2     0.274    +0.926   +6.574     -0.1    0.066   +0.166   +0.044
cfg_*       func   slow    1.2     0.644    +0.556   +5.791     -0.1    0.146   +0.246   +0.340
cfg_*       func   fast    1.2     0.257    +0.943   +6.524     -0.1    0.061   +0.161   +0.083
rst_n       func   slow    1.2     0.912    +0.288   +6.104     -0.1    0.441   +0.541   +0.474
rst_n       func   fast    1.2     0.368    +0.832   +6.649     -0.1    0.164   +0.264   +0.127
pw_ready    func   slow    1.6     1.752    -0.152   +5.135     0.0     0.475   +0.475   +0.981
pw_ready    func   fast    1.6     0.581    +1.019   +6.102     0.0     0.125   +0.125   +0.324
pw_valid    func   slow    1.6     4.700    -3.100   +5.104     0.0     0.796   +0.796   +1.054
pw_valid    func   fast    1.6     1.672    -0.072   +6.109     0.0     0.364   +0.364   +0.328
pw_data     func   slow    1.6     1.135    +0.465   +4.906     0.0     0.385   +0.385   +0.724
pw_data     func   fast    1.6     0.426    +1.174   +6.051     0.0     0.191   +0.191   +0.276
scan_in     func   slow    5.3     5.298    +0.002   +1.521     0.0     0.160   +0.160   +0.229
scan_in     func   fast    5.3     3.127    +2.173   +2.448     0.0     0.048   +0.048   +0.088
scan_out    func   slow    5.3     4.292    +1.008   +1.135     0.0     0.647   +0.647   +0.767
scan_out    func   fast    5.3     2.820    +2.480   +2.312     0.0     0.210   +0.210   +0.209
bc_*        shift  slow    1.2     0.661    +0.539   +37.425    -0.1    0.155   +0.255   +0.273
bc_*        shift  fast    1.2     0.274    +0.926   +38.064    -0.1    0.066   +0.166   +0.044
cfg_*       shift  slow    1.2     0.644    +0.556   +37.281    -0.1    0.146   +0.246   +0.340
cfg_*       shift  fast    1.2     0.257    +0.943   +38.014    -0.1    0.061   +0.161   +0.083
rst_n       shift  slow    14.6    12.419   +2.181   +19.090    0.0     0.494   +0.494   +0.574
rst_n       shift  fast    14.6    10.942   +3.658   +22.799    0.0     0.182   +0.182   +0.227
pw_ready    shift  slow    1.6     1.752    -0.152   +36.625    0.0     0.475   +0.475   +0.981
pw_ready    shift  fast    1.6     0.581    +1.019   +37.592    0.0     0.125   +0.125   +0.324
pw_valid    shift  slow    1.6     4.700    -3.100   +36.594    0.0     0.797   +0.797   +1.054
pw_valid    shift  fast    1.6     1.672    -0.072   +37.599    0.0     0.364   +0.364   +0.328
pw_data     shift  slow    1.6     1.135    +0.465   +36.396    0.0     0.385   +0.385   +0.724
pw_data     shift  fast    1.6     0.426    +1.174   +37.541    0.0     0.191   +0.191   +0.276
scan_in     shift  slow    13.3    13.298   +0.002   +25.011    0.0     0.160   +0.160   +0.229
scan_in     shift  fast    13.3    11.127   +2.173   +25.938    0.0     0.048   +0.048   +0.088
scan_out    shift  slow    13.3    12.292   +1.008   +24.625    0.0     0.647   +0.647   +0.767
scan_out    shift  fast    13.3    10.820   +2.480   +25.802    0.0     0.210   +0.210   +0.209
==========  =====  ======  ======  =======  =======  =========  ======  ======  =======  =========

The worst margin of each side is listed below (``make budgets``, commit
b236093).

============  ===============================  ===============================
Check         Top side                         Partition side
============  ===============================  ===============================
Setup, slow   -3.100 ns, pw_valid              +1.135 ns, scan_out in func
Setup, fast   -0.072 ns, pw_valid              +2.312 ns, scan_out in func
Hold, slow    +0.160 ns, scan_in               +0.229 ns, scan_in in func
Hold, fast    +0.048 ns, scan_in               +0.044 ns, bc_* in func
============  ===============================  ===============================

The partition meets every budget at both corners. The top misses two, both
in setup: ``pw_valid`` by 3.100 ns at the slow corner and 0.072 ns at the
fast one, and ``pw_ready`` by 0.152 ns at the slow corner. The partition's
own slack on these groups, at least 5.104 ns, covers both, and the flat paths
through the pins keep +1.626 ns (``pw_valid``) and +4.937 ns (``pw_ready``)
at the slow corner. The budgets no longer described the top there, so they
were changed to the values of section 4 (5.2 ns and 2.3 ns), which would
have left that partition +1.504 ns and +4.435 ns of its own slack at the
slow corner. The tables of this section were measured against the earlier
budgets of 1.6 ns. ``scan_in`` meets its budget with 0.002 ns to spare in both
modes, so any weaker repeater on the scan wires to the east copies breaks it.

The two sides' slacks add up to the flat slack only roughly. The flat check
takes the clock reconvergence credit of the common trunk and counts from the
register pins, where the budgets count from the mean. It also sees the pin
conditions of section 3, which the partition's own timing does not: the
partition's output buffer of ``pw_valid`` in u_group1 drives the top's
0.144 pF, not the 0.010 pF of its constraints.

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
the spine between x = 829 and 2,600 um, and the centres of the two groups lie
about 1,045 um apart.

The worst slack of each port group with both levels read flat is listed
below, in function (``make budgets``, commit b236093). For a bounded group
the slack is the bound less the delay from or to the pin.

==================  ============  ============
Ports               Setup, slow   Hold, fast
==================  ============  ============
sample_* inputs     +1.898 ns     +0.169 ns
sample_ready        +3.783 ns     +0.175 ns
map_* outputs       +2.812 ns     +0.106 ns
map_ready           +1.307 ns     +0.235 ns
Register inputs     +2.554 ns     none
Register outputs    +2.477 ns     none
rst_n               +3.167 ns     none
==================  ============  ============

7. What the top floorplan must keep
===================================

The figures above hold only while the top keeps these placements, each as
measured:

* each copy's broadcast and configuration registers within 151 um of the pins
  they drive, and its reset register with the test multiplexer within 172 um;
* the registers that take the dump data within 471 um of their pins;
* the collector's ``ready_q`` registers within 1,077 um of the ``pw_ready``
  pins with a buffer no weaker than sg13g2_buf_1 between, which meets 2.3 ns
  but not the 1.6 ns in force;
* the collector's handshake and the converter's enable no longer than the
  8 cells to a register 1,861 um from a ``pw_valid`` pin, which meet 5.2 ns
  but not the 1.6 ns in force;
* on the scan wires to the east copies, repeaters no weaker than the three
  sg13g2_buf_1 and one sg13g2_buf_2 that meet the ``scan_in`` budget now;
* the top's registers within the clock offsets of section 1 (0.060 ns
  measured).

The budgets of section 5 were set for one top buffer at the mouth of each
dump pin. The routed top has one within 11 um of the ``pw_valid`` pin of
three copies, but none at u_group1, whose own output buffer drives 677 um of
top wire. A change to the top floorplan that moves any of these is measured
with ``make budgets`` before the partition is rebuilt.
