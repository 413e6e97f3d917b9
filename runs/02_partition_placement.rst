.. ===========================================================================
.. 02_partition_placement.rst : unit bands in the partition's placement
.. ===========================================================================

=====================================
Run 02: partition placement by bands
=====================================

The first placements of ``rap_group`` (an intermediate RTL, before commit
c9ee108) left the global placer free over the whole core. It put most of the
beamformer in the middle band and the power stage in the band along the pin
edge, so a beamformer carry path crossed the corner-turn macro stack. The
slow-corner worst slack after placement was -2.875 ns on that path.

The floorplan now sorts the cells into the plan's two logic bands by unit,
walking the netlist from named registers, and sizes each band at the start
utilization of 52% (51.6% in the pin-edge band, 51.4% in the middle band).
The bands hold only during global placement and are removed before repair
and detailed placement. The figures after the fix are those of
``build/rap_group/place_timing.txt`` (``make place-rap_group``, commit
830fc3d).

==================================  ==========  ==========
Figure                              Before      After
==================================  ==========  ==========
Worst setup slack, slow corner      -2.875 ns   +0.510 ns
Total negative slack                not kept    0.000 ns
Failing endpoints                   not kept    0
==================================  ==========  ==========

The worst paths after the fix are the corner-turn macros' outputs into their
capture registers (+0.510 ns), the beamformer's product stage (+0.555 ns) and
the power stage's squarer (+0.624 ns).

.. code-block:: text

   u_turn_ram0 -> u_corner_turn      0.510   u_turn_ram0.u_macro/A_DOUT[39] -> u_corner_turn.ram0_rdata_q[39]
   u_beamformer -> u_beamformer      0.555   u_beamformer.lane_weight_q[14] -> u_beamformer.dot_im_q[0][27]
   u_power_stage -> u_power_stage    0.624   u_power_stage.low_low_i_q[2] -> u_power_stage.square_sum_q[38]

The capture registers of the corner-turn macros still sit about 0.08 pF of
wire away from the macro pins; that is where the partition's margin is
smallest.
