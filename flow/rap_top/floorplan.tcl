# ============================================================================
# floorplan.tcl : rap_top outline, partition rows and spine regions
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
# Partitions by instance
# ----------------------------------------------------------------------------

proc find_partition {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    stage_failed "no partition $name"
  }
  return $inst
}

# South row in R0 with the pin edge north, north row in MX with the pin edge
# south, so every pin edge faces the spine and keeps its x.
set placements {
  u_group0 south west R0
  u_group1 south east R0
  u_group2 north west MX
  u_group3 north east MX
}

set partition_master [[find_partition u_group0] getMaster]
set partition_width  [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set site       [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Partitions sit on the x track grid (0.48 um) so that their pins meet the
# top's tracks, and on whole rows in y. The channel is rounded down, since
# plain channels may be no wider than 40 um.
set core_margin_x $site_width
set core_margin_y $row_height
set halo_x        [expr {10 * $site_width}]
set halo_y        $row_height

# The west margin carries the clock trunk. The north margin holds the map
# port's registers at the channel's mouth and takes the map and register
# wires sideways to their pins. The south and east edges have no pins, so
# their margins hold no rows.
set west_margin  [snap_up 40.0 $site_width]
set channel      [snap_down 40.0 $site_width]
set spine        [snap_down 140.0 $row_height]
set north_margin [expr {12 * $row_height}]
set south_margin [expr {$core_margin_y + $halo_y}]
set east_margin  [expr {$core_margin_x + $halo_x}]

set west_x  $west_margin
set east_x  [expr {$west_x + $partition_width + $channel}]
set south_y $south_margin
set spine_y [expr {$south_y + $partition_height}]
set north_y [expr {$spine_y + $spine}]

set die_width  [expr {$east_x + $partition_width + $east_margin}]
set die_height [expr {$north_y + $partition_height + $north_margin}]
set aspect     [expr {$die_width / $die_height}]
if {$aspect < 1.5 || $aspect > 1.7} {
  stage_failed [format "outline %.2f x %.2f um has aspect %.2f, not about 1.6" $die_width $die_height $aspect]
}

set core_x1 $core_margin_x
set core_y1 $core_margin_y
set core_x2 [expr {$die_width - $core_margin_x}]
set core_y2 [expr {$die_height - $core_margin_y}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x1 $core_y1 $core_x2 $core_y2] \
  -site CoreSite

# ----------------------------------------------------------------------------
# Partition placement
# ----------------------------------------------------------------------------

foreach {name row column orient} $placements {
  set inst [find_partition $name]
  set x [expr {$column eq "west" ? $west_x : $east_x}]
  set y [expr {$row eq "south" ? $south_y : $north_y}]
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Rows stay only in the spine, the south channel and the margins.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The channel between the north partitions carries the map and register
# wires and nothing else. Rows there would draw logic into it and bring the
# grid's via stacks down to Metal1, and either would take the vertical
# tracks that those wires need.
set channel_x1 [expr {$west_x + $partition_width}]
set channel_x2 $east_x
set channel_y1 [expr {$north_y - $halo_y}]
set channel_y2 [expr {$north_y + $partition_height + $halo_y}]
set channel_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box xMin]] >= $channel_x1 - 1e-3 && [microns [$box xMax]] <= $channel_x2 + 1e-3
      && [microns [$box yMin]] >= $channel_y1 - 1e-3 && [microns [$box yMax]] <= $channel_y2 + 1e-3} {
    odb::dbRow_destroy $row
    incr channel_rows
  }
}
if {$channel_rows == 0} {
  stage_failed "no rows found in the north channel"
}

# Rows in the north margin stay only about the channel's mouth, where the
# map port's registers and the port buffers of the north pins stand. Logic
# placed anywhere else up there would pull more wires through the channel.
set channel_mid    [expr {($channel_x1 + $channel_x2) / 2.0}]
set north_margin_y [expr {$north_y + $partition_height + $halo_y}]
set mouth_width    300.0
set mouth_x1 [expr {$core_x1 + [snap_down [expr {$channel_mid - $mouth_width / 2.0 - $core_x1}] $site_width]}]
set mouth_sites [expr {round($mouth_width / $site_width)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] < $north_margin_y - 1e-3} {
    continue
  }
  set name   [$row getName]
  set orient [$row getOrient]
  set y      [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [to_dbu $mouth_x1] $y $orient HORIZONTAL $mouth_sites [$site getWidth]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

source flow/common/regions.tcl

# Patterns match the names as synthesis wrote them, without the escapes
# that the database adds before brackets.
proc label_by_pattern {labels region patterns} {
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set labels $inst $region
        break
      }
    }
  }
  return $labels
}

# Span in x of the partition's pins that match the patterns. Mirroring about
# the x axis leaves it unchanged.
proc pin_span {inst patterns} {
  set x1 {}
  set x2 {}
  foreach mterm [[$inst getMaster] getMTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$mterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set box [$mterm getBBox]
    set x1 [expr {$x1 eq "" ? [$box xMin] : min($x1, [$box xMin])}]
    set x2 [expr {$x2 eq "" ? [$box xMax] : max($x2, [$box xMax])}]
  }
  if {$x1 eq ""} {
    stage_failed "no pin of [$inst getName] matches $patterns"
  }
  set origin [microns [[$inst getBBox] xMin]]
  return [list [expr {$origin + [microns $x1]}] [expr {$origin + [microns $x2]}]]
}

# Each partition's broadcast, configuration and reset registers stand at its
# pin mouth, between the pins and the middle of the spine.
set mouth_depth [expr {15 * $row_height}]
set mouth_side  20.0
set labels [dict create]
set mouth_boxes [dict create]
foreach {name row column orient} $placements {
  set index [string range $name end end]
  lassign [pin_span [find_partition $name] {bc_* cfg_* rst_n}] x1 x2
  set x1 [expr {$x1 - $mouth_side}]
  set x2 [expr {$x2 + $mouth_side}]
  if {$row eq "south"} {
    set y1 [expr {$spine_y + $halo_y}]
    set y2 [expr {$spine_y + $mouth_depth}]
  } else {
    set y1 [expr {$north_y - $mouth_depth}]
    set y2 [expr {$north_y - $halo_y}]
  }
  dict set mouth_boxes mouth$index [list $x1 $y1 $x2 $y2]
  set labels [label_by_pattern $labels mouth$index [list "u_broadcast.g_copy\\\[$index\\\].*" "group_reset_q\\\[$index\\\]*"]]
}

# The sample register takes the beat at the west end of the spine.
set sample_box [list $core_x1 [expr {$spine_y + $halo_y}] [expr {$west_x + 60.0}] [expr {$north_y - $halo_y}]]
set labels [label_by_pattern $labels sample {u_sample_port.*}]

# The map output and skid registers stand at the north end of the channel,
# in the north margin beside the map pins.
set map_boxes [list [list $mouth_x1 $north_margin_y [expr {$mouth_x1 + $mouth_width}] $core_y2]]
set labels [label_by_pattern $labels map {u_map_port.out_* u_map_port.skid_*}]

dict for {region box} $mouth_boxes {
  create_region $region [list $box] $labels
}
create_region sample [list $sample_box] $labels
create_region map $map_boxes $labels

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set region_cells [dict create]
dict for {inst region} $labels {
  dict incr region_cells $region
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# The spare islands that placement puts into the spine and the north mouth
set spare_area 0.0
foreach {kind master_name count} $spare_island_cells {
  set master [[ord::get_db] findMaster $master_name]
  set spare_area [expr {$spare_area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set spare_area [expr {$spare_area * [llength $spare_units] / 3}]

set report [open $build_dir/floorplan.txt w]
puts $report [format "%-28s %10.2f x %.2f um" "die"               $die_width $die_height]
puts $report [format "%-28s %10.2f"           "aspect"            $aspect]
puts $report [format "%-28s %10.2f x %.2f um" "partition"         $partition_width $partition_height]
puts $report [format "%-28s %10.2f um"        "west margin"       $west_margin]
puts $report [format "%-28s %10.2f um"        "channel"           $channel]
puts $report [format "%-28s %10.2f um"        "spine"             $spine]
puts $report [format "%-28s %10.2f um"        "north margin"      $north_margin]
puts $report [format "%-28s %10.2f um"        "south margin"      $south_margin]
puts $report [format "%-28s %10.2f um"        "east margin"       $east_margin]
puts $report [format "%-28s %10.0f um2"       "synthesized cells" $cell_area]
puts $report [format "%-28s %10.0f um2"       "spare islands"     $spare_area]
puts $report [format "%-28s %10.0f um2"       "rows"              $row_area]
puts $report [format "%-28s %10.1f %%"        "utilization"       [expr {100.0 * ($cell_area + $spare_area) / $row_area}]]
foreach {name row column orient} $placements {
  set box [[find_partition $name] getBBox]
  puts $report [format "%-28s %10.2f %8.2f %s" $name [microns [$box xMin]] [microns [$box yMin]] $orient]
}
dict for {region count} $region_cells {
  puts $report [format "%-28s %10d cells" "region $region" $count]
}
close $report
