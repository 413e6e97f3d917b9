# ============================================================================
# floorplan.tcl : rap_group outline, SRAM columns and keep-outs
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Macros by instance
# ----------------------------------------------------------------------------

proc find_macro {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stage_failed "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set weight_ram [find_macro u_weight_ram*]
set turn_ram0  [find_macro u_turn_ram0*]
set turn_ram1  [find_macro u_turn_ram1*]
set power_ram0 [find_macro u_power_ram0*]
set power_ram1 [find_macro u_power_ram1*]

proc macro_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# ----------------------------------------------------------------------------
# Cell area by band
# ----------------------------------------------------------------------------

# The band along the pin edge holds the input, weight store and
# beamformer. The middle band holds the corner turn, compressor, power stage
# and integrator, and the settings, whose dwell sets the pass selects and
# whose outputs feed only the middle band's units.
set band_units {
  pin_edge_band {u_input u_weight_store u_weight_ram u_beamformer}
  middle_band   {u_pass_control u_pass_clock_gate u_corner_turn u_turn_ram0 u_turn_ram1
                 u_compressor u_power_stage u_integrator u_power_ram0 u_power_ram1 u_settings}
}

source flow/common/regions.tcl
set band_labels [label_by_unit $band_units]
set band_areas  [region_areas $band_labels]

# The spare islands that placement puts into each band count as its cells.
set island_area 0.0
foreach {kind master_name count} $spare_island_cells {
  set master [[ord::get_db] findMaster $master_name]
  set island_area [expr {$island_area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set spare_area 0.0
foreach {region prefix count} $spare_bands {
  dict set band_areas $region [expr {[dict get $band_areas $region] + $count * $island_area}]
  set spare_area [expr {$spare_area + $count * $island_area}]
}
set cell_area [expr {[dict get $band_areas pin_edge_band] + [dict get $band_areas middle_band]}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set site       [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set start_utilization 0.52
# halo comes from settings.tcl, which the floorplan check reads too
set column_channel    60.0
set macro_gap         10.08

# Margins are whole tracks, so rows and pins fall on the cells' grid.
set margin_x 4.80
set margin_y 3.78

set west_width [macro_width $turn_ram0]
set east_width [macro_width $power_ram0]
set core_width [snap_up [expr {$west_width + $column_channel + $east_width}] $site_width]

# Returns the SRAM boxes in core coordinates for a core of the given height
# and a band of the given height along the pin edge. The west column holds,
# from the south, turn_ram0, the middle band, turn_ram1 and weight_ram back
# to back. The east column holds power_ram0 and power_ram1 on either side
# of the middle band.
proc macro_boxes {core_height top_band} {
  global halo macro_gap core_width east_width
  global weight_ram turn_ram0 turn_ram1 power_ram0 power_ram1

  set top_band_floor [expr {$core_height - $top_band}]
  set east_x   [expr {$core_width - $east_width}]
  set weight_y [expr {$top_band_floor - $halo - [macro_height $weight_ram]}]
  set turn1_y  [expr {$weight_y - $macro_gap - [macro_height $turn_ram1]}]
  set power1_y [expr {$top_band_floor - $halo - [macro_height $power_ram1]}]

  return [list \
    $turn_ram0  0.0     0.0       MX \
    $turn_ram1  0.0     $turn1_y  R0 \
    $weight_ram 0.0     $weight_y MX \
    $power_ram0 $east_x 0.0       MX \
    $power_ram1 $east_x $power1_y R0]
}

# Area covered by macros and halos, clipped to the core.
proc blocked_area {core_height top_band} {
  global halo core_width
  set boxes {}
  foreach {inst x y orient} [macro_boxes $core_height $top_band] {
    lappend boxes [list \
      [expr {max(0.0, $x - $halo)}] \
      [expr {max(0.0, $y - $halo)}] \
      [expr {min($core_width, $x + [macro_width $inst] + $halo)}] \
      [expr {min($core_height, $y + [macro_height $inst] + $halo)}]]
  }
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
      set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
          set area [expr {$area + ([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

# The core height gives the placeable area that the start utilization needs,
# and the band along the pin edge gets its share of it. The blocked area
# barely moves with the height, so a few rounds settle it.
set placeable_target [expr {$cell_area / $start_utilization}]
set top_band_target  [expr {[dict get $band_areas pin_edge_band] / $start_utilization}]
set top_band    [snap_up [expr {$top_band_target / $core_width}] $row_height]
set core_height 950.0
for {set round 0} {$round < 3} {incr round} {
  set core_height [expr {($placeable_target + [blocked_area $core_height $top_band]) / $core_width}]
  set core_height [snap_up $core_height $row_height]
}


set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set aspect     [expr {$die_width / $die_height}]
if {$aspect > 2.0 || $aspect < 1.0} {
  stage_failed [format "outline %.2f x %.2f um has aspect %.2f, outside 1 to 2" $die_width $die_height $aspect]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site CoreSite

# ----------------------------------------------------------------------------
# SRAM placement
# ----------------------------------------------------------------------------

foreach {inst x y orient} [macro_boxes $core_height $top_band] {
  $inst setOrient $orient
  $inst setLocation [to_dbu [expr {$margin_x + $x}]] [to_dbu [expr {$margin_y + $y}]]
  $inst setPlacementStatus FIRM
}

# Rows under the macros and their halos go. Slivers left in the channel
# between the columns would only hold stray cells, so short rows go too.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 40

# Metal1 keep-out ring around each SRAM. The macros' drawn Metal1 reaches
# their edges and is wide enough for the 0.22 um wide-metal spacing, while
# their abstracts give only a plain obstruction, so the router kept the
# narrow spacing along the weight memory's edge. The halos hold no rows, so
# the ring costs no routing.
set keep_out_ring 0.30
set metal1 [[ord::get_db_tech] findLayer Metal1]
foreach {inst x y orient} [macro_boxes $core_height $top_band] {
  set x1 [expr {$margin_x + $x}]
  set y1 [expr {$margin_y + $y}]
  set x2 [expr {$x1 + [macro_width $inst]}]
  set y2 [expr {$y1 + [macro_height $inst]}]
  set ring_x1 [expr {$x1 - $keep_out_ring}]
  set ring_y1 [expr {$y1 - $keep_out_ring}]
  set ring_x2 [expr {$x2 + $keep_out_ring}]
  set ring_y2 [expr {$y2 + $keep_out_ring}]
  foreach box [list \
      [list $ring_x1 $y2 $ring_x2 $ring_y2] \
      [list $ring_x1 $ring_y1 $ring_x2 $y1] \
      [list $ring_x1 $y1 $x1 $y2] \
      [list $x2 $y1 $ring_x2 $y2]] {
    lassign $box box_x1 box_y1 box_x2 box_y2
    odb::dbObstruction_create $block $metal1 [to_dbu $box_x1] [to_dbu $box_y1] [to_dbu $box_x2] [to_dbu $box_y2]
  }
}

# ----------------------------------------------------------------------------
# Band regions
# ----------------------------------------------------------------------------

set macro_box [dict create]
foreach {inst x y orient} [macro_boxes $core_height $top_band] {
  dict set macro_box [$inst getName] [list $x $y [expr {$x + [macro_width $inst]}] [expr {$y + [macro_height $inst]}]]
}
proc macro_edge {inst side} {
  return [lindex [dict get $::macro_box [$inst getName]] [lsearch {x1 y1 x2 y2} $side]]
}

set top_band_floor [expr {$margin_y + $core_height - $top_band}]
set middle_split   [expr {$margin_x + $west_width + $column_channel / 2.0}]
set west_middle    [list $margin_x [expr {$margin_y + [macro_edge $turn_ram0 y2] + $halo}] \
                         $middle_split [expr {$margin_y + [macro_edge $turn_ram1 y1] - $halo}]]
set east_middle    [list $middle_split [expr {$margin_y + [macro_edge $power_ram0 y2] + $halo}] \
                         [expr {$margin_x + $core_width}] [expr {$margin_y + [macro_edge $power_ram1 y1] - $halo}]]

foreach box [list $west_middle $east_middle] {
  if {[lindex $box 3] - [lindex $box 1] < 10 * $row_height} {
    stage_failed "middle band is under ten rows tall: $box"
  }
}

create_region pin_edge_band [list \
  [list $margin_x $top_band_floor [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]] $band_labels
create_region middle_band [list $west_middle $east_middle] $band_labels

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set placeable [expr {$core_width * $core_height - [blocked_area $core_height $top_band]}]
set top_band_area [expr {$core_width * $top_band}]
set report [open $build_dir/floorplan.txt w]
puts $report [format "%-28s %10.2f x %.2f um" "die"               $die_width $die_height]
puts $report [format "%-28s %10.2f x %.2f um" "core"              $core_width $core_height]
puts $report [format "%-28s %10.2f"           "aspect"            $aspect]
puts $report [format "%-28s %10.0f um2"       "synthesized cells" [expr {$cell_area - $spare_area}]]
puts $report [format "%-28s %10.0f um2"       "spare islands"     $spare_area]
puts $report [format "%-28s %10.0f um2"       "placeable core"    $placeable]
puts $report [format "%-28s %10.1f %%"        "utilization"       [expr {100.0 * $cell_area / $placeable}]]
puts $report [format "%-28s %10.1f %%"        "  pin-edge band"   [expr {100.0 * [dict get $band_areas pin_edge_band] / $top_band_area}]]
puts $report [format "%-28s %10.1f %%"        "  middle band"     [expr {100.0 * [dict get $band_areas middle_band] / ($placeable - $top_band_area)}]]
foreach {inst x y orient} [macro_boxes $core_height $top_band] {
  puts $report [format "%-28s %10.2f %8.2f %s" [$inst getName] [expr {$margin_x + $x}] [expr {$margin_y + $y}] $orient]
}
close $report
