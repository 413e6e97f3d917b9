# ============================================================================
# pdn.tcl : rap_top power grid
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# TopMetal2 runs east-west over the whole top, partitions included, and is
# the level's feed. TopMetal1 runs north-south and stops at the partitions'
# obstructions, so it stands only over the spine, the channel and the
# margins. Its pitch puts one pair of straps in the middle of the west margin
# and one in the middle of the channel.
set strap_width   2.80
set strap_spacing 10.00
set pair_width    [expr {2 * $strap_width + $strap_spacing}]
set margin_mid    [expr {[microns [[[$block findInst u_group0] getBBox] xMin]] / 2.0}]
set channel_mid   [expr {([microns [[[$block findInst u_group0] getBBox] xMax]] + \
                          [microns [[[$block findInst u_group1] getBBox] xMin]]) / 2.0}]
set strap_pitch   [expr {($channel_mid - $margin_mid) / round(($channel_mid - $margin_mid) / 75.0)}]
set strap_pitch   [expr {round($strap_pitch * 100.0) / 100.0}]
set core_x        [microns [[$block getCoreArea] xMin]]
set strap_offset  [expr {$margin_mid - ($pair_width - $strap_width) / 2.0 - $core_x}]
set strap_offset  [expr {round($strap_offset * 100.0) / 100.0}]

# A VSS and a VDD strap of TopMetal2 stand either side of the spine's middle,
# clear of the ends of its TopMetal1 straps.
set feed_width    10.00
set feed_pitch    70.00
set feed_spacing  25.00
set spine_mid     [expr {([microns [[[$block findInst u_group0] getBBox] yMax]] + \
                          [microns [[[$block findInst u_group2] getBBox] yMin]]) / 2.0}]
set core_y        [microns [[$block getCoreArea] yMin]]
set feed_offset   [expr {fmod($spine_mid - ($feed_spacing + $feed_width) / 2.0 - $core_y, $feed_pitch)}]
set feed_offset   [expr {round($feed_offset * 100.0) / 100.0}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -spacing $strap_spacing
add_pdn_stripe -grid core -layer TopMetal2 -width $feed_width -pitch $feed_pitch \
  -offset $feed_offset -spacing $feed_spacing

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------

# The partitions' supply pins are their TopMetal1 straps. The core grid's
# TopMetal2 straps cross them, and vias alone join the two.
define_pdn_grid -name partitions -macro -cells {rap_group} -voltage_domains CORE -grid_over_boundary

add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# The chip's grid lands on both ends of every full-width TopMetal2 strap.
# The points are listed for the sign-off configuration's power sources.
# The narrower TopMetal2 piece that pdngen adds along the north margin is
# no feed.
set feed_inset 5.0
set feeds [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"
          || [microns [$wire getDY]] < $feed_width - 0.01} {
        continue
      }
      set y  [microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]
      set x1 [expr {[microns [$wire xMin]] + $feed_inset}]
      set x2 [expr {[microns [$wire xMax]] - $feed_inset}]
      dict lappend feeds $net_name [format {["TopMetal2", %.2f, %.2f]} $x1 $y] [format {["TopMetal2", %.2f, %.2f]} $x2 $y]
    }
  }
}
set report [open $build_dir/feed_points.toml w]
dict for {net_name points} $feeds {
  if {[llength $points] == 0} {
    stage_failed "no TopMetal2 strap on $net_name"
  }
  puts $report "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
close $report
