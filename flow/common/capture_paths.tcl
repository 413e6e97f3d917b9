# ============================================================================
# capture_paths.tcl : worst setup into each SRAM's read capture registers
# ============================================================================

# Reads a finished level (CAPTURE_DB, default the level's 6_final.odb, with
# the finish stage's extraction beside it) and writes capture_paths.txt.

source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/capture_banks.tcl

set db_file [expr {[info exists ::env(CAPTURE_DB)] ? $::env(CAPTURE_DB) : "$build_dir/6_final.odb"}]
set out     [expr {[info exists ::env(CAPTURE_REPORT)] ? $::env(CAPTURE_REPORT) : "$build_dir/capture_paths.txt"}]
read_db $db_file
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_corner_parasitics [file rootname $db_file].spef {slow slow fast fast}

if {![info exists capture_macros]} {
  stage_failed "no capture_macros in flow/$level/settings.tcl"
}
report_capture_paths $capture_macros $capture_pins $out
puts [exec head -[expr {[llength $capture_macros] + 1}] $out]
