# ============================================================================
# top_lef.tcl : abstract LEF of rap_top for chip integration
# ============================================================================

read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set top   [$block getName]

proc lef_failed {message} {
  puts "HANDOFF-ERROR $message"
  exit 1
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set outline [list 0 0 [expr {[$die xMax] - $die_x}] [expr {[$die yMax] - $die_y}]]
lassign $outline - - die_width die_height

# Signals run up to TopMetal1. TopMetal2 carries the supply straps alone,
# which are the pins that the chip's grid lands on.
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set supply_layer  TopMetal2

# ----------------------------------------------------------------------------
# Pin shapes and edges
# ----------------------------------------------------------------------------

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

# The edge that a shape touches: west or north, where the chip's neighbours
# are; the south and east edges face the analog front end and carry none.
proc shape_edge {box} {
  lassign $box x1 y1 x2 y2
  if {$x1 == 0} {
    return west
  } elseif {$y2 == $::die_height} {
    return north
  } elseif {$x2 == $::die_width} {
    return east
  } elseif {$y1 == 0} {
    return south
  }
  return inside
}

set pins {}
set edge_count [dict create west 0 north 0]
foreach bterm [$block getBTerms] {
  set name   [$bterm getName]
  set use    [$bterm getSigType]
  set shapes [port_shapes $bterm]
  if {[dict size $shapes] == 0} {
    lef_failed "port $name has no pin shape"
  }
  if {$use in {POWER GROUND}} {
    if {[dict keys $shapes] ne $supply_layer} {
      lef_failed "supply port $name has shapes on [dict keys $shapes], not only on $supply_layer"
    }
  } else {
    dict for {layer boxes} $shapes {
      if {$layer ni $signal_layers} {
        lef_failed "signal port $name has a shape on $layer"
      }
      foreach box $boxes {
        set edge [shape_edge $box]
        if {$edge ni {west north}} {
          lef_failed "signal port $name has a shape on the $edge edge"
        }
      }
    }
    dict incr edge_count $edge
  }
  lappend pins [list $name $bterm $use $shapes]
}

# ----------------------------------------------------------------------------
# Free windows around the pins
# ----------------------------------------------------------------------------

proc grow_box {box by} {
  lassign $box x1 y1 x2 y2
  return [list [expr {max(0, $x1 - $by)}] [expr {max(0, $y1 - $by)}] \
    [expr {min($::die_width, $x2 + $by)}] [expr {min($::die_height, $y2 + $by)}]]
}

# The outline less the windows, as rectangles: rows between the windows'
# y edges, each cut at their x edges, with neighbouring free cells joined.
proc outline_less {windows} {
  set xs [list 0 $::die_width]
  set ys [list 0 $::die_height]
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set rects {}
  foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
    set row_windows {}
    foreach window $windows {
      lassign $window wx1 wy1 wx2 wy2
      if {$wy1 <= $y1 && $wy2 >= $y2} {
        lappend row_windows $window
      }
    }
    set start {}
    foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
      set free 1
      foreach window $row_windows {
        lassign $window wx1 - wx2 -
        if {$wx1 <= $x1 && $wx2 >= $x2} {
          set free 0
          break
        }
      }
      if {$free && $start eq ""} {
        set start $x1
      } elseif {!$free && $start ne ""} {
        lappend rects [list $start $y1 $x1 $y2]
        set start {}
      }
    }
    if {$start ne ""} {
      lappend rects [list $start $y1 $::die_width $y2]
    }
  }
  return $rects
}

set windows [dict create]
foreach pin $pins {
  lassign $pin name bterm use shapes
  dict for {layer boxes} $shapes {
    set spacing [[$tech findLayer $layer] getSpacing]
    foreach box $boxes {
      dict lappend windows $layer [grow_box $box $spacing]
    }
  }
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

proc rect_line {box} {
  lassign $box x1 y1 x2 y2
  return [format "        RECT %.3f %.3f %.3f %.3f ;" [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
}

set lef [open $::env(HANDOFF_LEF) w]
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
puts $lef [format "  SIZE %.3f BY %.3f ;" [microns $die_width] [microns $die_height]]
puts $lef "  SYMMETRY X Y ;"

foreach pin [lsort -dictionary -index 0 $pins] {
  lassign $pin name bterm use shapes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  dict for {layer boxes} $shapes {
    puts $lef "      LAYER $layer ;"
    foreach box $boxes {
      puts $lef [rect_line $box]
    }
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

# Every layer is closed over the outline but for a window around each pin,
# so the chip routes to the pins from outside the edge and lands its grid on
# the straps.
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

set signal_count [expr {[dict get $edge_count west] + [dict get $edge_count north]}]
puts "handoff: $::env(HANDOFF_LEF), $signal_count signal pins ([dict get $edge_count west] west,\
 [dict get $edge_count north] north), [expr {[llength $pins] - $signal_count}] supply pins"
