# ============================================================================
# synth_counts.tcl : cell counts of the synthesized netlist
# ============================================================================

source flow/common/setup.tcl
source flow/common/cell_counts.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $top

report_cell_counts $build_dir/synth_counts.txt
