.. ===========================================================================
.. budgets_template.rst : partition port budgets from the routed top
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
of {{die}} um with ``clk`` at {{period}} ns ({{cite}}).

{{budget_verdict}} The worst setup margin is {{summary_setup_top}} on the
top's side and {{summary_setup_partition}} on the partition's, and the worst
hold margin is {{summary_hold_top}} on the top's side and
{{summary_hold_partition}} on the partition's. {{pins_verdict}} The least slew
margin is {{summary_slew}} and the largest load that the top hangs on an
output pin is {{summary_load}}.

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
the worse for the check. With 5% derate this costs the partition about 5% of
its mean insertion delay, which is {{partition_mean_slow}} ns at the slow
corner ({{cite}}).

2. Positions in the routed top
==============================

Every measured figure in sections 1 to 7 comes from {{cite}}. It reads the
routed netlists of both levels with {{parasitics}} at the slow and fast
corners, and the constraints of the same commit. Its report names the run as
"{{run_line}}" and lists a hash of every input. The layouts and parasitics
that it read are listed below, by their path in the build folder and the
first 12 digits of their SHA-256. Section 4 also quotes earlier
measurements, of the first routed top (commit b236093), of release 1.0
(commit 36cf790) and of run 17 (commit 2077600), after which budgets and the
buffering of the pins were changed.

=============================================  ============
File                                           SHA-256
=============================================  ============
{{rows:inputs}}
=============================================  ============

The partitions are placed as listed below ({{cite}}).

===================  =====================  ===========  ====================
Instance             Origin (um)            Orientation  Pin edge at y (um)
===================  =====================  ===========  ====================
{{rows:partitions}}
===================  =====================  ===========  ====================

The spine runs between y = {{spine_low}} and {{spine_high}} um. Mirroring keeps
every pin's x, so the west copies share one set of pin positions and the east
copies another, {{east_offset}} um further east. The pin groups lie along the
edge as listed below ({{cite}}).

=====================  =====================  =====================
Pins                   x, west copies (um)    x, east copies (um)
=====================  =====================  =====================
{{rows:pin_spans}}
=====================  =====================  =====================

{{mouth_buffers}} The clock H-tree ends in {{clock_mouth}} at each ``clk``
pin. The mouth buffers and the pins' diodes stand within {{mouth_reach}} um of
their pins. Each copy's {{stage_count}} broadcast and configuration registers
stand in the spine over that copy's configuration and broadcast pins, within
{{stage_reach}} um of its pin edge. Its reset register stands
{{reset_span}} the ``rst_n`` pin and drives the pin through the test
multiplexer and the pin's buffer. The profile collector's {{collector_count}}
registers stand between x = {{collector_x_low}} and {{collector_x_high}} um,
with its {{ready_count}} ``ready_q`` registers together at x =
{{ready_x_low}} to {{ready_x_high}} um and y = {{ready_y_low}} to
{{ready_y_high}} um. The {{sum_count}} sum registers of the log converter,
which take the dump data, are spread along the spine from x =
{{sum_x_low}} to {{sum_x_high}} um. The centres of each copy's stage cells are
listed below ({{cite}}).

====================  =================================  ==============  ================
Copy                  Broadcast and configuration (um)   Reset register  ``rst_n`` buffer
                                                         (um)            (um)
====================  =================================  ==============  ================
{{rows:stage_cells}}
====================  =================================  ==============  ================

The wires of each path group are listed below ({{cite}}). The longest wire
is the longest routed net of the top at a pin of the group, over the four
copies, and ends at the pin's mouth buffer or diode. The worst path is the
group's worst setup path on the top's side, in function at the slow corner.
Its far end is a top register or port, with its Manhattan distance from the
pin and the top cells between, the mouth buffer included.

==============  ========  ========  ============================================  =========  ========================================
Group           Longest   Worst     Far end of the worst path                     Distance   Top cells between
                wire      path                                                    (um)
                (um)      copy
==============  ========  ========  ============================================  =========  ========================================
{{rows:wires}}
==============  ========  ========  ============================================  =========  ========================================

3. Top-side delays
==================

The top's share of a path is measured with both levels read flat, each copy
of the partition with its own netlist and parasitics, and the clocks
propagated from ``clk``. The mean clock arrival of each copy is the mean of
the midpoints of early and late arrival over its {{partition_flops}} flops.
For an input pin the top's delay is the arrival at the pin less the copy's
mean, the latest arrival for setup and the earliest for hold. For an output
pin it is the output delay that gives the flat check: the copy's mean plus
the period, less the setup uncertainty and the latest time required at the
pin, for setup. For hold it is the copy's mean plus the hold uncertainty,
less the earliest time required. The time required includes the clock
reconvergence credit of the path, and an arrival includes none.

The mean clock arrivals are listed below ({{cite}}). The partition alone
counts from its own ``clk`` pin, and the flat design from the ``clk`` port.
The top's column is the mean over its own {{top_flops}} flops.

================  ===============  ===============  ===============  ===============  ===============  ===============
Corner            Partition        Top              u_group0         u_group1         u_group2         u_group3
                  alone            flops
================  ===============  ===============  ===============  ===============  ===============  ===============
Slow, 1.08 V      {{mean_slow_p}}  {{mean_slow_t}}  {{mean_slow_0}}  {{mean_slow_1}}  {{mean_slow_2}}  {{mean_slow_3}}
Fast, 1.32 V      {{mean_fast_p}}  {{mean_fast_t}}  {{mean_fast_0}}  {{mean_fast_1}}  {{mean_fast_2}}  {{mean_fast_3}}
================  ===============  ===============  ===============  ===============  ===============  ===============

The four copies' means lie within {{copy_spread}} ns of each other at either
corner. The top's own flops are {{top_lead_slow}} them at the slow corner and
{{top_lead_fast}} them at the fast corner. The registers at the far end of
each group's worst setup and hold paths are clocked {{far_offsets}} their
copy's mean, where section 1 allows 0.20 ns either way.

The top's delays are listed below in ns, each the worst of the four copies
({{cite}}). Where the mode is given as both, function and shift give the
same figures within {{shift_match}} ns, and the table gives the worse of the
two.

===================  =====  ========  ========  ========  ========
Group                Mode   Setup,    Setup,    Hold,     Hold,
                            slow      fast      slow      fast
===================  =====  ========  ========  ========  ========
{{rows:top_delays}}
===================  =====  ========  ========  ========  ========

The worst paths of the groups at the slow corner, in function, are described
below. Each is compared with the estimate made before layout (section 4).

* ``bc_*`` and ``cfg_*`` take {{delay_bc}} and {{delay_cfg}} ns against
  0.70 ns. Each stage register drives the sg13g2_buf_8 at its pin, and the
  worst paths end at {{wire_bc}} and {{wire_cfg}} um from the pin.
* ``pw_valid`` of every copy feeds the collector's lockstep handshake, whose
  result enables the sum and tag registers of the log converter. The worst
  path, from {{far_copy_pw_valid}}, passes {{far_count_pw_valid}} top cells
  and ends at a sum register {{far_distance_pw_valid}} um from the pin, after
  the round trip to the collector. It takes {{delay_pw_valid}} ns against
  1.03 ns, an estimate that counted one buffer and 1,000 um. The logic is set
  by the RTL, which is frozen.
* ``pw_ready`` leaves the collector's ``ready_q`` register, which also drives
  the collector's own logic, and reaches {{far_copy_pw_ready}},
  {{far_distance_pw_ready}} um away, through {{far_cells_pw_ready}}. It takes
  {{delay_pw_ready}} ns against 1.03 ns.
* ``pw_data`` reaches the converter's sum registers, the worst
  {{far_distance_pw_data}} um from a pin of {{far_copy_pw_data}}, through
  {{far_cells_pw_data}}. It takes {{delay_pw_data}} ns against 1.03 ns.
* ``scan_in`` of {{far_copy_scan_in}} comes from the west edge,
  {{far_distance_scan_in}} um, through {{far_cells_scan_in}}. With the top's
  nominal 2.0 ns outside, counted from the mean clock arrival at the top's
  own registers, it takes {{delay_scan_in}} ns, against 4.17 ns estimated for
  sg13g2_buf_4 repeaters. In shift it takes {{delay_scan_in_shift}} ns
  against 12.17 ns.
* ``scan_out`` of {{far_copy_scan_out}} goes to the west edge,
  {{far_distance_scan_out}} um, through {{far_cells_scan_out}}. It takes
  {{delay_scan_out}} ns against 4.17 ns.
* ``rst_n`` of {{far_copy_rst_n}} leaves a reset register
  {{far_distance_rst_n}} um from its pin and passes {{far_cells_rst_n}}. It
  takes {{delay_rst_n}} ns, against 0.70 ns estimated.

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
which keeps their paths timed. The estimates of the top's setup delay were
as listed below.

====================  ========
Group, mode           Estimate
                      (ns)
====================  ========
``bc_*``, ``cfg_*``   0.70
``rst_n``, func       0.70
``pw_ready``          1.03
``pw_valid``          1.03
``pw_data``           1.03
``scan_in``, func     4.17
``scan_out``, func    4.17
``rst_n``, shift      13.05
``scan_in``, shift    12.17
``scan_out``, shift   12.17
====================  ========

With the top routed, a budget changes only where the top's measured delay
misses it at either corner. A new maximum is the worst measured delay of the
four copies plus 0.5 ns, rounded up to 0.1 ns, so that a later top layout may
move by that much. A new minimum is the smallest measured hold delay of
section 3, rounded down to 0.1 ns. The first routed top, measured with
``make budgets`` on commit b236093, took 4.700 ns after ``pw_valid`` and
1.752 ns before ``pw_ready`` against 1.6 ns each, so by this rule their maxima
were raised to 5.2 ns and 2.3 ns. The same measurement found up to 0.144,
0.096 and 0.170 pF on the ``pw_valid``, ``pw_data`` and ``scan_out`` pins,
and the partition's constraints have loaded them with 0.150, 0.100 and
0.180 pF in place of 0.010 pF since then.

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
An output pin then carries one buffer input and a short stub. The output loads of the partition's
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
function, from 1.2 to 1.5 ns. In run 17 the top took 2.286 and 0.946 ns of
them, for which the rule gives the same 2.8 and 1.5 ns. No budget has changed
since. Section 5 gives both sides' slack against every budget in the measured
top.

5. Partition budgets
====================

The budgets below are the partition's own limits, as its constraints hold
them ({{cite}}). The last column is the time left to the partition after the
budget and the setup uncertainty ({{usable_func}} ns in function,
{{usable_shift}} ns in shift), given for function where the budget holds in
both modes.

==========================  =====  ====  =======  =======  ======
Ports                       Mode   Dir   Max, ns  Min, ns  Left
==========================  =====  ====  =======  =======  ======
{{rows:partition_budgets}}
==========================  =====  ====  =======  =======  ======

Both sides' slack against these budgets is listed below, in ns, for every
path group, mode and corner ({{cite}}). The top's slack is the budget less
its delay of section 3 for setup, and its delay less the budget for hold. The
partition's slack is the partition's own routed timing against the same
budget, with its constraints and the same parasitics.

===============  =====  ======  ======  =======  =======  =========  ======  ======  =======  =========
Group            Mode   Corner  Max     Top      Top      Partition  Min     Top     Top      Partition
                                budget  delay    slack    slack      budget  delay   slack    slack
===============  =====  ======  ======  =======  =======  =========  ======  ======  =======  =========
{{rows:slacks}}
===============  =====  ======  ======  =======  =======  =========  ======  ======  =======  =========

The worst margin of each side is listed below ({{cite}}).

============  ========================================  ========================================
Check         Top side                                  Partition side
============  ========================================  ========================================
Setup, slow   {{worst_top_max_slow}}                    {{worst_partition_max_slow}}
Setup, fast   {{worst_top_max_fast}}                    {{worst_partition_max_fast}}
Hold, slow    {{worst_top_min_slow}}                    {{worst_partition_min_slow}}
Hold, fast    {{worst_top_min_fast}}                    {{worst_partition_min_fast}}
============  ========================================  ========================================

{{budget_verdict}} The top's least setup margin is {{least_setup_top}}. The
two budgets that were widened for the mouth buffers are measured as follows.
The top takes {{delay_pw_ready}} ns of ``pw_ready``'s {{budget_pw_ready}} ns
and {{delay_rst_n}} ns of ``rst_n``'s {{budget_rst_n}} ns at the slow corner,
and the partition keeps {{partition_pw_ready}} ns and
{{partition_rst_n}} ns of its own slack against them. ``pw_valid`` keeps
{{top_pw_valid}} ns on the top's side and {{partition_pw_valid}} ns on the
partition's. The partition's least setup margin is
{{least_setup_partition}}. The least hold margin of the top's side is
{{least_hold_top}}, and that of the partition is {{least_hold_partition}}.

The two sides' slacks add up to the flat slack only roughly. The flat check
takes the clock reconvergence credit of the common trunk and counts from the
register pins, where the budgets count from the mean. It also sees the loads
and slews that the top gives the pins, which are inside those of the
partition's constraints. At the slow corner ``pw_valid`` keeps
{{flat_pw_valid}} ns flat against {{top_pw_valid}} ns and
{{partition_pw_valid}} ns on the two sides, with {{load_pw_valid}} pF on the
output in place of the {{limit_pw_valid}} pF of the constraints.
``scan_out`` keeps a flat {{flat_scan_out}} ns against {{top_scan_out}} ns
and {{partition_scan_out}} ns.

The partition's constraints also stand for the top at every pin. An
sg13g2_buf_4 drives each input, with a 1.0 ns slew at its own input on late
paths and a sharp one on early paths (``clk`` takes a plain sg13g2_buf_4).
Each output carries a load beyond its port of {{output_loads}}. The partition
is timed only under these conditions, so the top must keep every pin of
every copy within them, at both corners and in both modes:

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

``make budgets`` measures every pin and fails when any pin exceeds its
figure. It prints one line for each group that does, with the number of pins
over and the worst pin, its figure and the partition's, and mode and corner.
Its report gives the worst pin and its margin for every group, mode and
corner, and ``budgets_pins.csv`` beside ``budgets.csv`` holds the figures of
every pin. ``make test-budgets-check`` repeats the measurement with
0.005 pF on ``pw_valid`` in a copy of the constraints, and passes only when
the run fails on that load.

The pin of least margin in each group is listed below, in function
({{cite}}). Shift differs from function by at most {{pin_shift_slew}} ns in a
slew and {{pin_shift_load}} pF in a load. Slews are
in ns and loads in pF, and the partition's figure is that of the same port.

===================  =======  ==========  ========  ==========  ========  ==========
Group                Measure  Pins        Top,      Partition,  Top,      Partition,
                              within      slow      slow        fast      fast
===================  =======  ==========  ========  ==========  ========  ==========
{{rows:pin_groups}}
===================  =======  ==========  ========  ==========  ========  ==========

The {{tied_pins}} tied ``cfg_data`` pins and the {{constant_pins}} pins that
the mode holds constant are left out of the count. {{pins_count}} The least
load margin is {{least_load}}, and the least slew margin is
{{least_slew}}.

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
{{register_edge}} edge at x = {{register_x_low}} to {{register_x_high}} um.
The register port's registers stand in the spine between
x = {{register_cells_x_low}} and {{register_cells_x_high}} um, and the centres
of the two groups lie about {{register_distance}} um apart ({{cite}}).

The worst slack of each port group with both levels read flat is listed
below, in function ({{cite}}). For a bounded group the slack is the bound
less the delay from or to the pin.

==================  ==========================  ==========================
Ports               Setup, slow                 Hold, fast
==================  ==========================  ==========================
sample_* inputs     {{port_sample_in_setup}}    {{port_sample_in_hold}}
sample_ready        {{port_sample_out_setup}}   {{port_sample_out_hold}}
map_* outputs       {{port_map_out_setup}}      {{port_map_out_hold}}
map_ready           {{port_map_in_setup}}       {{port_map_in_hold}}
Register inputs     {{port_reg_in_setup}}       {{port_reg_in_hold}}
Register outputs    {{port_reg_out_setup}}      {{port_reg_out_hold}}
rst_n               {{port_rst_n_setup}}        {{port_rst_n_hold}}
==================  ==========================  ==========================

In shift the sample and map groups keep at least {{shift_port_setup}} ns of
setup at the slow corner and {{shift_port_hold}} ns of hold at the fast
corner, and the register port keeps at least {{shift_register_setup}} ns of
setup. ``rst_n`` in shift keeps {{shift_rst_n_setup}} ns of setup at the slow
corner and a hold of {{shift_rst_n_hold}} ns at the fast corner.

7. What the top floorplan must keep
===================================

The figures above hold only while the top keeps these placements, each as
measured in {{run_name}}:

* a buffer at the mouth of every signal pin that is not tied off, within
  {{mouth_reach}} um of it, with {{input_mouth}} at each input and
  {{output_mouth}} at each output, and {{clock_mouth}} arm end of the clock
  H-tree at each ``clk`` pin
* each copy's broadcast and configuration registers within {{stage_reach}} um
  of its pin edge, and its reset register no farther from the ``rst_n`` pin
  than the {{far_distance_rst_n}} um of {{far_copy_rst_n}} (top slack
  {{top_rst_n}} ns against {{budget_rst_n}} ns)
* the converter's sum registers no farther from the ``pw_data`` pins than the
  {{far_distance_pw_data}} um of the worst path (top slack {{top_pw_data}} ns
  against {{budget_pw_data}} ns)
* the collector's ``ready_q`` registers within {{far_distance_pw_ready}} um of
  the ``pw_ready`` pins, with buffers no weaker than the
  {{far_cells_pw_ready}} between (top slack {{top_pw_ready}} ns against
  {{budget_pw_ready}} ns)
* the collector's handshake and the converter's enable no longer than the
  {{far_count_pw_valid}} cells of the worst ``pw_valid`` path (top slack
  {{top_pw_valid}} ns against {{budget_pw_valid}} ns)
* on the scan wires, repeaters no weaker than the {{far_cells_scan_in}} of
  the worst ``scan_in`` setup path, to {{far_copy_scan_in}} (top slack
  {{top_scan_in}} ns against {{budget_scan_in}} ns), and no faster path than
  today's to {{hold_copy_scan_in}}, whose hold keeps {{hold_scan_in}} ns
* the top's registers within the clock offsets of section 1
  ({{far_offset_worst}} ns measured)

The loads and slews of section 5 hold at every pin while the pin keeps its
mouth buffer, and the buffers and their stubs are ``dont_touch`` so that no
repair of the top puts logic between a buffer and its pin. A change to the
top floorplan that moves any of these is measured with ``make budgets``
before the partition is rebuilt, and ``make budgets`` fails while any pin's
load or slew exceeds the partition's.
