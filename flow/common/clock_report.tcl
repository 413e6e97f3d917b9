# ============================================================================
# clock_report.tcl : clock arrivals by sink class and buffer trees
# ============================================================================

# Arrival of the rising clock edge at a pin, midway between early and late,
# in ns. The derates make early and late differ by about 10%, and the
# midpoint is what sign-off measures skew and port budgets from.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    stage_failed "no rising clock arrival at [get_full_name $pin] in corner $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pins by class: flip-flops, SRAM clock pins and clock gates. The BIST
# clocks of the SRAMs are tied off and belong to no class.
proc clock_sinks {} {
  set sinks [dict create flops {} srams {} gates {}]
  set macros [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [$inst getName] 1
    }
  }
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
      dict lappend sinks flops $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set class srams
      set pattern {^[AB]_CLK$}
    } elseif {[matches_any [$master getName] $::clock_gate_cells]} {
      set class gates
      set pattern {^CLK$}
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[regexp $pattern $name]} {
        dict lappend sinks $class [get_pins "[$inst getName]/$name"]
      }
    }
  }
  return $sinks
}

# Registers that an SRAM port talks to: those capturing its read data and
# those launching its address, data and enables. Their mean arrival is what
# the SRAM clock pin is scheduled against.
proc sram_port_registers {clock_pin} {
  set cell [get_full_name [get_cells -of_objects $clock_pin]]
  set side [string index [get_property $clock_pin name] 0]
  set registers {}
  set outputs [get_pins -quiet $cell/${side}_DOUT*]
  if {[llength $outputs] > 0} {
    foreach pin [get_fanout -from $outputs -endpoints_only] {
      lappend registers [get_cells -of_objects $pin]
    }
  }
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
    set name [get_property $pin name]
    if {[string match ${side}_* $name] && ![string match *CLK $name] && ![string match *BIST* $name]} {
      lappend inputs $pin
    }
  }
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    if {[get_property $pin is_register_clock]} {
      lappend registers [get_cells -of_objects $pin]
    }
  }
  set clock_pins {}
  foreach register [lsort -unique [lmap register $registers {get_full_name $register}]] {
    foreach pin [get_pins -of_objects [get_cells $register]] {
      if {[get_property $pin is_register_clock]} {
        lappend clock_pins $pin
      }
    }
  }
  return $clock_pins
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Each SRAM clock pin in one corner: its arrival, the mean arrival of its
# own registers, the offset between them and the register count.
proc sram_clock_offsets {sram_pins corner} {
  set rows {}
  foreach pin $sram_pins {
    set time [clock_arrival $pin $corner]
    set registers [sram_port_registers $pin]
    if {[llength $registers] == 0} {
      lappend rows [list $pin $time {} {} 0]
      continue
    }
    set own [mean [lmap register $registers {clock_arrival $register $corner}]]
    lappend rows [list $pin $time $own [expr {$time - $own}] [llength $registers]]
  }
  return $rows
}

# Writes arrivals by class and corner, the skew over flops and SRAM pins
# together, and each SRAM clock pin against its own registers. Returns a
# dict of the figures that the stage checks: per corner skew, latency and
# the largest SRAM offset.
proc report_clock_arrivals {file} {
  set sinks [clock_sinks]
  set report [open $file w]
  set figures [dict create]

  foreach corner $::timing_corners {
    set arrivals [dict create]
    dict for {class pins} $sinks {
      dict set arrivals $class [lmap pin $pins {clock_arrival $pin $corner}]
    }

    puts $report "Corner $corner"
    puts $report [format "  %-10s %6s %9s %9s %9s %9s" class sinks "min ns" "mean ns" "max ns" "span ns"]
    dict for {class times} $arrivals {
      if {[llength $times] == 0} {
        continue
      }
      set low  [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $report [format "  %-10s %6d %9.3f %9.3f %9.3f %9.3f" $class [llength $times] $low [mean $times] $high [expr {$high - $low}]]
    }
    set all [concat [dict get $arrivals flops] [dict get $arrivals srams]]
    set skew    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    set latency [tcl::mathfunc::max {*}$all]
    puts $report [format "  %-28s %9.3f ns" "skew, flops and SRAM pins" $skew]
    puts $report [format "  %-28s %9.3f ns" "insertion delay, largest" $latency]
    puts $report ""
    puts $report [format "  %-34s %9s %9s %9s" "SRAM clock pin" "pin ns" "regs ns" "offset"]

    set worst_offset 0.0
    foreach row [sram_clock_offsets [dict get $sinks srams] $corner] {
      lassign $row pin time own offset count
      if {$count == 0} {
        puts $report [format "  %-34s %9.3f %9s" [get_full_name $pin] $time "none"]
        continue
      }
      if {abs($offset) > abs($worst_offset)} {
        set worst_offset $offset
      }
      puts $report [format "  %-34s %9.3f %9.3f %+9.3f  (%d registers)" [get_full_name $pin] $time $own $offset $count]
    }
    puts $report ""
    dict set figures $corner [dict create skew $skew latency $latency sram_offset $worst_offset]
  }
  close $report
  return $figures
}

# The buffer tree that a port drives: buffers on it, depth, largest fanout
# and the leaves it reaches. Clock gates are passed through like buffers
# and counted apart.
proc report_buffer_tree {port file} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set frontier [list $net]
  set depth 0
  set buffers 0
  set gates 0
  set leaves 0
  set widest 0
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set gate [matches_any $master $::clock_gate_cells]
        if {$gate && [[$iterm getMTerm] getName] ne "CLK"} {
          incr leaves
          continue
        }
        if {$gate || [matches_any $master $::buffer_cells] || [string match sg13g2_inv_* $master]} {
          if {$gate} {
            incr gates
          } else {
            incr buffers
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          incr leaves
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    if {[llength $next] > 0} {
      incr depth
    }
    set frontier $next
  }
  set report [open $file a]
  puts $report [format "%-10s %5d buffers, %2d clock gates, depth %2d, largest fanout %2d, %5d leaves" \
    $port $buffers $gates $depth $widest $leaves]
  close $report
  return [list $buffers $gates $depth $widest $leaves]
}
