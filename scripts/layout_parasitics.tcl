# ============================================================================
# layout_parasitics.tcl : netlist and estimated parasitics of a stage
# ============================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

read_db $::env(LAYOUT_DB)
source $::env(PLATFORM_RC)

# Wires are estimated from where the cells stand, the same for every corner,
# until the level is routed and extracted.
estimate_parasitics -placement -spef_file $::env(LAYOUT_SPEF)
write_verilog $::env(LAYOUT_NETLIST)

if {![file exists $::env(LAYOUT_SPEF)] || [file size $::env(LAYOUT_SPEF)] == 0} {
  puts "CHECK-ERROR no parasitics written to $::env(LAYOUT_SPEF)"
  exit 1
}
puts "parasitics: [file size $::env(LAYOUT_SPEF)] bytes from $::env(LAYOUT_DB)"
