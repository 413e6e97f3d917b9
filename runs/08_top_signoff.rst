.. ===========================================================================
.. 08_top_signoff.rst : whole sign-off of the top level
.. ===========================================================================

==================================
Run 08: whole sign-off of rap_top
==================================

The top was rebuilt from an empty build folder (``make final-rap_top``) on
the routed partition of run 07. Its RTL is frozen at commit 8bb51f9. It was
signed off in full after the partition, whose whole run the top's
``levels`` check reads.

The first whole run (``--record``) passed 29 checks and failed two:

* ``structure``: ``reg_wdata[31:24]`` is unread, since no register or
  weight holds more than 24 bits. The datasheet now says so, and the top's
  sign-off configuration lists the eight bits under ``[[allow]]``, as the
  partition does for ``cfg_data[31:24]`` (commit 990c0f2). The run was
  stopped and started again.
* ``levels``: the pending row ``rap_top:levels`` no longer matched a miss,
  since run 07 had passed. The row was removed, and with it the pending
  list, which is now empty.

The second run (``signoff run signoff/rap_top.toml``, sources of commit
990c0f2 with the pending list removed) took 657 s and ended in
``SIGNOFF PASS rap_top``. It compared its figures with those that the
first run had recorded in ``runs/signoff.csv``, and all 17 were within 2%.
The verdict follows.

.. code-block:: text

   PASS  lock, size, design, structure, placement, antenna, grid, bench,
         parasitics, crossings, slack (48 items), corners, electrical, equiv,
         macros, clocks, constrained, sdc, exceptions, coverage, gatesim,
         power, rtl, routing, ir, lvs, mutants, drc (657 s), levels, goals,
         record
   N/A   frozen, rebuilt, faults
   SIGNOFF PASS rap_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition enters through its views, one session for each corner. The
main figures of the report (``build/signoff/rap_top/report.json``) are
listed below.

============================================  ==========================================================
Figure                                        Value
============================================  ==========================================================
Setup, func, slow / typical / fast            +1.335 / +2.316 / +2.888 ns (map_ready to the map skid)
Hold, func, fast / typical / slow             +0.091 / +0.202 / +0.330 ns
Setup, shift, slow                            +2.554 ns (reg_addr[9] under the register budget)
Clock port skew, slow / typical / fast        0.077 / 0.049 / 0.037 ns (limit 0.5 ns)
Mean clock arrival at port registers, slow    2.915 ns (218 port registers, 1,617 clock pins)
Clock slew, typical                           89.5 ps (limit 150 ps)
Worst slew and load, slow                     1.571 ns of 2.507 ns; 244.9 fF of 300 fF
Power, workload, typical corner               81.73 mW, four partitions included
Static IR drop, VDD / VSS                     0.178 % / 0.180 % (limit 1.5 %)
Cells, buffers and ties aside                 7,606 (limit 36,000; 24,000 planned)
Die, cell area, wire length                   6,161,539 um2; 181,730 um2; 0.92 m
Line and branch coverage                      99.72 % (1,071 of 1,074), 99.78 % (447 of 448)
Mutants                                       26 of 30 caught; control 18 of 20
LVS                                           39,866 instances, 10,472 nets, 198 ports compared; 0 faults
DRC                                           862 rules of the kit's deck on the merged GDS, no marker
Goal: cycles per vector                       32 (at most 32)
============================================  ==========================================================

The six surviving mutants of this draw are each listed, with the reason no
port can show them, in section 6 of the test plan: a broadcast valid
register without reset, a corner-turn read enable stuck at 1 and the read
of buffer 0 in every pass, a partition reset synchronizer stage stuck at 1,
the test enable of a pass clock gate stuck at 1, and the edge search's
``run_q`` without reset. The uncovered lines are the ``default`` arm of the
register port's state case, listed in section 5 of the test plan.

Sign-off's antenna check notes that it cannot judge the nets into the
partitions, whose abstract has no antenna areas. The project's stricter
antenna check on the merged GDS stands in for those nets (run 09).
