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

# Sign-off extracts a layout once with the kit's rules and reads it at each
# corner with the capacitance scaled: the slow corner at maximum RC, 12% over
# nominal, the fast corner at minimum RC, 12% under (the *C_UNIT of its
# parasitics files, 1.12 and 0.88 PF in run 30). The flow had read the
# nominal values at both corners, and put the capture bank of u_power_ram1
# 0.011 ns after its macro at the slow corner, where sign-off read 0.010 ns
# before it. Each routed stage is now timed on the corners' own values.
set corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# The copy of a nominal SPEF for a corner: the file itself at a scale of 1
proc corner_spef {spef corner} {
  if {[dict get $::corner_cap_scale $corner] == 1.0} {
    return $spef
  }
  return [file rootname $spef]_$corner.spef
}

# Writes beside a nominal SPEF a copy for each corner whose scale is not 1,
# with the scale in its capacitance unit. Only the stage that extracted the
# SPEF writes them; later stages read them.
proc write_corner_parasitics {spef} {
  dict for {corner scale} $::corner_cap_scale {
    if {$scale == 1.0} {
      continue
    }
    set out [corner_spef $spef $corner]
    set in [open $spef]
    set channel [open $out w]
    set found 0
    for {set line_number 0} {$line_number < 50 && [gets $in line] >= 0} {incr line_number} {
      if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> value unit]} {
        set line [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
        set found 1
      }
      puts $channel $line
      if {$found} {
        break
      }
    }
    if {$found} {
      fcopy $in $channel
    }
    close $in
    close $channel
    if {!$found} {
      file delete $out
      stage_failed "no *C_UNIT line in the header of $spef"
    }
  }
}

# Reads the corners' copies of a nominal SPEF into their scenes: scenes is a
# list of scene and corner pairs. A missing copy fails the stage.
proc read_corner_parasitics {spef scenes} {
  foreach {scene corner} $scenes {
    set file [corner_spef $spef $corner]
    if {![file exists $file]} {
      stage_failed "no $corner parasitics $file beside $spef"
    }
    read_spef -corner $scene $file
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
