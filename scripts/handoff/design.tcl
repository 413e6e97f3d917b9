# ============================================================================
# design.tcl : a level's netlist and parasitics at its corners
# ============================================================================

set level   $::env(HANDOFF_LEVEL)
set corners $::env(HANDOFF_CORNERS)

proc handoff_failed {message} {
  puts "HANDOFF-ERROR $message"
  exit 1
}

# A Tcl error ends the session with its message, which the recipe shows.
proc checked {command} {
  if {[catch {uplevel 1 $command} result]} {
    handoff_failed "[lindex $command 0]: $result"
  }
  return $result
}

# ----------------------------------------------------------------------------
# Libraries, netlist and parasitics
# ----------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    checked [list read_liberty -corner $corner $lib]
  }
}

checked [list read_verilog $::env(HANDOFF_NETLIST)]
checked [list link_design $level]

foreach corner $corners {
  if {[info exists ::env(HANDOFF_SPEF_$corner)]} {
    checked [list read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)]
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Reads constraints and fails on an error or on any query in them that
# matches nothing, because an empty object list drops the constraint
# without an error.
proc read_checked_sdc {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::unmatched_queries {}
  foreach query $queries {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::checked_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::unmatched_queries "QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $sdc} result]
  foreach query $queries {
    rename ::$query {}
    rename ::checked_$query ::$query
  }
  if {$status} {
    handoff_failed "constraints $sdc: $result"
  }
  foreach line $::unmatched_queries {
    puts "HANDOFF-ERROR constraint matches nothing: $line"
  }
  if {[llength $::unmatched_queries] > 0} {
    handoff_failed "[llength $::unmatched_queries] constraint queries match nothing in $sdc"
  }
}

# Worst setup and hold slack of each corner, in ns
proc corner_slacks {} {
  set figures {}
  foreach corner $::corners {
    lappend figures $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
  }
  return $figures
}
