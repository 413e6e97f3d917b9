# ============================================================================
# eco.tcl : post-route repair on extracted parasitics
# ============================================================================

source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/cell_counts.tcl
source flow/common/stage_report.tcl
source flow/common/clock_report.tcl
source flow/$level/cts.tcl
source flow/$level/route.tcl

read_db $build_dir/5_route.odb
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Modes and scenes
# ----------------------------------------------------------------------------

# The corners' own scenes time the functional mode. Shift gets a scene at
# each corner from the same libraries.
set_mode func
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

set_mode shift
read_constraints constraints/$level/shift.sdc
set_propagated_clock [all_clocks]
set_mode func

define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set eco_scenes {slow fast shift_slow shift_fast}

read_wire_values
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Repair limits
# ----------------------------------------------------------------------------

# Sign-off's extraction reads up to 13% more capacitance on a net than the
# flow's at the slow corner (a beamformer output register drove 282 fF here
# and 319 fF there), and its corners move the delays a little further, so an
# end is repaired when it has less than these margins here, and a net when
# it comes within 15% of a slew or capacitance limit.
# A level's cts.tcl may ask for more setup in hand (eco_setup_limit).
if {![info exists eco_setup_limit]} {
  set eco_setup_limit 0.10
}
set eco_hold_limit  0.03
set eco_design_options {-slew_margin 15 -cap_margin 15}
set eco_limit_share    0.15

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

proc extract_layout {name} {
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $::build_dir/$name.spef
  write_corner_parasitics $::build_dir/$name.spef
  read_corner_parasitics $::build_dir/$name.spef {slow slow fast fast shift_slow slow shift_fast fast}
}

# Worst slack, total negative slack and ends under each limit, by scene,
# and the limit violations, as a dict
proc eco_figures {} {
  set figures [dict create]
  foreach scene $::eco_scenes {
    foreach {side limit name} [list max $::eco_setup_limit setup min $::eco_hold_limit hold] {
      lassign [corner_slack $side $scene] worst total failing
      set under [llength [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
                            -endpoint_path_count 1 -slack_max [expr {$limit - 1e-6}]]]
      dict set figures $scene $name [list $worst $total $failing $under]
    }
  }
  dict set figures limits slew        [sta::max_slew_violation_count]
  dict set figures limits capacitance [sta::max_capacitance_violation_count]
  dict set figures limits fanout      [sta::max_fanout_violation_count]
  # The least slack of a slew and of a capacitance check, each as a share of
  # its limit: under the repair's margin, a net needs repair.
  dict set figures margins slew        [sta::max_slew_check_slack_limit]
  dict set figures margins capacitance [sta::max_capacitance_check_slack_limit]
  dict set figures banks [llength [read_pins_out_of_window {slow fast} $::sram_bank_margin $::sram_bank_lag_limit]]
  return $figures
}

proc print_figures {label figures channel} {
  puts $channel "$label"
  puts $channel [format "  %-11s %-6s %10s %10s %8s %12s" scene side "worst ns" "tns ns" failing "under limit"]
  foreach scene $::eco_scenes {
    foreach side {setup hold} {
      lassign [dict get $figures $scene $side] worst total failing under
      puts $channel [format "  %-11s %-6s %10.3f %10.3f %8d %12d" $scene $side $worst $total $failing $under]
    }
  }
  dict for {kind count} [dict get $figures limits] {
    puts $channel [format "  %-24s %6d" "$kind violations" $count]
  }
  dict for {kind share} [dict get $figures margins] {
    puts $channel [format "  %-24s %6.3f" "least $kind share" $share]
  }
  puts $channel [format "  %-24s %6d" "read ports out of window" [dict get $figures banks]]
}

# Setup is judged at the slow corner and hold at both, in both modes.
proc repairs_needed {figures} {
  set needed {}
  foreach scene {slow shift_slow} {
    if {[lindex [dict get $figures $scene setup] 3] > 0} {
      lappend needed setup
    }
  }
  foreach scene $::eco_scenes {
    if {[lindex [dict get $figures $scene hold] 3] > 0} {
      lappend needed hold
    }
  }
  dict for {kind count} [dict get $figures limits] {
    if {$count > 0} {
      lappend needed design
    }
  }
  dict for {kind share} [dict get $figures margins] {
    if {$share < $::eco_limit_share} {
      lappend needed design
    }
  }
  if {[dict get $figures banks] > 0} {
    lappend needed banks
  }
  return [lsort -unique $needed]
}

# Routing moves the clock arrivals a little from the global routes' estimate,
# so a read port whose bank stands less than sram_bank_margin inside its
# window on the corners' extraction is set against its bank again, once: a
# second move was seen to undo the first rather than gain (run 30). The
# margin covers the partition's clock pin, whose slew differs a little in
# the top (the flat report read u_power_ram1's bank 0.004 ns earlier than
# the partition's own extraction, run 30).
set bank_rehung {}
set bank_moves  0

extract_layout 5_route
set before [eco_figures]

set report_file $build_dir/eco_report.txt
set report [open $report_file w]
print_figures "before, on 5_route" $before $report
print_figures "eco before:" $before stdout

# ----------------------------------------------------------------------------
# Cell record
# ----------------------------------------------------------------------------

# Master, place and nets of every cell, to find what a repair touched
proc cell_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] $nets]
  }
  return $record
}

proc changed_cells {old new} {
  set changed [dict create added {} resized {} moved {} removed {}]
  dict for {name entry} $new {
    if {![dict exists $old $name]} {
      dict lappend changed added $name
      continue
    }
    lassign [dict get $old $name] master origin orient
    lassign $entry new_master new_origin new_orient
    if {$master ne $new_master} {
      dict lappend changed resized $name
    } elseif {$origin ne $new_origin || $orient ne $new_orient} {
      dict lappend changed moved $name
    }
  }
  dict for {name entry} $old {
    if {![dict exists $new $name]} {
      dict lappend changed removed $name
    }
  }
  return $changed
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The design repair runs in every round, and a round that it changes counts
# as one that repaired. Run on a layout that keeps every margin, it still
# buffers nets ahead of reset pins and into blocks against coupling, which no
# limit asks for. A level may run it only in a round that needs it, a limit
# broken or a net inside the margin (eco_design_every_round 0).
if {![info exists eco_design_every_round]} {
  set eco_design_every_round 1
}
proc change_count {old new} {
  return [llength [concat {*}[dict values [changed_cells $old $new]]]]
}

# One round: repair on the current extraction, legalize the new and resized
# cells with the others locked, and reroute every net on a changed cell.
# Returns the repairs made, or nothing when the round changed no cell.
proc repair_round {figures} {
  global eco_design_options eco_setup_limit eco_hold_limit signal_layers build_dir
  global antenna_diode antenna_margin rerouted drc_file

  set needed [repairs_needed $figures]
  set old_cells [cell_record]
  global_route -start_incremental
  set ::bank_rehung {}
  if {"banks" in $needed && $::bank_moves == 0} {
    set ::bank_rehung [set_read_clock_parents {slow fast} $::sram_bank_margin $::sram_bank_lag_limit $::sram_read_reach]
    incr ::bank_moves
  }
  set needed [lsearch -all -inline -not -exact $needed banks]
  if {[llength $::bank_rehung] > 0} {
    lappend needed banks
  }
  if {$::eco_design_every_round || "design" in $needed} {
    repair_design {*}$eco_design_options
  }
  if {[change_count $old_cells [cell_record]] > 0 && "design" ni $needed} {
    lappend needed design
  }
  if {"setup" in $needed} {
    repair_timing -setup -setup_margin $eco_setup_limit
  }
  if {"hold" in $needed} {
    repair_timing -hold -hold_margin $eco_hold_limit
  }
  set touched [changed_cells $old_cells [cell_record]]

  if {[change_count $old_cells [cell_record]] == 0 && [llength $::bank_rehung] == 0} {
    global_route -end_incremental
    return {}
  }
  puts "eco: repairing [join $needed {, }]"

  # Cells that the repair left alone are locked while the new and resized
  # ones are legalized, so that only those move.
  set free [concat [dict get $touched added] [dict get $touched resized] [dict get $touched moved]]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $free} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Every net on a cell that was added, resized, moved or removed loses its
  # wires and is routed again.
  set new_cells [cell_record]
  set changes [changed_cells $old_cells $new_cells]
  set nets {}
  foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
      lappend nets {*}[lindex [dict get $new_cells $name] 3]
    }
  }
  foreach name [dict get $changes removed] {
    lappend nets {*}[lindex [dict get $old_cells $name] 3]
  }
  lappend nets {*}$::bank_rehung
  set block [ord::get_db_block]
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
  global_route -end_incremental

  lassign [split $signal_layers -] bottom_layer top_layer
  set drc_file $build_dir/eco_drc.rpt
  file delete $drc_file
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $drc_file \
    -verbose 1

  set antenna_nets [check_antennas -report_file $build_dir/eco_antennas.txt]
  if {$antenna_nets > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    file delete $drc_file
    detailed_route \
      -bottom_routing_layer $bottom_layer \
      -top_routing_layer $top_layer \
      -output_drc $drc_file \
      -verbose 1
  }
  global_connect
  check_supplies
  return $needed
}

# A rerouted net can come out longer than the wire that the repair saw: a
# load buffer put beside an SRAM left its register 282 fF to drive, against
# 125 fF before. Each round is extracted and repaired again, until a round
# changes nothing; one that still changes cells after three fails the stage.
set eco_rounds 4
set start_cells [cell_record]
set rerouted {}
set needed {}
set figures $before
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set round_needed [repair_round $figures]
  if {[llength $round_needed] == 0} {
    break
  }
  lappend needed {*}$round_needed
  save_stage 5_2_eco
  extract_layout 5_2_eco
  set figures [eco_figures]
  puts "eco: round $round repaired [join $round_needed {, }]"
}
if {$round > $eco_rounds} {
  stage_failed "the repair still changed cells in round $eco_rounds"
}
set needed [lsort -unique $needed]
set rerouted [lsort -unique $rerouted]
set changes [changed_cells $start_cells [cell_record]]
if {[llength $needed] == 0} {
  puts "eco: every scene meets its limits, the routed layout is kept"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set markers 0
if {[info exists drc_file] && [file exists $drc_file]} {
  set channel [open $drc_file]
  set markers [regexp -all {violation type:} [read $channel]]
  close $channel
}
set antenna_nets [check_antennas -report_file $build_dir/eco_antennas.txt]

# A layout that needed nothing is handed on as routed, byte for byte.
if {[llength $needed] > 0} {
  save_stage 5_2_eco
} else {
  foreach extension {odb def} {
    file copy -force $build_dir/5_route.$extension $build_dir/5_2_eco.$extension
    file mtime $build_dir/5_2_eco.$extension [clock seconds]
  }
}
set after [eco_figures]

puts $report ""
print_figures "after, on 5_2_eco" $after $report
puts $report ""
puts $report "repairs: [expr {[llength $needed] ? [join $needed {, }] : {none}}]"
foreach kind {added resized moved removed} {
  puts $report [format "cells %-8s %6d  %s" $kind [llength [dict get $changes $kind]] \
    [join [lrange [dict get $changes $kind] 0 19] { }]]
}
puts $report [format "nets rerouted  %6d" [llength $rerouted]]
puts $report [format "router violations %3d, antenna violations %3d" $markers $antenna_nets]
close $report

print_figures "eco after:" $after stdout
puts [format "eco: %d cells added, %d resized, %d moved, %d removed, %d nets rerouted, %d router violations, %d antenna violations" \
  [llength [dict get $changes added]] [llength [dict get $changes resized]] [llength [dict get $changes moved]] \
  [llength [dict get $changes removed]] [llength $rerouted] $markers $antenna_nets]

if {$markers > 0} {
  stage_failed "$markers router violations after the repair, see $drc_file"
}
# The flat clock report judges the banks on sign-off's extraction.
foreach pin [read_pins_out_of_window {slow fast} 0.0 $sram_bank_lag_limit] {
  puts "eco: the capture bank of [get_full_name $pin] is clocked before it or more than $sram_bank_lag_limit ns after it"
}
if {$antenna_nets > 0} {
  stage_failed "$antenna_nets antenna violations after the repair"
}
