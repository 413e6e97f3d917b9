# ============================================================================
# flat_timing.tcl : setup and hold across both levels, one corner
# ============================================================================

source [file join [file dirname [info script]] timing_design.tcl]

set corner      $::env(TIMING_CORNER)
set report_file $::env(TIMING_REPORT)
set path_count  20

if {[llength $instances] == 0} {
  check_failed "flat timing needs the instances of a hardened block"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc slack_or_none {value} {
  if {abs($value) > 1e20} {
    return "none"
  }
  return [format %.3f [sta::time_sta_ui $value]]
}

set setup_worst [slack_or_none [sta::worst_slack_cmd max]]
set setup_total [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set setup_fails [sta::endpoint_violation_count max]
set hold_worst  [slack_or_none [sta::worst_slack_cmd min]]
set hold_total  [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
set hold_fails  [sta::endpoint_violation_count min]

# Boundary pins of every copy, the clock left out
set boundary {}
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin name] ne "clk"} {
      lappend boundary $pin
    }
  }
}

# Slack and endpoint of the worst path through the boundary, over all groups
proc boundary_worst {pins side} {
  set worst {}
  foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_property $path endpoint]]
    }
  }
  if {[llength $worst] == 0} {
    return [list none {}]
  }
  return [list [format %.3f [lindex $worst 0]] [lindex $worst 1]]
}

lassign [boundary_worst $boundary max] boundary_setup setup_endpoint
lassign [boundary_worst $boundary min] boundary_hold hold_endpoint

# Worst hold path into each SRAM, since those inputs carry the thinnest
# hold of the partition
set sram_rows {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set paths [find_timing_paths -to [get_pins [get_full_name $cell]/*] -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    check_failed "no hold path into [get_full_name $cell]"
  }
  set path [lindex $paths 0]
  lappend sram_rows [list [format %.3f [get_property $path slack]] [get_full_name $cell] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {[llength $sram_rows] == 0} {
  check_failed "no SRAM in $top"
}
set sram_rows [lsort -real -index 0 $sram_rows]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set channel [open $report_file w]
puts $channel "Flat timing of $top with [llength $instances] copies of $block, corner $corner"
puts $channel ""
puts $channel "  $top netlist      $::env(TIMING_TOP_NETLIST)"
puts $channel "  $top parasitics   $::env(TIMING_TOP_SPEF)"
puts $channel "  $block netlist    $::env(TIMING_BLOCK_NETLIST)"
puts $channel "  $block parasitics $::env(TIMING_BLOCK_SPEF)"
puts $channel "  clocks              [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
puts $channel ""
puts $channel [format "%-34s %10s" "setup worst slack (ns)"     $setup_worst]
puts $channel [format "%-34s %10s" "setup total negative (ns)"  $setup_total]
puts $channel [format "%-34s %10d" "setup failing endpoints"    $setup_fails]
puts $channel [format "%-34s %10s" "hold worst slack (ns)"      $hold_worst]
puts $channel [format "%-34s %10s" "hold total negative (ns)"   $hold_total]
puts $channel [format "%-34s %10d" "hold failing endpoints"     $hold_fails]
puts $channel [format "%-34s %10s" "boundary setup worst (ns)"  $boundary_setup]
puts $channel [format "%-34s %10s" "boundary hold worst (ns)"   $boundary_hold]
puts $channel [format "%-34s %10d" "drivers without parasitics" [llength $unannotated]]
puts $channel ""
foreach name [lrange $unannotated 0 19] {
  puts $channel "  no parasitics: $name"
}
puts $channel "Hold into each SRAM, worst path"
puts $channel [format "  %8s  %-40s  %s" "slack ns" SRAM "from, to"]
foreach row $sram_rows {
  lassign $row slack cell from to
  puts $channel [format "  %8s  %-40s  %s, %s" $slack $cell $from $to]
}
puts $channel ""
close $channel

proc note {text} {
  set channel [open $::report_file a]
  puts $channel $text
  close $channel
}

foreach side {max min} {
  set title [dict get {max "Setup" min "Hold"} $side]
  note "$title, worst $path_count paths across the partition boundary"
  report_checks -path_delay $side -through $boundary -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack -format end >> $report_file
  set endpoint [dict get [list max $setup_endpoint min $hold_endpoint] $side]
  if {$endpoint ne ""} {
    note "$title, worst path across the partition boundary"
    report_checks -path_delay $side -through $boundary -to $endpoint -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 3 >> $report_file
  }
  note "$title, worst path of the design"
  report_checks -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 3 >> $report_file
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set faults {}
foreach {name value} [list setup $setup_worst hold $hold_worst] {
  if {$value eq "none"} {
    lappend faults "no $name path"
  } elseif {$value < 0} {
    lappend faults "$name slack $value ns"
  }
}
if {[llength $unannotated] > 0} {
  lappend faults "[llength $unannotated] drivers without parasitics"
}

set figures "setup $setup_worst ns (total $setup_total, $setup_fails endpoints),\
 hold $hold_worst ns (total $hold_total, $hold_fails endpoints), boundary setup $boundary_setup ns, hold $boundary_hold ns"
if {[llength $faults] > 0} {
  puts "FLAT TIMING FAIL $corner: $figures; [join $faults {, }]"
  exit 1
}
puts "FLAT TIMING PASS $corner: $figures"
