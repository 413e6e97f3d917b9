# ============================================================================
# floorplan_broken_island.tcl : placed design with one island short and untied
# ============================================================================

# The middle band's fourth island loses its buffer, and a NAND input of the
# pin-edge band's first island comes off the island's tielo.

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
foreach name {spare_middle3_buf0 spare_pin_edge0_nand1} {
  if {[$block findInst $name] eq "NULL"} {
    puts "no spare cell $name"
    exit 1
  }
}
odb::dbInst_destroy [$block findInst spare_middle3_buf0]
[[$block findInst spare_pin_edge0_nand1] findITerm A] disconnect

write_def $::env(BAD_DEF)
exit 0
