.. ===========================================================================
.. 11_post_route_repair.rst : the post-route repair stage on both levels
.. ===========================================================================

======================================
Run 11: post-route repair stage (ECO)
======================================

The flow had no stage between detailed routing and finishing, so a miss
found on the extracted layout could only be mended by a new route. The
repair stage (``make eco-<level>``, ``flow/common/eco.tcl``, commit 042c86a)
now reads ``5_route.odb``, extracts it with the flow's rules, and times the
functional and shift modes at the slow and fast corners, four scenes in one
session. An end is repaired when it has less than 0.10 ns of setup slack at
the slow corner or 0.03 ns of hold slack at either corner, in either mode,
or when a slew, capacitance or fanout limit is broken. These margins are the
gaps between the flow's extraction and sign-off's on the same layouts in run
09 (0.075 ns of setup and 0.026 ns of hold). A repair sizes and buffers,
legalizes only the cells it touched with every other cell locked, removes
the wires of every net on a touched cell, and routes them again
incrementally. The stage writes ``5_2_eco.odb``, which finishing reads, and
``eco_report.txt`` with the figures before and after.

1. Today's layouts
==================

On the layouts of commit 042c86a (RTL of commit 8bb51f9) no scene is under
its limits at either level, so the stage keeps the routed database byte for
byte. The worst figures on the flow's extraction are listed below
(``build/<level>/eco_report.txt``, ``make final-rap_group final-rap_top``).

==========  ====================  ===============  ===============  =================  ==========
Level       Setup, slow, func     Hold, fast       Setup, shift     Limit violations   Changed
==========  ====================  ===============  ===============  =================  ==========
rap_group   +0.397 ns             +0.033 ns        +19.279 ns       0                  nothing
rap_top     +1.443 ns             +0.105 ns        +2.649 ns        0                  nothing
==========  ====================  ===============  ===============  =================  ==========

2. The repair path
==================

Since today's layouts need nothing, the repair path was exercised once on a
scratch copy of the partition's ``5_route.odb``, with the limits raised to
0.50 ns of setup and 0.10 ns of hold in a copy of the script. It repaired 3
setup ends and 22 hold ends in 4.6 s and routed the touched nets clean. The
figures before and after are listed below.

==============================  ===========  ===========
Figure                          Before       After
==============================  ===========  ===========
Setup, slow, func               +0.397 ns    +0.523 ns
Hold, fast, func and shift      +0.033 ns    +0.140 ns
Setup, slow, shift              +19.279 ns   +19.078 ns
Cells added / resized / moved   -            184 / 29 / 0
Nets routed again               -            412
Router / antenna violations     -            0 / 0
==============================  ===========  ===========

That copy was not carried on to sign-off. The limits in the committed
script are those given above.
