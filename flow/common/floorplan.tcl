# ============================================================================
# floorplan.tcl : outline, macros, pins, scan swap and power grid
# ============================================================================

source flow/common/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_constraints $::env(SDC)

source flow/$level/floorplan.tcl
source flow/common/tracks.tcl
source flow/$level/pins.tcl

# Scan swap before the grid
source flow/common/scan_swap.tcl

source flow/$level/pdn.tcl

source flow/common/checks.tcl
check_macros
check_supplies

save_stage 2_floorplan
