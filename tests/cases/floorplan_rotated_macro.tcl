# ============================================================================
# floorplan_rotated_macro.tcl : placed design with one SRAM flipped
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# turn_ram1 faces south in the plan. Flipping it in place keeps its box, so
# the orientation rule is the only one that it breaks.
set block [ord::get_db_block]
set ram   [$block findInst u_turn_ram1.u_macro]
set box   [$ram getBBox]
set before [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set status [$ram getPlacementStatus]
$ram setPlacementStatus PLACED
$ram setOrient MX
$ram setLocation [lindex $before 0] [lindex $before 1]
$ram setPlacementStatus $status
set box [$ram getBBox]
if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $before} {
  puts "floorplan_rotated_macro: the flip moved the macro"
  exit 1
}

write_def $::env(BAD_DEF)
exit 0
