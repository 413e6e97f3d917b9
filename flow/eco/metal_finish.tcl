# ============================================================================
# metal_finish.tcl : checks, database and timing of the changed top
# ============================================================================

source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/cell_counts.tcl
source flow/common/clock_report.tcl
source flow/common/stage_report.tcl
source flow/$level/route.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $build_dir/6_3_spliced.def
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_wire_values

# ----------------------------------------------------------------------------
# Flags that the DEF lacks
# ----------------------------------------------------------------------------

set channel [open $build_dir/metal_dont_touch.txt]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line kind name
  set object [expr {$kind eq "cell" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    stage_failed "dont_touch $kind $name is not in the spliced DEF"
  }
  $object setDoNotTouch 1
}
close $channel

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------

# Fill is the release's own, so nothing is placed or connected here.
check_placement -verbose
check_supplies

set drc_file $build_dir/final_drc.rpt
drt::check_drc -output_file $drc_file
set channel [open $drc_file]
set markers [regexp -all {violation type:} [read $channel]]
close $channel

set antenna_nets [check_antennas -report_file $build_dir/final_antennas.txt]
puts "final: $markers router violations, $antenna_nets antenna violations"

save_stage 6_final
write_verilog $build_dir/6_final.v

if {$markers > 0} {
  stage_failed "$markers router violations in the changed layout, see $drc_file"
}
if {$antenna_nets > 0} {
  stage_failed "$antenna_nets antenna violations in the changed layout"
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $build_dir/6_final.spef
write_corner_parasitics $build_dir/6_final.spef
read_corner_parasitics $build_dir/6_final.spef {slow slow fast fast}

report_stage_timing 6_final $build_dir/final_timing.txt
set clock_figures [report_clock_arrivals $build_dir/final_clock.txt]
print_clock_figures $clock_figures
