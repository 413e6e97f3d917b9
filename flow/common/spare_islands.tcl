# ============================================================================
# spare_islands.tcl : spare cell islands placed by query
# ============================================================================

# Every gate input and flop data pin of an island is tied to its tielo,
# every flop reset to its tiehi, and no gate output has a net. Gates, ties
# and tie nets are dont_touch. The flops stay free, because the tree builder
# stops on a dont_touch flop: they join the clock net and the scan enable
# here, and the stitch that follows puts them on a chain.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set core  [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

proc box_um {rect} {
  set scale [expr {double($::dbu)}]
  return [list [expr {[$rect xMin] / $scale}] [expr {[$rect yMin] / $scale}] \
               [expr {[$rect xMax] / $scale}] [expr {[$rect yMax] / $scale}]]
}

proc boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 - 1e-3 && $bx1 < $ax2 - 1e-3 && $ay1 < $by2 - 1e-3 && $by1 < $ay2 - 1e-3}]
}

proc box_inside {inner outer} {
  lassign $inner ix1 iy1 ix2 iy2
  lassign $outer ox1 oy1 ox2 oy2
  return [expr {$ix1 >= $ox1 - 1e-3 && $iy1 >= $oy1 - 1e-3 && $ix2 <= $ox2 + 1e-3 && $iy2 <= $oy2 + 1e-3}]
}

proc region_boxes {pattern} {
  set boxes {}
  foreach region [$::block getRegions] {
    if {[string match $pattern [$region getName]]} {
      foreach box [$region getBoundaries] {
        lappend boxes [box_um $box]
      }
    }
  }
  return $boxes
}

# ----------------------------------------------------------------------------
# Island shape
# ----------------------------------------------------------------------------

# The cells stand in spare_island_rows rows, widest first, each row filled
# to about an even share of the island's width.
set island_cells {}
set island_width 0.0
foreach {kind master_name count} $spare_island_cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    stage_failed "spare islands: no cell $master_name"
  }
  for {set n 0} {$n < $count} {incr n} {
    set width [expr {[$master getWidth] / double($dbu)}]
    lappend island_cells [list $kind$n $master $width]
    set island_width [expr {$island_width + $width}]
  }
}
set island_cell_area [expr {$island_width * $row_height}]
set row_limit [expr {$island_width / $spare_island_rows + 1e-6}]
set row_used  [lrepeat $spare_island_rows 0.0]
set island_slots {}
foreach cell [lsort -real -decreasing -index 2 $island_cells] {
  lassign $cell name master width
  set row 0
  for {set k 0} {$k < $spare_island_rows} {incr k} {
    if {[lindex $row_used $k] + $width <= $row_limit} {
      set row $k
      break
    }
    if {[lindex $row_used $k] < [lindex $row_used $row]} {
      set row $k
    }
  }
  lappend island_slots [list $name $master $row [lindex $row_used $row]]
  lset row_used $row [expr {[lindex $row_used $row] + $width}]
}
set island_box_width  [expr {ceil([tcl::mathfunc::max {*}$row_used] / $site_width - 1e-6) * $site_width}]
set island_box_height [expr {$spare_island_rows * $row_height}]

# ----------------------------------------------------------------------------
# Rows, keep-outs and the areas that islands may use
# ----------------------------------------------------------------------------

# Rows by the y of their lower edge, in dbu
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

set keep_outs {}
set island_areas {}

# Macros and their halos
if {[info exists halo]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [box_um [$inst getBBox]] x1 y1 x2 y2
      lappend keep_outs [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    }
  }
}

# The rows that the capture banks take beyond the halo on each SRAM's
# data-out edge, across the macro's width
if {[info exists capture_macros]} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set matched 0
    foreach pattern $capture_macros {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set pin_y {}
    foreach iterm [$inst getITerms] {
      if {[string match $capture_pins [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lassign [box_um [$iterm getBBox]] px1 py1 px2 py2
        lappend pin_y [expr {($py1 + $py2) / 2.0}]
      }
    }
    if {[llength $pin_y] == 0} {
      continue
    }
    set depth [expr {$halo + $capture_rows * $row_height}]
    set mean_y [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
    if {abs($mean_y - $y2) < abs($mean_y - $y1)} {
      lappend keep_outs [list [expr {$x1 - $halo}] $y2 [expr {$x2 + $halo}] [expr {$y2 + $depth}]]
    } else {
      lappend keep_outs [list [expr {$x1 - $halo}] [expr {$y1 - $depth}] [expr {$x2 + $halo}] $y1]
    }
  }
}

# Regions that the budgets reserve
if {[info exists spare_keep_out_regions]} {
  foreach pattern $spare_keep_out_regions {
    lappend keep_outs {*}[region_boxes $pattern]
  }
}

# ----------------------------------------------------------------------------
# Points in the bands
# ----------------------------------------------------------------------------

# Each band gets its islands spread along x about the band's centre, a
# pitch apart, at the mid-height of the band's box at that x, or at the
# fraction of its height that spare_band_heights names for the region (0 at
# the box's bottom edge, 1 at its top).
set wanted_points {}
if {[info exists spare_bands]} {
  foreach {region prefix count} $spare_bands {
    set boxes [region_boxes $region]
    if {[llength $boxes] == 0} {
      stage_failed "spare islands: no region $region"
    }
    lappend island_areas {*}$boxes
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set middle [expr {($x1 + $x2) / 2.0}]
    set height 0.5
    if {[info exists spare_band_heights] && [dict exists $spare_band_heights $region]} {
      set height [dict get $spare_band_heights $region]
    }
    for {set n 0} {$n < $count} {incr n} {
      set x [expr {$middle + ($n - ($count - 1) / 2.0) * $spare_band_pitch}]
      set y {}
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x >= $bx1 && $x < $bx2} {
          set y [expr {$by1 + $height * ($by2 - $by1)}]
        }
      }
      if {$y eq ""} {
        stage_failed "spare islands: x $x lies outside region $region"
      }
      lappend wanted_points [list $prefix$n $region $x $y]
    }
  }
}

# ----------------------------------------------------------------------------
# Points beside the units
# ----------------------------------------------------------------------------

# The spine lies between the rows of partitions and the north mouth holds
# the rows above the north row. Each unit's island aims at its named cells
# as global placement left them; an island without a unit stands at the
# centre of the spine.
if {[info exists spare_units]} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partition_cells} {
      lappend partitions [box_um [$inst getBBox]]
    }
  }
  lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
  set middle_y [expr {($die_y1 + $die_y2) / 2.0}]
  set south_top {}
  set north_bottom {}
  set north_top {}
  foreach box $partitions {
    lassign $box x1 y1 x2 y2
    if {$y2 <= $middle_y} {
      set south_top [expr {$south_top eq "" ? $y2 : max($south_top, $y2)}]
    } else {
      set north_bottom [expr {$north_bottom eq "" ? $y1 : min($north_bottom, $y1)}]
      set north_top [expr {$north_top eq "" ? $y2 : max($north_top, $y2)}]
    }
  }
  lassign [box_um $core] cx1 cy1 cx2 cy2
  set spine [list $cx1 $south_top $cx2 $north_bottom]
  set mouth_rows {}
  foreach row [$block getRows] {
    set box [box_um [$row getBBox]]
    if {[lindex $box 1] >= $north_top} {
      lappend mouth_rows $box
    }
  }
  lappend island_areas $spine
  if {[llength $mouth_rows] > 0} {
    lappend island_areas [list \
      [tcl::mathfunc::min {*}[lmap box $mouth_rows {lindex $box 0}]] \
      [tcl::mathfunc::min {*}[lmap box $mouth_rows {lindex $box 1}]] \
      [tcl::mathfunc::max {*}[lmap box $mouth_rows {lindex $box 2}]] \
      [tcl::mathfunc::max {*}[lmap box $mouth_rows {lindex $box 3}]]]
  }

  # Each channel between partitions of a row, and the margin beyond its
  # outer end, keeps islands at spare_channel_clearance.
  set rows_of_partitions [dict create]
  foreach box $partitions {
    dict lappend rows_of_partitions [expr {[lindex $box 3] <= $middle_y ? "south" : "north"}] $box
  }
  dict for {row boxes} $rows_of_partitions {
    set boxes [lsort -real -index 0 $boxes]
    for {set i 0} {$i < [llength $boxes] - 1} {incr i} {
      lassign [lindex $boxes $i] x1 y1 x2 y2
      set next_x1 [lindex $boxes [expr {$i + 1}] 0]
      if {$row eq "north"} {
        set y2 $die_y2
      } else {
        set y1 $die_y1
      }
      lappend keep_outs [list [expr {$x2 - $spare_channel_clearance}] $y1 [expr {$next_x1 + $spare_channel_clearance}] $y2]
    }
  }
  set spine_centre [list [expr {($cx1 + $cx2) / 2.0}] [expr {($south_top + $north_bottom) / 2.0}]]

  set unit_cells [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach {island label patterns} $spare_units {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lassign [box_um [$inst getBBox]] x1 y1 x2 y2
          dict lappend unit_cells $island [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
          break
        }
      }
    }
  }
  foreach {island label patterns} $spare_units {
    if {[llength $patterns] == 0} {
      lappend wanted_points [list $island $label {*}$spine_centre]
      continue
    }
    if {![dict exists $unit_cells $island]} {
      stage_failed "spare islands: no cell matches $patterns"
    }
    # Some units stand in two clusters, such as the converter's halves by
    # the west and the east partitions, so the island aims at the median
    # of the densest cluster: the cells within spare_unit_radius of the
    # cell that has the most of them.
    set points [dict get $unit_cells $island]
    set cluster {}
    foreach point $points {
      lassign $point px py
      set near {}
      foreach other $points {
        if {hypot([lindex $other 0] - $px, [lindex $other 1] - $py) <= $spare_unit_radius} {
          lappend near $other
        }
      }
      if {[llength $near] > [llength $cluster]} {
        set cluster $near
      }
    }
    set half [expr {[llength $cluster] / 2}]
    set x [lindex [lsort -real [lmap point $cluster {lindex $point 0}]] $half]
    set y [lindex [lsort -real [lmap point $cluster {lindex $point 1}]] $half]
    lappend wanted_points [list $island $label $x $y]
  }
}

# ----------------------------------------------------------------------------
# Grid points
# ----------------------------------------------------------------------------

# An island's lower left corner stands on a site and a row. It must lie
# inside one of the areas, on rows along its whole width, clear of every
# keep-out, and its centre at least spare_island_spacing from every island
# placed before it.
proc island_fits {x y placed} {
  global dbu island_box_width island_box_height spare_island_rows row_height
  set box [list $x $y [expr {$x + $island_box_width}] [expr {$y + $island_box_height}]]
  set inside 0
  foreach area $::island_areas {
    if {[box_inside $box $area]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach keep_out $::keep_outs {
    if {[boxes_overlap $box $keep_out]} {
      return 0
    }
  }
  for {set k 0} {$k < $spare_island_rows} {incr k} {
    set row_y [expr {round(($y + $k * $row_height) * $dbu)}]
    set covered 0
    if {[dict exists $::rows_at $row_y]} {
      foreach span [dict get $::rows_at $row_y] {
        lassign $span x1 x2
        if {$x1 <= round($x * $dbu) && $x2 >= round(($x + $island_box_width) * $dbu)} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      return 0
    }
  }
  set centre_x [expr {$x + $island_box_width / 2.0}]
  set centre_y [expr {$y + $island_box_height / 2.0}]
  foreach other $placed {
    lassign $other other_x other_y
    if {hypot($centre_x - $other_x, $centre_y - $other_y) < $::spare_island_spacing} {
      return 0
    }
  }
  return 1
}

# Offsets from the wanted corner in steps of sites and rows, nearest first
set step_sites [expr {max(1, round($spare_search_step / $site_width))}]
set x_steps [expr {int($spare_search_radius / ($step_sites * $site_width))}]
set y_steps [expr {int($spare_search_radius / $row_height)}]
set offsets {}
for {set i -$x_steps} {$i <= $x_steps} {incr i} {
  for {set j -$y_steps} {$j <= $y_steps} {incr j} {
    set dx [expr {$i * $step_sites * $site_width}]
    set dy [expr {$j * $row_height}]
    if {hypot($dx, $dy) <= $spare_search_radius} {
      lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy]
    }
  }
}
set offsets [lsort -real -index 0 $offsets]

set islands {}
set placed_centres {}
foreach point $wanted_points {
  lassign $point island beside wanted_x wanted_y
  set x0 [expr {$core_x + round(($wanted_x - $island_box_width / 2.0 - $core_x) / $site_width) * $site_width}]
  set y0 [expr {$core_y + round(($wanted_y - $island_box_height / 2.0 - $core_y) / $row_height) * $row_height}]
  set found {}
  foreach offset $offsets {
    lassign $offset distance dx dy
    if {[island_fits [expr {$x0 + $dx}] [expr {$y0 + $dy}] $placed_centres]} {
      set found [list [expr {$x0 + $dx}] [expr {$y0 + $dy}]]
      break
    }
  }
  if {$found eq ""} {
    stage_failed [format "spare islands: no room for %s within %.0f um of %.1f %.1f" $island $spare_search_radius $wanted_x $wanted_y]
  }
  lassign $found x y
  lappend placed_centres [list [expr {$x + $island_box_width / 2.0}] [expr {$y + $island_box_height / 2.0}]]
  lappend islands [list $island $beside $wanted_x $wanted_y $x $y]
}

# ----------------------------------------------------------------------------
# Cells and wiring
# ----------------------------------------------------------------------------

set clock_net       [[$block findBTerm $clock_port] getNet]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$clock_net eq "NULL" || $scan_enable_net eq "NULL"} {
  stage_failed "spare islands: $clock_port or $scan_enable_port has no net"
}

set spare_cells 0
set spare_flops 0
foreach entry $islands {
  lassign $entry island beside wanted_x wanted_y x y
  set low  [odb::dbNet_create $block spare_${island}_low]
  set high [odb::dbNet_create $block spare_${island}_high]
  set held {}
  foreach slot $island_slots {
    lassign $slot name master row offset
    set inst [odb::dbInst_create $block $master spare_${island}_$name]
    set row_y [expr {round(($y + $row * $row_height) * $dbu)}]
    $inst setOrient [lindex [dict get $rows_at $row_y] 0 2]
    $inst setLocation [expr {round(($x + $offset) * $dbu)}] $row_y
    $inst setPlacementStatus PLACED
    incr spare_cells

    set master_name [$master getName]
    if {$master_name eq "sg13g2_tielo"} {
      [$inst findITerm L_LO] connect $low
      lappend held $inst
      continue
    }
    if {$master_name eq "sg13g2_tiehi"} {
      [$inst findITerm L_HI] connect $high
      lappend held $inst
      continue
    }
    if {[$master isSequential]} {
      [$inst findITerm D]       connect $low
      [$inst findITerm RESET_B] connect $high
      [$inst findITerm CLK]     connect $clock_net
      [$inst findITerm SCE]     connect $scan_enable_net
      incr spare_flops
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend held $inst
  }

  # The database refuses new connections to a dont_touch cell, so the
  # cells are held only once wired.
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  $low  setDoNotTouch 1
  $high setDoNotTouch 1
}
global_connect

# The placer never saw the islands, so legalization alone packs the logic
# that stood there around them. Where spare_respread is set, the islands
# are held while the placer spreads the other cells about them once more.
if {$spare_respread} {
  set spare_insts {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend spare_insts $inst
    }
  }
  global_placement -incremental -density $placement_density
  foreach inst $spare_insts {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Every cell takes the unit of the nearest named register, as the
# floorplan labels its bands. The units beside an island are those with the
# most cells within spare_unit_radius of its centre.
source flow/common/regions.tcl
set units [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_*.* $name]} {
    set unit [lindex [split $name .] 0]
    dict set units $unit [list $unit]
  }
}
set unit_labels [label_by_unit $units]

proc unit_beside {centre_x centre_y} {
  set counts [dict create]
  dict for {inst unit} $::unit_labels {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {hypot(($x1 + $x2) / 2.0 - $centre_x, ($y1 + $y2) / 2.0 - $centre_y) <= $::spare_unit_radius} {
      dict incr counts $unit
    }
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
  set named {}
  foreach {unit count} [lrange $ranked 0 3] {
    lappend named "$unit $count"
  }
  return [expr {[llength $named] ? [join $named {, }] : "-"}]
}

set report [open $build_dir/spare_islands.txt w]
set composition {}
foreach {kind master_name count} $spare_island_cells {
  lappend composition "$count $master_name"
}
puts $report "island of [llength $island_cells] cells, [format %.2f $island_cell_area] um2: [join $composition {, }]"
puts $report [format "box %.2f x %.2f um in %d rows, each at the free grid point nearest its wanted point" \
  $island_box_width $island_box_height $spare_island_rows]
puts $report ""
puts $report [format "%-12s %-28s %9s %9s %9s %9s %7s %6s %6s  %s" \
  island "beside" "wanted x" "wanted y" "centre x" "centre y" "moved" cells flops "units beside (cells within [format %.0f $spare_unit_radius] um)"]
foreach entry $islands {
  lassign $entry island beside wanted_x wanted_y x y
  set centre_x [expr {$x + $island_box_width / 2.0}]
  set centre_y [expr {$y + $island_box_height / 2.0}]
  puts $report [format "%-12s %-28s %9.2f %9.2f %9.2f %9.2f %7.2f %6d %6d  %s" \
    $island $beside $wanted_x $wanted_y $centre_x $centre_y [expr {hypot($centre_x - $wanted_x, $centre_y - $wanted_y)}] \
    [llength $island_slots] [expr {$spare_flops / [llength $islands]}] [unit_beside $centre_x $centre_y]]
}
puts $report ""
puts $report [format "%-12s %d islands, %d cells, %.0f um2, %d flops" total [llength $islands] $spare_cells \
  [expr {[llength $islands] * $island_cell_area}] $spare_flops]
close $report

puts [format "spare islands: %d islands of %d cells (%.0f um2), %d flops on %s" \
  [llength $islands] [llength $island_slots] [expr {[llength $islands] * $island_cell_area}] $spare_flops $clock_port]
