# ============================================================================
# records.tcl : figures and change records of the ECO stage
# ============================================================================

# ----------------------------------------------------------------------------
# Timing figures
# ----------------------------------------------------------------------------

proc extract_layout {name} {
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $::build_dir/$name.spef
  write_corner_parasitics $::build_dir/$name.spef
  read_corner_parasitics $::build_dir/$name.spef {slow slow fast fast shift_slow slow shift_fast fast}
}

# Worst slack, total negative slack, failing ends and ends under each
# limit, by scene, and the limit violations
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
  return [lsort -unique $needed]
}

# ----------------------------------------------------------------------------
# Cell records
# ----------------------------------------------------------------------------

# Master, place and signal nets of every cell but fill
proc cell_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] $nets]
  }
  return $record
}

proc changed_cells {old new} {
  set changed [dict create added {} resized {} moved {} removed {} rewired {}]
  dict for {name entry} $new {
    if {![dict exists $old $name]} {
      dict lappend changed added $name
      continue
    }
    lassign [dict get $old $name] master origin orient nets
    lassign $entry new_master new_origin new_orient new_nets
    if {$master ne $new_master} {
      dict lappend changed resized $name
    } elseif {$origin ne $new_origin || $orient ne $new_orient} {
      dict lappend changed moved $name
    }
    if {$nets ne $new_nets} {
      dict lappend changed rewired $name
    }
  }
  dict for {name entry} $old {
    if {![dict exists $new $name]} {
      dict lappend changed removed $name
    }
  }
  return $changed
}

# Nets on every cell that was added, resized, moved or removed, and the old
# and new nets of each pin that was rewired
proc touched_nets {old new} {
  set changes [changed_cells $old $new]
  set nets {}
  foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
      foreach {pin net} [lindex [dict get $new $name] 3] {
        lappend nets $net
      }
    }
  }
  foreach name [dict get $changes removed] {
    foreach {pin net} [lindex [dict get $old $name] 3] {
      lappend nets $net
    }
  }
  foreach name [dict get $changes rewired] {
    set old_pins [lindex [dict get $old $name] 3]
    set new_pins [lindex [dict get $new $name] 3]
    foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
      set before [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
      set after  [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : ""}]
      if {$before ne $after} {
        lappend nets {*}[lsearch -all -inline -not -exact [list $before $after] {}]
      }
    }
  }
  set block [ord::get_db_block]
  return [lsearch -all -inline -not -exact [lmap name [lsort -unique $nets] {
    expr {[$block findNet $name] eq "NULL" ? "" : $name}
  }] {}]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Legalizes the given cells with every other placed cell locked, and fails
# if a locked cell moved all the same. ECO_UNLOCKED=1 leaves those cells
# placed, as a placer that ignored the lock would, so that make
# test-eco-locked-cells can show the check refusing the result.
proc legalize_only {free} {
  set hold_status LOCKED
  if {[info exists ::env(ECO_UNLOCKED)] && $::env(ECO_UNLOCKED) eq "1"} {
    set hold_status PLACED
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $free} {
      $inst setPlacementStatus $hold_status
      lappend locked [list $inst [$inst getOrigin] [$inst getOrient]]
    }
  }
  detailed_placement
  set moved {}
  foreach entry $locked {
    lassign $entry inst origin orient
    $inst setPlacementStatus PLACED
    if {[$inst getOrigin] ne $origin || [$inst getOrient] ne $orient} {
      lappend moved [$inst getName]
    }
  }
  check_placement -verbose
  if {[llength $moved] > 0} {
    stage_failed "legalization moved locked cells: [join $moved { }]"
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

proc marker_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [regexp -all {violation type:} $text]
}

# Detailed route of the nets without wires, then antenna rounds as in the
# release's routing stage
proc route_changes {drc_file} {
  file delete $drc_file
  detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
    -output_drc $drc_file -verbose 1
  set antenna_nets [check_antennas -report_file $::build_dir/eco_antennas.txt]
  for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
    repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
    file delete $drc_file
    detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
      -output_drc $drc_file -verbose 1
    set antenna_nets [check_antennas -report_file $::build_dir/eco_antennas.txt]
  }
  global_connect
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Buffers, delay cells and inverters that repair puts on a scan link.
# Inverters come in pairs there.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]
                || [string match sg13g2_inv_* $master]}]
}

proc pin_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}
        && [$iterm isOutputSignal] == $output} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The flop or port that drives a scan input, through repeaters
proc chain_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [lindex [$net getBTerms] 0]
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set inst [$other getInst]
      }
    }
    if {![is_repeater $inst]} {
      return $inst
    }
    set net [pin_net $inst 0]
  }
}

# The scan input pins that a net reaches, through repeaters
proc scan_followers {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
      lappend found $iterm
    } elseif {[is_repeater $inst] && [pin_net $inst 1] ne "NULL"} {
      set inverts [string match sg13g2_inv_* [[$inst getMaster] getName]]
      lappend found {*}[scan_followers [pin_net $inst 1] [expr {$inverted ^ $inverts}]]
    }
  }
  return $found
}

# Position of every flop in the level's own chains, as "port:index", found
# by walking each chain from its scan input. The chains are also written in
# the form of the stitching stage's list, which the scan shift check reads.
proc chain_positions {first_port chains file} {
  set block [ord::get_db_block]
  set positions [dict create]
  set list [open $file w]
  for {set port $first_port} {$port < $first_port + $chains} {incr port} {
    set net [[$block findBTerm "$::scan_in_port\[$port\]"] getNet]
    set index 0
    while {$net ne "NULL"} {
      set follower "NULL"
      foreach iterm [scan_followers $net] {
        set follower [$iterm getInst]
      }
      if {$follower eq "NULL"} {
        break
      }
      dict set positions [$follower getName] "$port:$index"
      puts $list "$port [$follower getName]"
      incr index
      set net [[$follower findITerm Q] getNet]
    }
    puts "scan: chain $port holds $index flops"
  }
  close $list
  return $positions
}
