# ============================================================================
# setup.tcl : libraries, level settings and shared procedures
# ============================================================================

set level     $::env(LEVEL)
set top       $::env(TOP)
set build_dir $::env(LEVEL_BUILD)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

source flow/$level/settings.tcl

# ----------------------------------------------------------------------------
# Shared procedures
# ----------------------------------------------------------------------------

proc save_stage {name} {
  write_db  $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc stage_failed {message} {
  puts "FLOW-ERROR $message"
  exit 1
}

# The platform's wire values also set every via's resistance, in units that
# leave Via1 to TopVia2 at a thousandth of an ohm, so the flow extracted its
# layouts with free vias. The kit's technology LEF gives 20 ohms a cut on
# Via1 to Via4, and sign-off extracts with those. The cut layers take the
# LEF's values again after the platform's.
proc read_wire_values {} {
  source $::env(PLATFORM_RC)
  set tech    [[ord::get_db] getTech]
  set channel [open $::env(TECH_LEF)]
  set text    [read $channel]
  close $channel
  set found 0
  foreach {all name body} [regexp -all -inline {\nLAYER\s+(\S+)(.*?)\nEND\s+\1\M} $text] {
    regsub -all -line {#.*$} $body {} body
    if {[regexp {\mTYPE\s+CUT\s*;} $body] && [regexp {\mRESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
      [$tech findLayer $name] setResistance $ohms
      incr found
    }
  }
  if {$found == 0} {
    stage_failed "no cut layer resistance found in $::env(TECH_LEF)"
  }
}

# Reads the constraints and fails on any query in them that matches nothing,
# because a silently empty object list drops the constraint without an error.
proc read_constraints {sdc} {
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
    stage_failed "constraints $sdc: $result"
  }
  foreach line $::unmatched_queries {
    puts "FLOW-ERROR constraint matches nothing: $line"
  }
  if {[llength $::unmatched_queries] > 0} {
    stage_failed "[llength $::unmatched_queries] constraint queries match nothing in $sdc"
  }
  if {[info exists ::repair_max_transition]} {
    set_max_transition $::repair_max_transition [current_design]
  }
}
