# ============================================================================
# liberty_readback.tcl : a level's timing view against its netlist
# ============================================================================

# The view is read with the corner's libraries, beside the level's own
# netlist, whose ports and loads it must match.

source [file join [file dirname [info script]] design.tcl]

set view    $::env(HANDOFF_LIB)
set library [file rootname [file tail $view]]
set cell    [sta::find_liberty_cell $level]
if {$cell eq "NULL" || [llength [get_lib_cells -quiet $library/$level]] != 1} {
  handoff_failed "[file tail $view] has no cell $level in a library $library"
}

# ----------------------------------------------------------------------------
# Clock and held ports of the mode that the view was written in
# ----------------------------------------------------------------------------

set channel [open $::env(HANDOFF_SDC)]
set constraints [read $channel]
close $channel
if {![regexp -line {^create_clock .*\[get_ports \{(\S+)\}\]} $constraints - clock_port]} {
  handoff_failed "no clock port in $::env(HANDOFF_SDC)"
}
set held [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]} $constraints]
set held [lmap {- port} $held {set port}]

# Inputs without a hold relation, which keep only their setup arcs
set asynchronous {}
foreach command [split [regsub -all {\\\n} $constraints { }] \n] {
  if {[regexp {^set_false_path -hold\s+-from (.*)$} $command - objects]} {
    foreach {- port} [regexp -all -inline {get_ports \{(\S+)\}} $objects] {
      lappend asynchronous $port
    }
  }
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set faults {}
set view_ports {}
foreach pin [get_lib_pins $library/$level/*] {
  dict set view_ports [get_property $pin name] [get_property $pin direction]
}
set netlist_ports {}
foreach port [get_ports *] {
  dict set netlist_ports [get_name $port] [get_property $port direction]
}
dict for {name direction} $netlist_ports {
  if {![dict exists $view_ports $name]} {
    lappend faults "netlist port $name is missing from the view"
  } elseif {[dict get $view_ports $name] ne $direction} {
    lappend faults "port $name is $direction in the netlist and [dict get $view_ports $name] in the view"
  }
}
dict for {name direction} $view_ports {
  if {![dict exists $netlist_ports $name]} {
    lappend faults "view port $name is not in the netlist"
  }
}

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------

set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  dict lappend arcs [[$arc_set to] name] [list [$arc_set role] [[$arc_set from] name]]
}

proc has_arc {arcs port role from} {
  if {![dict exists $arcs $port]} {
    return 0
  }
  return [expr {[list $role $from] in [dict get $arcs $port]}]
}

# An input that no cell reads has nothing to time.
proc unread {port} {
  set net [get_nets -quiet -of_objects [get_ports $port]]
  if {[llength $net] == 0} {
    return 1
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs] == 0}]
}

# Ports that the mode must time, which no reason excuses
set required {}
if {[info exists ::env(HANDOFF_TIMED)]} {
  foreach pattern $::env(HANDOFF_TIMED) {
    set matched [get_ports -quiet $pattern]
    if {[llength $matched] == 0} {
      lappend faults "no port matches $pattern, which this mode must time"
    }
    foreach port $matched {
      dict set required [get_name $port] $pattern
    }
  }
}

set outputs_timed 0
set inputs_timed  0
set inputs_asynchronous 0
set untimed {}
dict for {name direction} $netlist_ports {
  if {$name eq $clock_port} {
    foreach role {{min clock tree path} {max clock tree path}} {
      if {![has_arc $arcs $name $role $name]} {
        lappend faults "clock port $name has no $role"
      }
    }
  } elseif {$direction eq "output"} {
    if {[has_arc $arcs $name {Reg Clk to Q} $clock_port]} {
      incr outputs_timed
    } else {
      lappend faults "output $name has no arc from $clock_port"
    }
  } elseif {[has_arc $arcs $name setup $clock_port] && [has_arc $arcs $name hold $clock_port]} {
    incr inputs_timed
  } elseif {[dict exists $required $name]} {
    lappend faults "input $name has no setup and hold arcs to $clock_port, which this mode must time"
  } elseif {[has_arc $arcs $name setup $clock_port] && $name in $asynchronous} {
    incr inputs_asynchronous
  } elseif {$name in $held} {
    dict lappend untimed "case analysis" $name
  } elseif {[unread $name]} {
    dict lappend untimed unread $name
  } else {
    lappend faults "input $name has no setup and hold arcs to $clock_port"
  }
}

# Bus bits are listed as ranges, such as cfg_data[31:24].
proc compact {names} {
  set bits {}
  set whole {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name - base index]} {
      dict lappend bits $base $index
    } else {
      lappend whole $name
    }
  }
  dict for {base indices} $bits {
    set indices [lsort -integer -decreasing $indices]
    set high [lindex $indices 0]
    set low  $high
    foreach index [lrange $indices 1 end] {
      if {$index == $low - 1} {
        set low $index
        continue
      }
      lappend whole [expr {$high == $low ? "$base\[$high\]" : "$base\[$high:$low\]"}]
      set high $index
      set low  $index
    }
    lappend whole [expr {$high == $low ? "$base\[$high\]" : "$base\[$high:$low\]"}]
  }
  return [join $whole {, }]
}

foreach fault $faults {
  puts "HANDOFF-ERROR $fault"
}
if {[llength $faults] > 0} {
  handoff_failed "[llength $faults] faults in [file tail $view]"
}
set untimed_text {}
dict for {reason names} $untimed {
  lappend untimed_text "[compact $names] ($reason)"
}
set required_text [expr {[dict size $required] ? ", mode ports [compact [dict keys $required]] all timed" : ""}]
puts "READBACK PASS $level [file tail $view]: [dict size $view_ports] ports as in the netlist,\
 $outputs_timed outputs with clock-to-output, $inputs_timed inputs with setup and hold and\
 $inputs_asynchronous asynchronous inputs with setup alone from $clock_port$required_text,\
 untimed [expr {[llength $untimed_text] ? [join $untimed_text {, }] : {none}}]"
