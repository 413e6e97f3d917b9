# ============================================================================
# route.tcl : rap_group routing and finishing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Every layer keeps 15% of its tracks back from global routing. Over the
# rows of cells, Metal2 and Metal3 keep more for pin access, because
# crowding them slows detailed routing most. The channels and margins that
# hold no rows carry through traffic at the common share.
set route_layer_adjustments {
  Metal2 0.15
  Metal3 0.15
  Metal4 0.15
  Metal5 0.15
}
set route_row_adjustments {
  Metal2 0.65
  Metal3 0.50
}

# Global routing ends with a few gcell edges a track over their adjusted
# capacity, at the columns of grid vias, whatever the adjustments. These
# still have free tracks, which detailed routing uses. More than this many
# tracks over means the placement is too crowded to route cleanly.
set route_reserve_overflow_limit 10

# Detailed routing starts only from a global route whose setup slack at the
# slow corner is within 5% of the period. Note that the estimates on global
# routes read about 0.3 ns better than the extracted layout here, and
# sign-off at maximum RC about 0.2 ns worse again.
set route_min_setup_slack -0.43

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set antenna_diode  sg13g2_antennanp
set antenna_margin 10

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Plain fill only: the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
