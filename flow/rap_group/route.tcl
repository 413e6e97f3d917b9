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

# Areas whose overflow the global-route stage reports apart, as boxes in
# database units: the two bands, the channel between the SRAM columns, and
# a strip of 30 um on either side of each column's channel edge. A gcell
# edge counts in every area that holds its centre.
proc overflow_areas {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set halo  [expr {round($::halo * $dbu)}]
  set strip [expr {30 * $dbu}]
  foreach name {u_weight_ram u_turn_ram0 u_turn_ram1 u_power_ram0 u_power_ram1} {
    set inst [$block findInst $name.u_macro]
    if {$inst eq "NULL"} {
      stage_failed "overflow areas: no macro $name.u_macro"
    }
    set box($name) [$inst getBBox]
  }
  set band_floor [expr {[$box(u_weight_ram) yMax] + $halo}]
  set west_edge  [$box(u_turn_ram0) xMax]
  set east_edge  [$box(u_power_ram0) xMin]
  set split      [expr {($west_edge + $east_edge) / 2}]
  return [list \
    pin_edge_band       [list [list [$core xMin] $band_floor [$core xMax] [$core yMax]]] \
    middle_band_west    [list [list [$core xMin] [expr {[$box(u_turn_ram0) yMax] + $halo}] $split [expr {[$box(u_turn_ram1) yMin] - $halo}]]] \
    middle_band_east    [list [list $split [expr {[$box(u_power_ram0) yMax] + $halo}] [$core xMax] [expr {[$box(u_power_ram1) yMin] - $halo}]]] \
    column_channel      [list [list $west_edge [$core yMin] $east_edge $band_floor]] \
    beside_west_column  [list [list [expr {$west_edge - $strip}] [$core yMin] [expr {$west_edge + $strip}] [$core yMax]]] \
    beside_east_column  [list [list [expr {$east_edge - $strip}] [$core yMin] [expr {$east_edge + $strip}] [$core yMax]]]]
}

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
