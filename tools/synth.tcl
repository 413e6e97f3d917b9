# ============================================================================
# synth.tcl : synthesis of one level to a gate netlist
# ============================================================================

# Every setting comes from make through the environment.
set top      $env(TOP)
set out_dir  $env(LEVEL_BUILD)
set netlist  $env(SYNTH_NETLIST)

set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first because the first library sets the units.
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
  read_lef -library $lef
}
set_dont_use $env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and stay apart, so that the RTL check can pair
# them and the per-partition copies at the top are never merged.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hardened blocks stay instances, timed by the Liberty views read above.
set rtl_options {}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$rtl_options {*}$env(RTL_FILES)
link_design $top

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

file delete -force $out_dir/synth_stages
# Only rewrites that the RTL check proves unaided: its comparison of the
# partition's products then ends in one round of the solver.
synthesize -provable -stages $out_dir/synth_stages

report_results > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
write_netlist -flat $netlist
