# ============================================================================
# timing_readback.tcl : hand-off netlist, parasitics and constraints in the timer
# ============================================================================

source [file join [file dirname [info script]] design.tcl]

set check $::env(HANDOFF_CHECK)

# ----------------------------------------------------------------------------
# Parasitics, one corner a session
# ----------------------------------------------------------------------------

# Tie cells and drivers of nets without loads have no wires. Any other
# driver without parasitics means that the file does not match the netlist.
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

if {$check eq "parasitics"} {
  if {[llength $corners] != 1} {
    handoff_failed "parasitics are checked one corner a session"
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
  set cells [llength [get_cells *]]
  set nets  [llength [get_nets *]]
  foreach name [lrange $unannotated 0 19] {
    puts "HANDOFF-ERROR no parasitics: $name"
  }
  if {[llength $unannotated] > 0} {
    handoff_failed "[llength $unannotated] drivers of $level without parasitics at $corners"
  }
  puts "READBACK PASS $level netlist and parasitics $corners: $cells cells, $nets nets, every loaded driver annotated"
  exit 0
}

# ----------------------------------------------------------------------------
# Constraints, every corner in one session
# ----------------------------------------------------------------------------

# The resolved constraints must time the design as their source did, to the
# last digit written.
if {$check eq "constraints"} {
  set sdc $::env(HANDOFF_SDC)
  read_checked_sdc $sdc

  set expected {}
  set channel [open $::env(HANDOFF_FIGURES)]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line corner setup hold
    dict set expected $corner [list $setup $hold]
  }
  close $channel

  set tolerance 0.000002
  set faults {}
  set figures {}
  foreach {corner setup hold} [corner_slacks] {
    if {![dict exists $expected $corner]} {
      handoff_failed "no source figures for corner $corner"
    }
    lassign [dict get $expected $corner] source_setup source_hold
    lappend figures [format "%s setup %.3f hold %.3f" $corner $setup $hold]
    foreach side {setup hold} {
      set value  [set $side]
      set source [set source_$side]
      if {abs($value - $source) > $tolerance} {
        lappend faults [format "%s %s slack %.6f ns, %.6f from the source" $corner $side $value $source]
      }
    }
  }
  foreach fault $faults {
    puts "HANDOFF-ERROR $fault"
  }
  if {[llength $faults] > 0} {
    handoff_failed "[file tail $sdc] does not time $level as its source does"
  }
  puts "READBACK PASS $level [file tail $sdc]: [join $figures {, }] ns, as from the source"
  exit 0
}

handoff_failed "unknown check $check"
