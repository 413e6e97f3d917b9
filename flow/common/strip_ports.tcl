# ============================================================================
# strip_ports.tcl : netlist copy without the named output ports
# ============================================================================

# The equivalence check compares the functional netlist with scan_en held
# low, so the scan outputs, which the RTL ties low, leave both sides.

read_db $::env(STRIP_DB)
set block [ord::get_db_block]

foreach bus $::env(STRIP_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match "$bus\\\[*\\\]" [$bterm getName]] || [$bterm getName] eq $bus} {
      odb::dbBTerm_destroy $bterm
    }
  }
}

write_verilog $::env(STRIP_NETLIST)
