# ============================================================================
# views.tcl : abstract LEF and timing view of a partition
# ============================================================================

# One corner per session: with several corners loaded, every view takes the
# slow corner's clock-to-output and hides hold misses at the top.

source flow/common/setup.tcl

set corner    $::env(VIEW_CORNER)
set stage     $::env(VIEW_STAGE)
set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/$stage.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------

# The driving cells name the slow library, whose delay would then enter
# every arc of every corner's view. The copies leave them out, so each view
# starts at its pins. Each corner writes its own copies: the three views
# are written side by side, and a CI run's slow view once read a func.sdc
# that another corner's job was writing, and came out without a clock or
# a single timing arc.
set view_sdc_dir $views_dir/sdc/$corner
file mkdir $view_sdc_dir
foreach source [glob constraints/$level/*.sdc] {
  set channel [open $source]
  set text [read $channel]
  close $channel
  set kept {}
  foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      lappend kept $line
    }
  }
  set channel [open $view_sdc_dir/[file tail $source] w]
  puts -nonewline $channel [join $kept \n]
  close $channel
}

# Stages before the clock tree (2_*, 3_*) are timed with ideal clocks. From
# the tree on, the constraints take the port budgets from the mean arrival.
set clock_tree_stage [expr {![regexp {^[23]_} $stage]}]
set ::clock_tree_built $clock_tree_stage

read_constraints $view_sdc_dir/[file tail $::env(SDC)]
read_wire_values

if {$clock_tree_stage} {
  set_propagated_clock [all_clocks]
}

# A routed stage brings its extracted parasitics, so the clock tree and port
# paths of the view are those of the wires, at the corner's own scale.
set spef $build_dir/$stage.spef
if {[file exists $spef]} {
  set corner_file [corner_spef $spef $corner]
  if {![file exists $corner_file]} {
    stage_failed "no $corner parasitics $corner_file beside $spef"
  }
  read_spef $corner_file
  puts "views: parasitics from $corner_file"
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

write_timing_model -library_name ${top}_$corner -cell_name $top $build_dir/${top}_$corner.lib
puts "views: $build_dir/${top}_$corner.lib from $stage"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The abstract is written once, in the slow session.
if {$corner ne "slow"} {
  exit 0
}

# Only power crosses a partition. Metal1 to Metal5 are obstructed over the
# whole outline but for a window around each signal pin, which the top's
# wires reach from outside the edge. TopMetal1 is obstructed but for the
# supply straps, which are the pins that the top's TopMetal2 grid lands on.
# TopMetal2 stays free.
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layer  TopMetal1

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set outline [list 0 0 [expr {[$die xMax] - $die_x}] [expr {[$die yMax] - $die_y}]]

# Shapes of a port in database units from the outline's corner, by layer
proc port_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend shapes [[$box getTechLayer] getName] [list \
        [expr {[$box xMin] - $::die_x}] [expr {[$box yMin] - $::die_y}] \
        [expr {[$box xMax] - $::die_x}] [expr {[$box yMax] - $::die_y}]]
    }
  }
  return $shapes
}

proc grow_box {box by} {
  lassign $box x1 y1 x2 y2
  lassign $::outline ox1 oy1 ox2 oy2
  return [list [expr {max($ox1, $x1 - $by)}] [expr {max($oy1, $y1 - $by)}] \
    [expr {min($ox2, $x2 + $by)}] [expr {min($oy2, $y2 + $by)}]]
}

# The outline less the windows, as rectangles: slabs between the windows'
# y edges, each cut at their x edges, with neighbouring free cells merged.
proc outline_less {windows} {
  lassign $::outline ox1 oy1 ox2 oy2
  set xs [list $ox1 $ox2]
  set ys [list $oy1 $oy2]
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set rects {}
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y1 [lindex $ys $j]
    set y2 [lindex $ys [expr {$j + 1}]]
    set run_start {}
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      set x1 [lindex $xs $i]
      set x2 [lindex $xs [expr {$i + 1}]]
      set free 1
      foreach window $windows {
        lassign $window wx1 wy1 wx2 wy2
        if {$x1 >= $wx1 && $x2 <= $wx2 && $y1 >= $wy1 && $y2 <= $wy2} {
          set free 0
          break
        }
      }
      if {$free && $run_start eq ""} {
        set run_start $x1
      } elseif {!$free && $run_start ne ""} {
        lappend rects [list $run_start $y1 $x1 $y2]
        set run_start {}
      }
    }
    if {$run_start ne ""} {
      lappend rects [list $run_start $y1 $ox2 $y2]
    }
  }
  return $rects
}

proc rect_line {box} {
  lassign $box x1 y1 x2 y2
  return [format "        RECT %.3f %.3f %.3f %.3f ;" [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
}

set lef [open $build_dir/$top.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "UNITS"
puts $lef "  DATABASE MICRONS $dbu ;"
puts $lef "END UNITS"
puts $lef ""
puts $lef "MACRO $top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $top 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" [microns [lindex $outline 2]] [microns [lindex $outline 3]]]
puts $lef "  SYMMETRY X Y ;"

# Pins
set windows [dict create]
set names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
foreach name $names {
  set bterm [$block findBTerm $name]
  set use    [$bterm getSigType]
  set shapes [port_shapes $bterm]
  if {[dict size $shapes] == 0} {
    stage_failed "port $name has no pin shape"
  }
  if {$use in {POWER GROUND}} {
    if {[dict keys $shapes] ne $supply_layer} {
      stage_failed "supply port $name has shapes on [dict keys $shapes], not only on $supply_layer"
    }
  } else {
    foreach layer [dict keys $shapes] {
      if {$layer ni $signal_layers} {
        stage_failed "signal port $name has a shape on $layer"
      }
    }
  }

  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  dict for {layer boxes} $shapes {
    puts $lef "      LAYER $layer ;"
    set spacing [[$tech findLayer $layer] getSpacing]
    foreach box $boxes {
      puts $lef [rect_line $box]
      dict lappend windows $layer [grow_box $box $spacing]
    }
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

# Obstructions
puts $lef "  OBS"
foreach layer [concat $signal_layers $supply_layer] {
  set layer_windows [expr {[dict exists $windows $layer] ? [dict get $windows $layer] : {}}]
  puts $lef "    LAYER $layer ;"
  foreach box [outline_less $layer_windows] {
    puts $lef [rect_line $box]
  }
}
puts $lef "  END"
puts $lef "END $top"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "views: $build_dir/$top.lef, [llength $names] pins"
