# ============================================================================
# capture_banks.tcl : SRAM read capture registers beside the data-out edge
# ============================================================================

# An SRAM's read data arrives late in the cycle (6.79 ns of access at the
# slow corner), so the wire from each data-out pin to the register that
# captures it must stay short. The placer weighs that wire against the
# register's other nets and can leave the register far from the macro,
# behind a buffer that repair adds for the load. Each capture register is
# therefore placed across the halo from its data-out pin, in the first rows
# beyond the halo, before scan stitching and detailed placement; the
# legalizer then only spreads them along those rows.
#
# capture_macros: SRAM instances by name pattern
# capture_pins:   their data-out pins by name pattern
# capture_rows:   at most this many rows of registers beside one macro

proc capture_data_flops {net} {
  # Flops whose D pin the net reaches, through buffers and inverters
  set flops {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$master isSequential] && $pin eq "D"} {
        lappend flops $inst
        continue
      }
      set inputs  0
      set output  "NULL"
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
          set output [$inst findITerm [$mterm getName]]
        }
      }
      if {$inputs == 1 && $output ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $flops
}

proc place_capture_banks {macro_patterns pin_pattern max_rows halo report_file} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set site  [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set core  [$block getCoreArea]
  set report [open $report_file w]
  puts $report [format "%-24s %5s %5s %6s %10s" macro pins flops rows "edge"]
  set total 0

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set matched 0
    foreach pattern $macro_patterns {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }

    # The data-out pins, their x, and which edge of the macro they lie on
    set box  [$inst getBBox]
    set pins {}
    set pin_y 0
    foreach iterm [$inst getITerms] {
      if {![string match $pin_pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$iterm getNet]]
      incr pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    if {[llength $pins] == 0} {
      stage_failed "capture banks: [$inst getName] has no connected pin matching $pin_pattern"
    }
    set pin_y [expr {$pin_y / [llength $pins]}]
    set north [expr {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])}]

    # The first row beyond the halo on the pin side, counted outwards
    if {$north} {
      set first_row [expr {int(ceil(([$box yMax] + $halo * $dbu - [$core yMin]) / double($row_height))) * $row_height + [$core yMin]}]
      set step $row_height
    } else {
      set first_row [expr {int(floor(([$box yMin] - $halo * $dbu - [$core yMin]) / double($row_height))) * $row_height + [$core yMin] - $row_height}]
      set step [expr {-$row_height}]
    }

    # Each flop goes to the first row, counted outwards, where it fits at
    # its pin's x; rows fill from the west.
    set wanted {}
    foreach pin [lsort -integer -index 0 $pins] {
      lassign $pin x net
      foreach flop [capture_data_flops $net] {
        lappend wanted [list $x $flop]
      }
    }
    set next_free [lrepeat $max_rows [$core xMin]]
    set rows_used 0
    foreach entry $wanted {
      lassign $entry x flop
      set width [[$flop getMaster] getWidth]
      set left  [expr {$x - $width / 2}]
      set row -1
      for {set k 0} {$k < $max_rows} {incr k} {
        if {[lindex $next_free $k] <= $left} {
          set row $k
          break
        }
      }
      if {$row < 0} {
        # Every row is taken at this x: the row whose free end is nearest
        set row 0
        for {set k 1} {$k < $max_rows} {incr k} {
          if {[lindex $next_free $k] < [lindex $next_free $row]} {
            set row $k
          }
        }
        set left [lindex $next_free $row]
      }
      set left [expr {max([$core xMin], min($left, [$core xMax] - $width))}]
      set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
      lset next_free $row [expr {$left + $width}]
      set rows_used [expr {max($rows_used, $row + 1)}]
      $flop setLocation $left [expr {$first_row + $row * $step}]
      $flop setPlacementStatus PLACED
    }
    incr total [llength $wanted]
    puts $report [format "%-24s %5d %5d %6d %10s" [$inst getName] [llength $pins] [llength $wanted] $rows_used \
      [expr {$north ? "north" : "south"}]]
  }
  close $report
  puts "capture banks: $total read capture registers placed beside their SRAMs' data-out pins"
  return $total
}

# Worst setup at the slow corner into each SRAM's capture registers, and how
# far each register stands from its data-out pin. Written by the finish
# stage, on the extracted layout.
proc report_capture_paths {macro_patterns pin_pattern file} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set report [open $file w]
  puts $report [format "%-24s %6s %10s %12s  %s" macro flops "setup ns" "farthest um" "worst endpoint"]
  set paths {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set matched 0
    foreach pattern $macro_patterns {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set pins {}
    set farthest 0.0
    foreach iterm [$inst getITerms] {
      if {![string match $pin_pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      foreach flop [capture_data_flops [$iterm getNet]] {
        set d [[$flop findITerm D] getBBox]
        set distance [expr {(abs([$d xMin] - [$pin_box xMin]) + abs([$d yMin] - [$pin_box yMin])) / double($dbu)}]
        set farthest [expr {max($farthest, $distance)}]
        lappend pins [get_pins -of_objects [get_cells [$flop getName]] -filter "lib_pin_name == D"]
      }
    }
    if {[llength $pins] == 0} {
      puts $report [format "%-24s %6d %10s %12s  %s" [$inst getName] 0 - - "no capture register found"]
      continue
    }
    set path [lindex [find_timing_paths -path_delay max -scenes slow -to $pins -group_path_count 1] 0]
    set slack [get_property $path slack]
    set end   [get_full_name [get_property $path endpoint]]
    puts $report [format "%-24s %6d %10.3f %12.1f  %s" [$inst getName] [llength $pins] $slack $farthest $end]
    lappend paths $pins
  }
  close $report
  foreach pins $paths {
    report_checks -path_delay max -scenes slow -to $pins -fields {fanout cap slew} -digits 3 >> $file
  }
}
