# ============================================================================
# route.tcl : rap_top routing and finishing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Every layer keeps 10% of its tracks back from global routing. The top's
# rows are about a quarter full, so they need no extra room for pin access,
# and the router's region cuts leave the gcells at their edges short of
# tracks. The north channel has no rows and carries the map and register
# wires alone: its 83 tracks on each of Metal2 and Metal4 and about 10 on
# TopMetal1 beside the supply straps give about 160 for some 130 wires.
set route_layer_adjustments {
  Metal2    0.10
  Metal3    0.10
  Metal4    0.10
  Metal5    0.10
  TopMetal1 0.10
}
set route_row_adjustments {}

set route_reserve_overflow_limit 10

# Within 5% of the period at the slow corner, as for the partition
set route_min_setup_slack -0.43

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The partition's abstract has no antenna areas, so the checker sees neither
# the gates behind its inputs nor the drivers behind its outputs. Each input
# pin gets a diode just outside the pin edge, and each gate that an output
# drives a diode beside it, ahead of global routing.
set antenna_diode     sg13g2_antennanp
set antenna_margin    10
set partition_diode_offset 6.0

# ----------------------------------------------------------------------------
# Post-route repair
# ----------------------------------------------------------------------------

# The design repair runs only in a round that needs it. On release 2.2's
# routed top every net kept the repair's margins (least slew share 0.298 of
# the limit, capacitance 0.726), yet the repair buffered the north branch of
# the reset tree against coupling in every round, and each new buffer's net
# was flagged again in the next, over ten rounds without end. The reset
# nets' coupling is an estimate of the router's that no sign-off limit
# covers.
set eco_design_every_round 0

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Plain fill only: the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
