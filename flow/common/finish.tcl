# ============================================================================
# finish.tcl : fill, final checks, database and routed timing
# ============================================================================

source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/cell_counts.tcl
source flow/common/clock_report.tcl
source flow/common/stage_report.tcl
source flow/$level/route.tcl

read_db $build_dir/5_2_eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_wire_values

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

report_cell_counts $build_dir/final_counts.txt

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------

set drc_file $build_dir/final_drc.rpt
drt::check_drc -output_file $drc_file
set channel [open $drc_file]
set markers [regexp -all {violation type:} [read $channel]]
close $channel

set antenna_nets [check_antennas -report_file $build_dir/final_antennas.txt]
puts "final: $markers router violations, $antenna_nets antenna violations"

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches.
save_stage 6_final
write_verilog $build_dir/6_final.v

if {$markers > 0} {
  stage_failed "$markers router violations in the final layout, see $drc_file"
}
if {$antenna_nets > 0} {
  stage_failed "$antenna_nets antenna violations in the final layout"
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# Each corner is timed on its own scale of the extraction, as at sign-off.
# The nominal SPEF stays the stage's product; the corners' copies beside it
# serve the views, the capture report and the flat checks.
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $build_dir/6_final.spef
write_corner_parasitics $build_dir/6_final.spef
read_corner_parasitics $build_dir/6_final.spef {slow slow fast fast}

report_stage_timing 6_final $build_dir/final_timing.txt
file delete $build_dir/final_trees.txt
report_buffer_tree clk $build_dir/final_trees.txt
report_buffer_tree $scan_enable_port $build_dir/final_trees.txt
set clock_figures [report_clock_arrivals $build_dir/final_clock.txt]
print_clock_figures $clock_figures
