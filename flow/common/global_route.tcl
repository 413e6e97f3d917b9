# ============================================================================
# global_route.tcl : global route, repair and antennas
# ============================================================================

source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/cell_counts.tcl
source flow/common/clock_report.tcl
source flow/common/stage_report.tcl
source flow/$level/cts.tcl
source flow/$level/route.tcl

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_wire_values

set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Routing capacity
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Rows of equal extent that stack are merged into boxes, in microns.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
}
set row_boxes {}
dict for {span stack} $spans {
  lassign $span x1 x2
  set stack [lsort -integer -index 0 $stack]
  lassign [lindex $stack 0] bottom top
  foreach row [lrange $stack 1 end] {
    if {[lindex $row 0] != $top} {
      lappend row_boxes [list $x1 $bottom $x2 $top]
      set bottom [lindex $row 0]
    }
    set top [lindex $row 1]
  }
  lappend row_boxes [list $x1 $bottom $x2 $top]
}

# A region's cut applies to what the layer's own cut leaves, so the share
# over rows is reached by the remainder.
foreach {layer adjustment} $route_row_adjustments {
  set layer_share [dict get $route_layer_adjustments $layer]
  set region_share [expr {1.0 - (1.0 - $adjustment) / (1.0 - $layer_share)}]
  foreach box $row_boxes {
    set microns [lmap value $box {expr {$value / double($dbu)}}]
    set_global_routing_region_adjustment $microns -layer $layer -adjustment $region_share
  }
}
if {[llength $route_row_adjustments] > 0} {
  puts "routing: [llength $row_boxes] row boxes keep more tracks back for pin access"
}

# Tracks by which gcell edges exceed their adjusted capacity, summed over
# the congestion report, which gives "congestion:N" for each edge
proc reserve_overflow {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set tracks 0
  foreach {match count} [regexp -all -inline {congestion:(\d+)} $text] {
    incr tracks $count
  }
  return $tracks
}

# Tracks over the adjusted capacity in each area that the level names by
# overflow_areas (boxes in database units), from the congestion report's
# "congestion:N" and bbox lines. An edge counts in every area that holds the
# centre of its gcell. Returns a dict of area to {tracks edges}; "whole"
# counts every edge.
proc overflow_by_area {file} {
  set areas [expr {[llength [info procs overflow_areas]] ? [overflow_areas] : {}}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set result [dict create whole {0 0}]
  foreach {name boxes} $areas {
    dict set result $name {0 0}
  }
  if {![file exists $file]} {
    return $result
  }
  set channel [open $file]
  set count -1
  while {[gets $channel line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> value]} {
      set count $value
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
      if {$count < 0} {
        close $channel
        stage_failed "overflow by area: a bbox without its congestion figure in $file"
      }
      set cx [expr {($x1 + $x2) / 2.0 * $dbu}]
      set cy [expr {($y1 + $y2) / 2.0 * $dbu}]
      dict set result whole [list [expr {[lindex [dict get $result whole] 0] + $count}] [expr {[lindex [dict get $result whole] 1] + 1}]]
      foreach {name boxes} $areas {
        foreach box $boxes {
          lassign $box bx1 by1 bx2 by2
          if {$cx >= $bx1 && $cx < $bx2 && $cy >= $by1 && $cy < $by2} {
            lassign [dict get $result $name] tracks edges
            dict set result $name [list [expr {$tracks + $count}] [expr {$edges + 1}]]
            break
          }
        }
      }
      set count -1
    }
  }
  close $channel
  # The report's own total must agree with the edges that were binned.
  if {[lindex [dict get $result whole] 0] != [reserve_overflow $file]} {
    stage_failed "overflow by area: [lindex [dict get $result whole] 0] tracks binned, [reserve_overflow $file] in $file"
  }
  return $result
}

proc write_overflow_by_area {file columns} {
  set channel [open $file w]
  puts $channel [format "%-22s %s" area [join [lmap {label figures} $columns {format "%18s" $label}] ""]]
  set names [dict keys [lindex $columns 1]]
  foreach name $names {
    set line [format "%-22s" $name]
    foreach {label figures} $columns {
      lassign [dict get $figures $name] tracks edges
      append line [format "%18s" "$tracks on $edges"]
    }
    puts $channel $line
  }
  puts $channel "tracks over the adjusted capacity on gcell edges; limit $::route_reserve_overflow_limit tracks in each area"
  close $channel
}

# A fresh global route. It is accepted with edges over their adjusted
# capacity, and the stage judges the congestion report itself.
set congestion_file $build_dir/grt_congestion.rpt
proc route_globally {} {
  file delete $::congestion_file
  global_route -congestion_report_file $::congestion_file -allow_congestion -verbose
  set tracks [reserve_overflow $::congestion_file]
  puts "routing: $tracks tracks over the adjusted capacity"
  return $tracks
}

# ----------------------------------------------------------------------------
# Partition pins
# ----------------------------------------------------------------------------

if {[info exists partition_cells]} {
  source flow/common/partition_diodes.tcl
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

route_globally
set first_overflow [overflow_by_area $congestion_file]
estimate_parasitics -global_routing
report_stage_timing 5_1_global_before_repair $build_dir/grt_timing_before_repair.txt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

foreach {port value} $free_test_controls {
  unset_case_analysis [get_ports $port]
}
repair_design {*}$repair_design_options
foreach {port value} $free_test_controls {
  set_case_analysis $value [get_ports $port]
}
repair_timing -setup -setup_margin $setup_margin

if {[info exists feedthrough_repeater]} {
  source flow/common/feedthroughs.tcl
  upsize_feedthroughs {global route}
}
detailed_placement

# Setup repair moves and resizes enough cells that a fresh route beats an
# incremental one. Hold is repaired on that route, and the few nets that
# its delay cells touch are routed incrementally.
route_globally
estimate_parasitics -global_routing

# Each SRAM read port's capture bank is clocked at or after the pin, by at
# most sram_bank_lag_limit, as the mean of its registers. The tree's own
# balance left the corner-turn macros up to 0.06 ns behind their banks on
# these routes and the integrator's banks 0.13 ns behind theirs, so the
# pin's buffer takes another input, or the pin joins a leaf net, where that
# sets the bank in its window.
if {[info exists sram_bank_margin]} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    if {[llength [read_pins_out_of_window {slow fast} $sram_bank_margin $sram_bank_lag_limit]] == 0} {
      break
    }
    global_route -start_incremental
    set changed [set_read_clock_parents {slow fast} $sram_bank_margin $sram_bank_lag_limit $sram_read_reach]
    global_route -end_incremental
    estimate_parasitics -global_routing
    if {[llength $changed] == 0} {
      break
    }
  }
}

global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
set antenna_nets [check_antennas -report_file $build_dir/grt_antennas.txt]
puts "antennas: $antenna_nets violations after repair on global routes"

global_connect
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set figures [report_stage_timing 5_1_global $build_dir/grt_timing.txt]
set clock_figures [report_clock_arrivals $build_dir/grt_clock.txt]
report_cell_counts $build_dir/grt_counts.txt
print_clock_figures $clock_figures

set reserve_tracks [reserve_overflow $congestion_file]
puts "routing: $reserve_tracks tracks over the adjusted capacity after repair and antennas"

set final_overflow [overflow_by_area $congestion_file]
write_overflow_by_area $build_dir/grt_overflow.txt [list "first route" $first_overflow "after repair" $final_overflow]
puts [exec cat $build_dir/grt_overflow.txt]

save_stage 5_1_global

dict for {name area_figures} $final_overflow {
  if {[lindex $area_figures 0] > $route_reserve_overflow_limit} {
    stage_failed "global route is [lindex $area_figures 0] tracks over the adjusted capacity in $name, limit $route_reserve_overflow_limit, see $build_dir/grt_overflow.txt"
  }
}
if {$reserve_tracks > $route_reserve_overflow_limit} {
  stage_failed "global route is $reserve_tracks tracks over the adjusted capacity, limit $route_reserve_overflow_limit, see $congestion_file"
}

set setup_slack [lindex [dict get $figures slow setup] 0]
if {$setup_slack < $route_min_setup_slack} {
  stage_failed [format "setup slack %.3f ns on global routes is below %.2f ns, so detailed routing would not close" \
    $setup_slack $route_min_setup_slack]
}
