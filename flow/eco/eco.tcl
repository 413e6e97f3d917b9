# ============================================================================
# eco.tcl : functional change on the routed top
# ============================================================================

source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/cell_counts.tcl
source flow/common/clock_report.tcl
source flow/common/stage_report.tcl
source flow/$level/cts.tcl
source flow/$level/route.tcl
source flow/eco/records.tcl

set start_dir $::env(ECO_START_DIR)
read_db $start_dir/6_final.odb
set ::clock_tree_built 1
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Modes and scenes
# ----------------------------------------------------------------------------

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
lassign [split $signal_layers -] bottom_layer top_layer

# Same margins as the release's post-route repair
if {![info exists eco_setup_limit]} {
  set eco_setup_limit 0.10
}
set eco_hold_limit  0.03
set eco_design_options {-slew_margin 10 -cap_margin 10}

# ----------------------------------------------------------------------------
# Start figures
# ----------------------------------------------------------------------------

read_corner_parasitics $start_dir/6_final.spef {slow slow fast fast shift_slow slow shift_fast fast}
set before [eco_figures]

set start_drc $build_dir/start_drc.rpt
drt::check_drc -output_file $start_drc
set start_markers [marker_count $start_drc]
set start_antennas [check_antennas -report_file $build_dir/start_antennas.txt]
set start_clock [report_clock_arrivals $build_dir/start_clock.txt]

set start_cells [cell_record]
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Cone patch
# ----------------------------------------------------------------------------

set new_registers {}
set new_cells {}
set dropped_nets {}
set clock_peers [dict create]
set removed_registers {}
set tie_count 0

# Names take the database's form, with brackets escaped as the netlist
# reader writes them.
proc database_name {name} {
  set plain [string map {\\\[ \[ \\\] \]} $name]
  return [string map {\[ \\\[ \] \\\]} $plain]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    stage_failed "cell $name of the patch is not in the database"
  }
  return $inst
}

# The net on an output pin, made if the pin is open. A register's output
# net takes the register's name without its synthesis suffix.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name [regsub {\$.*$} [$inst getName] {}]
    if {$name eq [$inst getName] || [$::block findNet $name] ne "NULL"} {
      set name "[$inst getName]_$pin"
    }
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc reference_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    pin -
    new {
      return [output_net [find_inst $name] $pin]
    }
    port {
      return [[$::block findBTerm $name] getNet]
    }
    const {
      set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set tie [odb::dbInst_create $::block [[ord::get_db] findMaster $master] "eco_tie_[incr ::tie_count]"]
      lappend ::new_cells $tie
      return [output_net $tie [expr {$name ? "L_HI" : "L_LO"}]]
    }
  }
  stage_failed "unknown reference $reference"
}

proc eco_add_register {name master} {
  set twin [[ord::get_db] findMaster [dict get $::scan_twins $master]]
  set inst [odb::dbInst_create $::block $twin [database_name $name]]
  lappend ::new_registers $inst
  lappend ::new_cells $inst
}

proc eco_add_gate {name master} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] [database_name $name]]
  lappend ::new_cells $inst
}

# Every input port meets its own buffer and nothing else (sign-off's
# port_buffers rule), so no new or rewired cell input may read an input
# port's net.
proc refuse_input_port_net {name pin net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      stage_failed "the patch joins $name/$pin to the net of input port [$bterm getName], ahead of its buffer"
    }
  }
}

proc eco_connect {name pin reference} {
  set net [reference_net $reference]
  refuse_input_port_net $name $pin $net
  [[find_inst $name] findITerm $pin] connect $net
}

proc eco_rewire {name pin reference} {
  set iterm [[find_inst $name] findITerm $pin]
  set net [reference_net $reference]
  refuse_input_port_net $name $pin $net
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::dropped_nets [$old getName]
  }
  $iterm connect $net
}

proc eco_rewire_port {name reference} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect [reference_net $reference]
  lappend ::dropped_nets [$old getName]
}

proc eco_clock {name peers} {
  dict set ::clock_peers [database_name $name] $peers
}

# A removed register leaves its chain, which closes over the gap.
proc eco_remove_register {name} {
  set inst [find_inst $name]
  set scan_in [[$inst findITerm SCD] getNet]
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      $iterm disconnect
      $iterm connect $scan_in
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend ::dropped_nets [$net getName]
    }
  }
  lappend ::removed_registers $name
  odb::dbInst_destroy $inst
}

source $build_dir/cone_patch.tcl
global_connect

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# Gates whose output no longer reaches a pin or port are removed, back
# through their inputs, with the antenna diodes on their nets. Registers,
# clock gates and macros stay.
set removed_gates 0
set frontier [lsort -unique $dropped_nets]
while {[llength $frontier] > 0} {
  set next {}
  foreach name $frontier {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver "NULL"
    set diodes {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} {
        lappend diodes [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver ne "NULL"} {
      set master [$driver getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match *slgcp* [$master getName]]} {
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $driver
      incr removed_gates
    }
    foreach diode $diodes {
      odb::dbInst_destroy $diode
      incr removed_gates
    }
    odb::dbNet_destroy $net
  }
  set frontier [lsort -unique $next]
}
puts "eco: [llength $new_cells] cells added by the patch, $removed_gates dead gates removed"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell goes to the weighted mean of the centres of its signal nets,
# in a few rounds, since new cells also pull on each other. A net counts once
# however many pins it has, so a wide release net does not outweigh the
# cell's own chain. Clock and scan nets are wide and pull on nothing.
proc net_centres {inst} {
  set centres {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 24} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {SCD SCE CLK}} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [dict exists $::positions $cell]} {
        lassign [dict get $::positions $cell] other_x other_y
        set x [expr {$x + $other_x}]
        set y [expr {$y + $other_y}]
        incr count
      }
    }
    if {$count > 0} {
      lappend centres [list [$net getName] [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
  return $centres
}

proc place_new_cells {weights} {
  for {set round 0} {$round < 8} {incr round} {
    foreach inst $::new_cells {
      set x 0.0
      set y 0.0
      set total 0.0
      foreach centre [net_centres $inst] {
        lassign $centre name centre_x centre_y
        set weight [expr {[dict exists $weights $name] ? [dict get $weights $name] : 1.0}]
        set x [expr {$x + $weight * $centre_x}]
        set y [expr {$y + $weight * $centre_y}]
        set total [expr {$total + $weight}]
      }
      if {$total > 0} {
        dict set ::positions $inst [list [expr {round($x / $total)}] [expr {round($y / $total)}]]
      }
    }
  }
  foreach inst $::new_cells {
    if {![dict exists $::positions $inst]} {
      stage_failed "new cell [$inst getName] has no placed neighbour"
    }
    $inst setLocation {*}[dict get $::positions $inst]
    $inst setPlacementStatus PLACED
  }
  legalize_only $::new_cells
  foreach inst $::new_cells {
    dict set ::positions $inst [$inst getLocation]
  }
}

proc new_pin {inst pin} {
  return [get_pins -quiet "[$inst getName]/$pin"]
}

set positions [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set positions $inst [$inst getLocation]
  }
}
place_new_cells {}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# Joins a pin to the nearest of the candidate nets that has a free load
# slot, and returns that net. The kit's Liberty allows a fanout of 8. A net
# on a port is never taken, since a flop on the clk port net would see its
# clock about 3 ns ahead of every other sink.
proc join_nearest {inst pin candidates} {
  lassign [$inst getLocation] x y
  set best "NULL"
  set best_distance 1e30
  set on_port {}
  foreach net [lsort -unique $candidates] {
    if {[llength [$net getBTerms]] > 0} {
      lappend on_port [$net getName]
      continue
    }
    if {[$net getITermCount] - 1 >= $::cts_cluster_size} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq "NULL"} {
    set refused [expr {[llength $on_port] > 0 ? ", port nets refused: [join $on_port { }]" : ""}]
    stage_failed "no net with a free load slot for [$inst getName]/$pin$refused"
  }
  [$inst findITerm $pin] connect $best
  return $best
}

proc join_clock_leaf {inst} {
  set leaves {}
  foreach peer [dict get $::clock_peers [$inst getName]] {
    set peer_inst [$::block findInst $peer]
    if {$peer_inst ne "NULL"} {
      lappend leaves [[$peer_inst findITerm CLK] getNet]
    }
  }
  if {[llength $leaves] == 0} {
    stage_failed "no clock peer of [$inst getName] is in the database"
  }
  dict set ::clock_leaves [$inst getName] [[join_nearest $inst CLK $leaves] getName]
}

set clock_leaves [dict create]
foreach inst $new_registers {
  join_clock_leaf $inst
}

# ----------------------------------------------------------------------------
# Timing-weighted placement
# ----------------------------------------------------------------------------

# Second pass with the nets of new cells weighted by their setup slack on
# placement estimates, up to five times for a net with no slack left. The
# critical side of a new cell then holds it, and a new flop stays by its
# enable logic rather than drifting towards the far loads of its output.
set critical_slack 1.0
estimate_parasitics -placement
set net_weights [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin [new_pin $inst [[$iterm getMTerm] getName]]
    if {[llength $pin] == 0} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      continue
    }
    set weight [expr {1.0 + 4.0 * min(1.0, max(0.0, ($critical_slack - $slack) / $critical_slack))}]
    set name [$net getName]
    if {![dict exists $net_weights $name] || [dict get $net_weights $name] < $weight} {
      dict set net_weights $name $weight
    }
  }
}
place_new_cells $net_weights

# ----------------------------------------------------------------------------
# Drive of the new gates
# ----------------------------------------------------------------------------

# Every new gate is sized up by its load, while its output slew at the slow
# corner is above the limit. Sign-off's slow extraction reads about 12% more
# capacitance than this stage's, and a weak gate on a long wire turns that
# into tenths of a nanosecond that the stage's repair does not see.
set drive_slew_limit 0.4

proc stronger_masters {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family size]} {
    return {}
  }
  set found {}
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      if {[regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" [$other getName] -> other_size]
          && $other_size > $size && [$other getName] ni $::layout_dont_use} {
        lappend found [list $other_size [$other getName]]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

estimate_parasitics -placement
set size_steps 0
set sized_cells {}
foreach inst $new_cells {
  set master [$inst getMaster]
  if {[$master isSequential] || [string match sg13g2_tie* [$master getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [new_pin $inst [[$iterm getMTerm] getName]]
    }
  }
  if {[llength $output] == 0} {
    continue
  }
  foreach stronger [stronger_masters $master] {
    set slew [get_property $output slew_max]
    if {![string is double -strict $slew] || $slew <= $drive_slew_limit} {
      break
    }
    replace_cell [get_cells [$inst getName]] $stronger
    incr size_steps
    lappend sized_cells $inst
  }
}
set sized_cells [lsort -unique $sized_cells]
puts "eco: $size_steps size steps on [llength $sized_cells] new gates"
legalize_only $new_cells

# ----------------------------------------------------------------------------
# Clock leaves again and scan chains
# ----------------------------------------------------------------------------

# The new flops may have moved since their first leaf was chosen.
foreach inst $new_registers {
  [$inst findITerm CLK] disconnect
  join_clock_leaf $inst
}

# Each new flop goes into the chain just ahead of the nearest chain flop
# other than a chain's first, and takes the nearest scan enable net with a
# free load slot. Hold buffers on the link ahead of that flop stay where
# they are.
set scan_masters [dict values $scan_twins]
set chain_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && $inst ni $new_registers} {
    lappend chain_flops $inst
  }
}
set followers [lsearch -all -inline -not -exact [lmap inst $chain_flops {
  expr {[string match "$scan_in_port*" [[chain_source [$inst findITerm SCD]] getName]] ? "" : $inst}
}] {}]

proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best "NULL"
  set best_distance 1e30
  foreach other $candidates {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

set enable_nets {}
foreach inst $chain_flops {
  lappend enable_nets [[$inst findITerm SCE] getNet]
}
set enable_nets [lsort -unique $enable_nets]

foreach inst $new_registers {
  set follower [nearest $inst $followers]
  set link [[$follower findITerm SCD] getNet]
  [$inst findITerm SCD] connect $link
  [$follower findITerm SCD] disconnect
  [$follower findITerm SCD] connect [output_net $inst Q]
  lappend followers $inst

  join_nearest $inst SCE $enable_nets
}
global_connect

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set final_cells [cell_record]
set rerouted [touched_nets $start_cells $final_cells]
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set drc_file $build_dir/eco_drc.rpt
route_changes $drc_file
puts "eco: patch routed, [marker_count $drc_file] router violations"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

extract_layout 6_1_patched
set patched [eco_figures]
set needed [repairs_needed $patched]

if {[llength $needed] > 0} {
  puts "eco: repairing [join $needed {, }]"
  # Cells of the release are held as they are, so that the repair sizes
  # only new cells and buffers nets. A resized old cell would have to move
  # off its frozen place. The new gates that were sized by their load are
  # held too, because the design repair otherwise takes them back down.
  set held {}
  foreach inst [$block getInsts] {
    if {([dict exists $start_cells [$inst getName]] || $inst in $sized_cells) && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set old_cells [cell_record]
  global_route -start_incremental
  repair_design {*}$eco_design_options
  if {"setup" in $needed} {
    repair_timing -setup -setup_margin $eco_setup_limit
  }
  if {"hold" in $needed} {
    repair_timing -hold -hold_margin $eco_hold_limit
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }

  # The repair can still shift a held cell aside for a buffer. It goes back
  # to its own place, and the buffer is legalized around it.
  foreach name [dict get [changed_cells $old_cells [cell_record]] moved] {
    lassign [dict get $old_cells $name] master origin orient
    set inst [$block findInst $name]
    $inst setOrigin {*}$origin
    $inst setOrient $orient
    puts "eco: $name put back after the repair shifted it"
  }
  set touched [changed_cells $old_cells [cell_record]]
  set free {}
  foreach name [concat [dict get $touched added] [dict get $touched resized]] {
    lappend free [$block findInst $name]
  }
  legalize_only $free
  set repaired [touched_nets $old_cells [cell_record]]
  foreach name $repaired {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_changes $drc_file
  set rerouted [lsort -unique [concat $rerouted $repaired]]
}

# ----------------------------------------------------------------------------
# Fill, checks and database
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

set final_drc $build_dir/final_drc.rpt
drt::check_drc -output_file $final_drc
set markers [marker_count $final_drc]
set antenna_nets [check_antennas -report_file $build_dir/final_antennas.txt]

save_stage 6_final
write_verilog $build_dir/6_final.v

extract_layout 6_final
set after [eco_figures]
set final_clock [report_clock_arrivals $build_dir/final_clock.txt]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set changes [changed_cells $start_cells [cell_record]]
set channel [open $build_dir/eco_removed.txt w]
puts $channel [join [lsort [dict get $changes removed]] \n]
close $channel

set report [open $build_dir/eco_report.txt w]
print_figures "before, on the routed release top" $before $report
puts $report ""
print_figures "after the patch, before repair" $patched $report
puts $report ""
print_figures "after, on 6_final" $after $report
puts $report ""
puts $report "repairs: [expr {[llength $needed] ? [join $needed {, }] : {none}}]"
foreach kind {added resized moved removed} {
  puts $report [format "cells %-8s %6d  %s" $kind [llength [dict get $changes $kind]] \
    [join [lrange [dict get $changes $kind] 0 9] { }]]
}
set nets_added 0
set final_nets [dict create]
foreach net [$block getNets] {
  dict set final_nets [$net getName] 1
  if {![dict exists $start_nets [$net getName]]} {
    incr nets_added
  }
}
set nets_removed [llength [lmap name [dict keys $start_nets] {
  expr {[dict exists $final_nets $name] ? [continue] : $name}
}]]
puts $report [format "nets rerouted  %6d" [llength $rerouted]]
puts $report [format "nets added     %6d" $nets_added]
puts $report [format "nets removed   %6d" $nets_removed]
puts $report [format "registers removed %3d  %s" [llength $removed_registers] [join $removed_registers { }]]
puts $report ""
puts $report [format "%-18s %8s %8s" check before after]
puts $report [format "%-18s %8d %8d" "router violations" $start_markers $markers]
puts $report [format "%-18s %8d %8d" "antenna nets" $start_antennas $antenna_nets]
foreach corner $timing_corners {
  foreach key {skew latency partition_offset} {
    puts $report [format "%-18s %8.3f %8.3f" "$corner $key ns" \
      [dict get $start_clock $corner $key] [dict get $final_clock $corner $key]]
  }
}
puts $report ""
puts $report "new flops, clock leaf and chain position"
set positions [chain_positions $scan_first_port $scan_chains $build_dir/scan_chains.txt]
foreach inst $new_registers {
  set name [$inst getName]
  set position [expr {[dict exists $positions $name] ? [dict get $positions $name] : "none"}]
  puts $report [format "  %-44s %-32s chain %s" $name [dict get $clock_leaves $name] $position]
}
close $report

print_figures "eco after:" $after stdout
puts [format "eco: %d cells added, %d resized, %d moved, %d removed, %d nets rerouted, %d router violations, %d antenna violations" \
  [llength [dict get $changes added]] [llength [dict get $changes resized]] [llength [dict get $changes moved]] \
  [llength [dict get $changes removed]] [llength $rerouted] $markers $antenna_nets]

if {$markers > 0} {
  stage_failed "$markers router violations in the final layout, see $final_drc"
}
if {$antenna_nets > 0} {
  stage_failed "$antenna_nets antenna violations in the final layout"
}
