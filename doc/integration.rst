.. ===========================================================================
.. integration.rst : hand-off views and rules for chip integration
.. ===========================================================================

===============================
Rakaposhi-RAP integration notes
===============================

Rakaposhi-RAP is handed to chip integration as one top-level block,
``rap_top``, with four placed copies of the hardened partition ``rap_group``
inside it. This document lists the views that make builds, the rules that
hold between the levels, and what the chip must give the block.

1. Views
========

The views listed below are built from the committed sources by ``make``;
none is committed.

==========================================  ===========================================
File                                        Contents
==========================================  ===========================================
``build/rap_top/final.gds``                 Top level with the four partitions merged
``build/rap_top/6_final.def``, ``.v``       Routed top, netlist with scan
``build/rap_top/6_final.spef``              Top parasitics (flow extraction, nominal)
``build/rap_group/final.gds``               Partition layout
``build/rap_group/rap_group.lef``           Partition abstract
``build/rap_group/rap_group_slow.lib``      Partition timing, one file per corner
(``_typ``, ``_fast``)                       (each written in a session of its own)
``build/rap_group/6_final.v``, ``.spef``    Partition netlist and parasitics
``constraints/<level>/func.sdc``,           Constraints by mode
``shift.sdc``
==========================================  ===========================================

2. Partition placement rules
============================

Every copy is placed with its pin edge facing the spine: the south row in
R0, the north row mirrored about the x axis (MX). Mirroring keeps each pin's
x, so the one pin set serves every placement. Other orientations are not
supported, since the pin edge would then face a partition or the die edge.

The partition's pins all lie on its north edge (in R0), on Metal2 and
Metal4 in alternation at a 1.92 um pitch, in groups by interface. ``clk``
stands at the middle of the edge. West of it lie the reset, broadcast and
configuration pins; east of it the dump pins and then the test pins.

The abstract obstructs Metal1 to Metal5 over the whole outline except
windows at the signal pins, and TopMetal1 except the partition's supply
straps. Only power may cross a partition. The top joins the partition's
TopMetal1 supply straps from TopMetal2.

3. Budgets and clocking
=======================

The partition's port budgets are its own limits and are derived from the
top floorplan in the partition budgets document. They count from the mean
clock arrival at the partition's registers. The top's clock tree balances
its own registers against the partition's internal latency as the partition's
Liberty views state it, so after a change of the partition the views must be
rebuilt before the top's tree.

4. Reset and test
=================

With ``test_mode`` high the ``rst_n`` pin is the reset root of both levels,
and the top passes it straight to each partition's ``rst_n`` port, so no scan
flop drives a reset in shift or capture. ``scan_in[4p+3:4p]`` and
``scan_out[4p+3:4p]`` are partition ``p``'s four chains and ``[19:16]`` the
top's own. The SRAMs are not scanned. The chains are stitched by location
after a first global placement; their order is written to
``build/<level>/scan_chains.txt``.
