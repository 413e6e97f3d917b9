# ============================================================================
# stage_report.tcl : setup, hold and limits of a stage by corner
# ============================================================================

# Worst slack, total negative slack and failing endpoints of one side
# (max: setup, min: hold) in one corner, over every path group.
proc corner_slack {side corner} {
  set worst  1e9
  set total  0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    incr failing
  }
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return [list $worst $total $failing]
}

# Summary lines, the worst paths of each side and corner, and the limit
# violations, into one file. Returns a dict of the figures.
proc report_stage_timing {stage file} {
  set figures [dict create]
  set report [open $file w]
  puts $report [format "%-8s %-6s %10s %10s %8s" corner side "worst ns" "total ns" failing]
  foreach corner $::timing_corners {
    foreach side {max min} {
      lassign [corner_slack $side $corner] worst total failing
      set name [expr {$side eq "max" ? "setup" : "hold"}]
      puts $report [format "%-8s %-6s %10.3f %10.3f %8d" $corner $name $worst $total $failing]
      dict set figures $corner $name [list $worst $total $failing]
    }
  }

  set limits [dict create \
    slew        [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout      [sta::max_fanout_violation_count]]
  puts $report ""
  dict for {kind count} $limits {
    puts $report [format "%-24s %6d" "$kind violations" $count]
  }
  dict set figures limits $limits
  puts $report ""
  close $report

  foreach corner $::timing_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $file
    report_checks -path_delay min -scenes $corner -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $file

  set slow [dict get $figures slow setup]
  set fast [dict get $figures fast hold]
  puts [format "timing %s: setup %.3f ns (tns %.3f, %d ends) at slow, hold %.3f ns (%d ends) at fast, %d slew, %d cap, %d fanout" \
    $stage [lindex $slow 0] [lindex $slow 1] [lindex $slow 2] [lindex $fast 0] [lindex $fast 2] \
    [dict get $limits slew] [dict get $limits capacitance] [dict get $limits fanout]]
  return $figures
}
