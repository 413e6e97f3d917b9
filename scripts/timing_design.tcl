# ============================================================================
# timing_design.tcl : netlists, parasitics and constraints of a check
# ============================================================================

# A level is read with the hardened block's netlist and parasitics under each
# of its instances, so that both levels are timed as one flat design.

set top       $::env(TIMING_TOP)
set block     $::env(TIMING_BLOCK)
set instances $::env(TIMING_INSTANCES)

proc check_failed {message} {
  puts "CHECK-ERROR $message"
  exit 1
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

if {$block ne ""} {
  read_verilog $::env(TIMING_BLOCK_NETLIST)
}
read_verilog $::env(TIMING_TOP_NETLIST)
link_design -hier $top

foreach instance $instances {
  if {[llength [get_cells -quiet $instance]] != 1} {
    check_failed "$top has no instance $instance"
  }
}

read_spef $::env(TIMING_TOP_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(TIMING_BLOCK_SPEF)
}

# With the trees built the clocks are propagated, and the port budgets count
# from the mean arrival over the registers of every level read.
set ::clock_tree_built $::env(TIMING_PROPAGATED)
read_sdc $::env(TIMING_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Sign-off's derate, whatever the constraints say
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Drivers without parasitics
# ----------------------------------------------------------------------------

# Tie cells and drivers of nets without loads have no wires. Any other
# driver without parasitics means that a file did not match its netlist.
proc has_loads {name} {
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 0} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] == 0} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs] > 0}]
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name] || [regexp {/L_(HI|LO)$} $name]} {
    continue
  }
  if {[has_loads $name]} {
    lappend unannotated $name
  }
}
