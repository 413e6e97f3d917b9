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
source $::env(PLATFORM_RC)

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

global_connect
check_supplies

save_stage 5_route

if {$markers > 0} {
  stage_failed "detailed route left $markers violations, see $drc_file"
}
if {$antenna_nets > 0} {
  stage_failed "detailed route left $antenna_nets antenna violations, see $build_dir/route_antennas.txt"
}
