.. ===========================================================================
.. budgets.rst : partition port budgets from the top floorplan
.. ===========================================================================

========================================
Rakaposhi-RAP partition port budgets
========================================

The four copies of ``rap_group`` stand in two rows with their pin edges facing
the spine of top logic. Every partition input is registered near its pin and
every output leaves from a register, so each path across the boundary joins a
top register and a partition register. The port budget of a path is the time
that the top spends on it outside the partition's pins. The partition is
constrained by these budgets at its own level, the top meets them on its
side, and flat timing checks the two together.

1. Convention
=============

A budget counts from the mean clock arrival at the partition's registers, as
the sign-off does for every port (``at_mean_arrival clk`` in the
constraints). The clock insertion delay therefore does not come out of any
budget. What does come out of it is the offset of the top's register from the
partition's mean. The top's registers lie within 0.15 ns of the partitions'
mean and the arms of the H differ by up to 0.1 ns (implementation plan,
section 7), so a top register is at most 0.20 ns early or late against one
partition's mean. Uncertainty (0.25 ns for setup) is applied by each level to
its own side of the path.

2. Floorplan distances
======================

The top is first sized at 3,260 x 2,080 um (implementation plan, section 8).
The west partitions span x = 40 to 1,620 um and the east ones x = 1,660 to
3,240 um, with the 40 um channel between them. The south row spans y = 20 to
970 um, the spine y = 970 to 1,110 um and the north row, mirrored, y = 1,110
to 2,060 um. The spine's centre is at (1,630, 1,040). On the pin edge,
``clk`` is at the middle. Reset, broadcast and configuration pins lie west of
it, and the dump and test pins east of it, within about 110 um.

The wire lengths below follow from these positions. Each is the longest over
the four copies, rounded up.

====================================  =======================================  ========
Path                                  From, to                                 Length
====================================  =======================================  ========
bc_*, cfg_*, rst_n (function)         stage register at the pin mouth, pin     200 um
pw_valid, pw_data, pw_ready           pin, collector at the spine's centre     1,000 um
scan_in, scan_out                     west edge, farthest test pin             3,300 um
rst_n (test mode)                     west edge, test multiplexer, pin         4,300 um
====================================  =======================================  ========

The pin-mouth length is half the spine (70 um) and the span of one pin group
along the edge. The dump length is 895 um along the spine for an east copy
and 70 um across it.

3. Path delays
==============

Each element was timed with OpenSTA on a model netlist of the path, its wire
as a distributed RC at the flow's signal estimate (2.07 ohm/um, 0.173 fF/um),
a 10 fF load at a pin, and 5% derate, late at the slow corner (1.08 V, 125 C)
and early at the fast corner (1.32 V, -40 C). The results are listed below in
ns.

===================================================  ======  ======
Element                                              Slow    Fast
===================================================  ======  ======
sg13g2_dfrbp_1 clock to output, into a buffer        0.34    0.12
sg13g2_dfrbp_1 and 200 um to a pin                   0.50    0.13 (50 um)
sg13g2_buf_4 and 1,000 um to a pin                   0.49    0.20 (800 um)
sg13g2_buf_4 and 1,000 um to a register input        0.47    0.19 (800 um)
sg13g2_dfrbp_1 setup after that wire                 0.36
sg13g2_dfrbp_1 hold                                          -0.07
sg13g2_mux2_1 into a buffer                          0.27
3,300 um with 3 sg13g2_buf_4 repeaters               1.97
4,300 um with 4 sg13g2_buf_4 repeaters               2.58
===================================================  ======  ======

At 1,000 um a repeater does not pay: one sg13g2_buf_4 in the middle raises
0.49 ns to 0.67 ns. The dump wires are therefore driven by one buffer at the
pin mouth.

4. Budget rule
==============

The maximum of a budget is the top's estimate plus 0.5 ns or half the
estimate, whichever is more, rounded up to 0.1 ns. The margin covers detours
and the top's repair before its layout exists. The minimum is the earliest
arrival at the fast corner, with the top register 0.20 ns early, rounded down
to 0.1 ns and never above 0.

The shift-mode test budgets add the tester's 10.0 ns (a quarter of the 40 ns
period) to the same rule applied to the wire across the top. In functional
mode the scan ports carry nothing and the top gives them a nominal 2.0 ns
outside, which keeps their paths timed.

5. Partition budgets
====================

The budgets below are the partition's own limits. The last column is the time
left to the partition after the budget and the setup uncertainty (8.26 ns in
function, 39.75 ns in shift). The broadcast, configuration and dump budgets
hold in both modes.

=====================  =====  ====  =================================  =======  =====  ======
Ports                  Mode   Dir   Estimate, ns                       Max, ns  Min    Left
=====================  =====  ====  =================================  =======  =====  ======
bc_*, cfg_*            both   in    0.20 + 0.50 = 0.70                 1.2      -0.1   7.06
rst_n                  func   in    0.20 + 0.50 = 0.70                 1.2      -0.1   7.06
pw_ready               both   in    0.20 + 0.34 + 0.49 = 1.03          1.6      0.0    6.66
pw_valid, pw_data      both   out   0.20 + 0.47 + 0.36 = 1.03          1.6      0.0    6.66
scan_in, scan_out      func   both  2.0 + 0.20 + 1.97 = 4.17           5.3      0.0    2.96
scan_in, scan_out      shift  both  10.0 + 0.20 + 1.97 = 12.17         13.3     0.0    26.45
rst_n                  shift  in    10.0 + 0.20 + 0.27 + 2.58 = 13.05  14.6     0.0    25.15
=====================  =====  ====  =================================  =======  =====  ======

The minimum of the pin-mouth inputs is negative because their register may be
clocked 0.20 ns ahead of the partition's mean while its output reaches the pin
in 0.13 ns. The partition meets it with delay cells at the input registers.
For the dump outputs the top's collector needs the data held until 0.06 ns
before the mean edge, so a minimum of 0 is stricter than needed.

Every input reaches a register near its pin, so the partition needs about
0.7 ns of its share (port buffer, wire, setup and its own register's offset).
The test ports in function are the tightest, since a chain's first and last
flops may lie some way from the pins. The chains are stitched to start and
end near the pin edge.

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
first stage in the cycle after a capture. The register pins on the north edge
lie about 1,100 um from the spine, which takes about 1 ns.

7. What the top floorplan must keep
===================================

The estimates above hold only while the top keeps these placements:

* each partition's broadcast and configuration stage registers, and its reset
  register with the test multiplexer, within 200 um of that partition's pins;
* the profile collector at the spine's centre, with one buffer at the mouth of
  each dump pin;
* repeaters on the scan and test-mode reset wires at most about 1,100 um
  apart;
* the top's registers within the clock offsets of section 1.

A change to the top floorplan that moves any of these is checked against the
budgets of section 5 before the partition is rebuilt.
