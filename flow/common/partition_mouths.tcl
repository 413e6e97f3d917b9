# ============================================================================
# partition_mouths.tcl : a buffer at every signal pin of a partition
# ============================================================================

# The partitions are signed off alone with a buffer driving each input and a
# fixed load on each output. A buffer of the top right at every pin holds the
# routed top to that environment whatever its wires, so the top drives each
# input through a stronger buffer than the partition assumes, and each output
# sees one buffer's pin. They and the stubs to the pins are dont_touch, so no
# repair moves logic between a buffer and its pin.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc mouth_place {inst iterm} {
  set outline [$inst getBBox]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  if {[$box yMax] >= [$outline yMax]} {
    set y [expr {[$outline yMax] / double($::dbu) + $::partition_mouth_offset}]
  } else {
    set y [expr {[$outline yMin] / double($::dbu) - $::partition_mouth_offset}]
  }
  return [list $x $y]
}

# Constant pins and the clock are left alone.
proc mouth_skipped {iterm net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return 1
  }
  if {[[$iterm getMTerm] getName] eq $::partition_clock_pin} {
    return 1
  }
  return [expr {[mouth_source $net] in $::tie_cells}]
}

# The cell that drives a net, seen through the buffers that placement added
proc mouth_source {net} {
  while {$net ne "NULL"} {
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      return $master
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Bus brackets stay out of the new names, since the DEF readers of other
# tools would take them as bus bits.
proc mouth_name {inst iterm} {
  return [string map {[ _ ] {}} [$inst getName]_[[$iterm getMTerm] getName]]
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partition_cells} {
    lappend partitions $inst
  }
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

set output_mouths 0
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || [mouth_skipped $iterm $net]} {
      continue
    }
    set name [mouth_name $inst $iterm]
    set buffer [insert_buffer -buffer_cell $partition_output_mouth -net [get_nets [$net getName]] \
      -location [mouth_place $inst $iterm] -buffer_name mouth_$name -net_name mouth_$name]
    set_dont_touch $buffer
    set_dont_touch [get_nets [[$iterm getNet] getName]]
    incr output_mouths
  }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set input_mouths 0
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || [mouth_skipped $iterm $net]} {
      continue
    }
    set name [mouth_name $inst $iterm]
    set buffer [insert_buffer -buffer_cell $partition_input_mouth \
      -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -location [mouth_place $inst $iterm] -buffer_name mouth_$name -net_name mouth_$name]
    set_dont_touch $buffer
    set_dont_touch [get_nets [[$iterm getNet] getName]]
    incr input_mouths
  }
}

puts "mouths: $output_mouths output and $input_mouths input buffers at [llength $partitions] partitions"
