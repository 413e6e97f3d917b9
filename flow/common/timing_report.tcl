# ============================================================================
# timing_report.tcl : setup timing with ideal clocks, by unit
# ============================================================================

# The unit of a cell is the first level of its name (u_beamformer.acc_q[3]
# belongs to u_beamformer). Ports form the unit "port".
proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  return [lindex [split $cell .] 0]
}

proc report_placed_timing {file} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay

  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set failing [sta::endpoint_violation_count max]

  # Worst path for each pair of start and end units, over the worst
  # endpoints of each path group
  set endpoints 1000
  set units {}
  foreach path [find_timing_paths -path_delay max -group_path_count $endpoints -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set key   "[unit_of $start] -> [unit_of $end]"
    set slack [get_property $path slack]
    if {[dict exists $units $key]} {
      dict with units $key {
        incr ends
      }
    } else {
      dict set units $key [dict create slack $slack ends 1 start [get_full_name $start] end [get_full_name $end]]
    }
  }
  set rows {}
  dict for {key entry} $units {
    lappend rows [list $key [dict get $entry slack] [dict get $entry ends] [dict get $entry start] [dict get $entry end]]
  }

  set report [open $file w]
  puts $report [format "%-24s %10.3f ns" "worst setup slack" $wns]
  puts $report [format "%-24s %10.3f ns" "total negative slack" $tns]
  puts $report [format "%-24s %10d" "failing endpoints" $failing]
  puts $report ""
  puts $report "Worst path by unit, over the $endpoints worst endpoints of each path group"
  puts $report ""
  puts $report [format "%-44s %8s %6s  %s" "start unit -> end unit" "slack" "ends" "worst path"]
  foreach row [lsort -real -index 1 $rows] {
    lassign $row key slack ends start end
    puts $report [format "%-44s %8.3f %6d  %s -> %s" $key $slack $ends $start $end]
  }
  puts $report ""
  close $report

  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $file
  puts [format "timing: worst setup slack %.3f ns, total negative slack %.3f ns, %d failing endpoints" $wns $tns $failing]
}
