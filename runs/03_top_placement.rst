.. ===========================================================================
.. 03_top_placement.rst : first placement of the top level
.. ===========================================================================

===================================
Run 03: first top-level placement
===================================

The top was synthesized with ``rap_group`` as a black box read from its
slow-corner view, floorplanned with the four partitions in two rows facing
the spine, and placed (``make place-rap_top``, commit 264748d). The
partition's views came from its placed database. Timing is at the slow
corner with 5% derate, 250 ps setup uncertainty and ideal clocks.

==================================  ===================
Figure                              Value
==================================  ===================
Die                                 3,165.12 x 1,924.02 um (1.65:1)
Worst setup slack                   +1.960 ns
Total negative slack                0.000 ns
Cells after placement               9,689 (173,678 um2)
Utilization of the top's rows       23.4% synthesized
==================================  ===================

.. code-block:: text

   port -> u_map_port                1.960   map_ready -> u_map_port.skid_q[30]
   u_log_converter -> u_edge_detector 2.082  u_log_converter.log_q[0] -> u_edge_detector.g_group[0].window_sum_q[22]
   port -> u_sequencer               2.085   map_ready -> u_sequencer.maps_q[1]

The broadcast copies (71 cells each) were placed in their partitions' pin
mouths, the sample register at the spine's west end and the map output
registers near the north end of the channel. Nothing was changed after this
run.
