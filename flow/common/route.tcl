# ============================================================================
# route.tcl : detailed route from the global route
# ============================================================================

source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/$level/route.tcl

read_db $build_dir/5_1_global.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_wire_values

set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers

# Markers in a router report, one "violation type" entry each
proc marker_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [regexp -all {violation type:} $text]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
set drc_file $build_dir/route_drc.rpt
file delete $drc_file
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $drc_file \
  -verbose 1

set markers [marker_count $drc_file]
set antenna_nets [check_antennas -report_file $build_dir/route_antennas.txt]
puts "routing: $markers router violations, $antenna_nets antenna violations after detailed route"

# Antenna rounds on the routed wires. Detailed routing can lay a long net's
# trunk on another layer than its global route did, so a net that passed on
# global routes may fail here; diodes go in and the router mends the nets
# it touched.
set antenna_rounds 3
for {set round 1} {$antenna_nets > 0 && $round <= $antenna_rounds} {incr round} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  file delete $drc_file
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $drc_file \
    -verbose 1
  set markers [marker_count $drc_file]
  set antenna_nets [check_antennas -report_file $build_dir/route_antennas.txt]
  puts "routing: $markers router violations, $antenna_nets antenna violations after antenna round $round"
}

# Nets that the router leaves with a marker lose their wires and are
# routed afresh from their guides, with every net that has a pin within a
# few microns of the marker, since the router's last passes keep a knot
# that a fresh start around it opens.
set reroute_window 6.0

proc marked_nets {file window} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set names [lmap source [regexp -all -inline -- {net:[^\s,]+} $text] { string range $source 4 end }]
  foreach {all x y} [regexp -all -inline -- {bbox = \( ([0-9.]+), ([0-9.]+) \)} $text] {
    foreach bterm [$block getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {abs([$box xMin] / double($dbu) - $x) < $window && abs([$box yMin] / double($dbu) - $y) < $window} {
            lappend names [[$bterm getNet] getName]
          }
        }
      }
    }
  }
  return [lsort -unique $names]
}

set reroute_rounds 2
for {set round 1} {$markers > 0 && $round <= $reroute_rounds} {incr round} {
  foreach name [marked_nets $drc_file $reroute_window] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  file delete $drc_file
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $drc_file \
    -verbose 1
  set markers [marker_count $drc_file]
  set antenna_nets [check_antennas -report_file $build_dir/route_antennas.txt]
  puts "routing: $markers router violations, $antenna_nets antenna violations after reroute round $round"
}

global_connect
check_supplies

save_stage 5_route

if {$markers > 0} {
  stage_failed "detailed route left $markers violations, see $drc_file"
}
if {$antenna_nets > 0} {
  stage_failed "detailed route left $antenna_nets antenna violations, see $build_dir/route_antennas.txt"
}
