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

# Clock pins by class: flip-flops, SRAM clock pins, clock gates and the clock
# pins of hardened partitions. The BIST clocks of the SRAMs are tied off and
# belong to no class.
proc clock_sinks {} {
  set sinks [dict create flops {} srams {} gates {} partitions {}]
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
  set partition_cells [expr {[info exists ::partition_cells] ? $::partition_cells : {}}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $partition_cells} {
      set class partitions
      set pattern "^$::partition_clock_pin\$"
    } elseif {[$master isBlock]} {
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

# The read capture bank of an SRAM clock pin: the clock pins of the registers
# that its side's data outputs reach. A write port's pin has none.
proc sram_read_bank {clock_pin} {
  set cell [get_full_name [get_cells -of_objects $clock_pin]]
  set side [string index [get_property $clock_pin name] 0]
  set outputs [get_pins -quiet $cell/${side}_DOUT*]
  if {[llength $outputs] == 0} {
    return {}
  }
  set registers [lsort -unique [lmap pin [get_fanout -from $outputs -endpoints_only] {
    get_full_name [get_cells -of_objects $pin]
  }]]
  set clock_pins {}
  foreach register $registers {
    foreach pin [get_pins -of_objects [get_cells $register]] {
      if {[get_property $pin is_register_clock]} {
        lappend clock_pins $pin
      }
    }
  }
  return $clock_pins
}

# A read port's bank offset at a corner: the mean arrival of its capture
# bank's registers less the pin's arrival. The bank is clocked late by that
# much, or early where it is negative.
proc sram_bank_offset {pin bank corner} {
  return [expr {[mean [lmap register $bank {clock_arrival $register $corner}]] - [clock_arrival $pin $corner]}]
}

# Read ports whose bank offset, at any of the corners, is under margin or
# over limit less margin
proc read_pins_out_of_window {corners margin limit} {
  set out {}
  foreach pin [dict get [clock_sinks] srams] {
    set bank [sram_read_bank $pin]
    if {[llength $bank] == 0} {
      continue
    }
    foreach corner $corners {
      set offset [sram_bank_offset $pin $bank $corner]
      if {$offset < $margin || $offset > $limit - $margin} {
        lappend out $pin
        break
      }
    }
  }
  return $out
}

# The source of a clock net through the tree's buffers: a port or the first
# cell that is no buffer, such as a clock gate
proc clock_net_root {net} {
  while 1 {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      return [get_full_name [get_ports -of_objects $net]]
    }
    set cell [get_cells -of_objects $driver]
    if {![string match sg13g2_buf_* [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}

# Each read port out of its window is moved within reach to the clock net
# of the same source that puts its bank offset furthest inside the window
# at every corner: either the buffer that drives
# its pin takes its input from another net, or the pin itself joins a leaf
# net of registers, and its own buffer, left without a load, is removed.
# Returns the nets whose loads changed.
proc set_read_clock_parents {corners margin limit reach} {
  set block [ord::get_db_block]
  set reach_dbu [ord::microns_to_dbu $reach]
  set changed {}
  foreach pin [read_pins_out_of_window $corners $margin $limit] {
    set bank [sram_read_bank $pin]
    set own_net [get_nets -of_objects $pin]
    set driver [get_cells -of_objects [get_pins -of_objects $own_net -filter "direction == output"]]
    set input [get_pins -of_objects $driver -filter "direction == input"]
    set parent [get_nets -of_objects $input]
    set root [clock_net_root $parent]
    set windows {}
    foreach corner $corners {
      lappend windows [list [clock_arrival $pin $corner] [clock_arrival $input $corner] \
        [sram_bank_offset $pin $bank $corner]]
    }
    set driver_inst [$block findInst [get_full_name $driver]]
    lassign [$driver_inst getLocation] x y
    set best {}
    set best_score [window_score [lmap window $windows {lindex $window 2}] $margin $limit]
    set seen [dict create]
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]] || [$inst getName] eq [get_full_name $driver]} {
        continue
      }
      lassign [$inst getLocation] ix iy
      if {abs($ix - $x) + abs($iy - $y) > $reach_dbu} {
        continue
      }
      set buffer_input [get_pins [$inst getName]/A]
      set moves [list input [get_nets -of_objects $buffer_input] $buffer_input]
      set leaf [get_nets -of_objects [get_pins [$inst getName]/X]]
      set registers [lsearch -all -inline -not -exact [lmap load [get_pins -of_objects $leaf -filter "direction == input"] {
        expr {[get_property $load is_register_clock] ? $load : ""}
      }] {}]
      if {[llength $registers] > 0} {
        lappend moves leaf $leaf $registers
      }
      foreach {kind net loads} $moves {
        set name [get_full_name $net]
        if {[dict exists $seen $kind,$name] || $name eq [get_full_name $parent] || $name eq [get_full_name $own_net]} {
          continue
        }
        dict set seen $kind,$name 1
        if {[clock_net_root $net] ne $root} {
          continue
        }
        set moved {}
        foreach corner $corners window $windows {
          lassign $window pin_time input_time offset
          if {$kind eq "input"} {
            set shift [expr {[clock_arrival $loads $corner] - $input_time}]
          } else {
            set shift [expr {[mean [lmap load $loads {clock_arrival $load $corner}]] - $pin_time}]
          }
          lappend moved [expr {$offset - $shift}]
        }
        set score [window_score $moved $margin $limit]
        if {$score > $best_score} {
          set best [list $kind $name]
          set best_score $score
        }
      }
    }
    if {$best eq "" || $best_score < 0.0} {
      puts [format "clock: no clock net within %.0f um sets %s inside its window" $reach [get_full_name $pin]]
      continue
    }
    lassign $best kind name
    if {$kind eq "input"} {
      set iterm [$driver_inst findITerm [get_property $input lib_pin_name]]
      $iterm disconnect
      $iterm connect [$block findNet $name]
      lappend changed [get_full_name $parent] $name
      puts [format "clock: %s of %s takes its input from %s, %+.3f ns inside the window" \
        [get_full_name $driver] [get_full_name $pin] $name $best_score]
    } else {
      set macro [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      set iterm [$macro findITerm [get_property $pin lib_pin_name]]
      set own_name [get_full_name $own_net]
      $iterm disconnect
      $iterm connect [$block findNet $name]
      lappend changed [get_full_name $parent] $name
      set own [$block findNet $own_name]
      if {[llength [$own getITerms]] == 1} {
        odb::dbInst_destroy $driver_inst
        odb::dbNet_destroy $own
      }
      puts [format "clock: %s joins %s, %+.3f ns inside the window" [get_full_name $pin] $name $best_score]
    }
  }
  return [lsort -unique $changed]
}

# How far inside the window a bank offset stands at the worst corner, for
# a list of offsets by corner
proc window_score {offsets margin limit} {
  set score {}
  foreach offset $offsets {
    lappend score [expr {$offset - $margin}] [expr {$limit - $margin - $offset}]
  }
  return [tcl::mathfunc::min {*}$score]
}

# Each SRAM read clock pin in one corner: its arrival, and the earliest, mean
# and latest arrival of its capture bank less it
proc sram_bank_windows {sram_pins corner} {
  set rows {}
  foreach pin $sram_pins {
    set bank [sram_read_bank $pin]
    if {[llength $bank] == 0} {
      continue
    }
    set time [clock_arrival $pin $corner]
    set times [lmap register $bank {expr {[clock_arrival $register $corner] - $time}}]
    lappend rows [list $pin $time [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] [llength $bank]]
  }
  return $rows
}

# ----------------------------------------------------------------------------
# Partition latency from its timing view
# ----------------------------------------------------------------------------

# A partition's view gives the latency from its clock pin to its earliest and
# latest sink (min_ and max_clock_tree_path), as a table over the slew at the
# pin. Returns {min {slews delays} max {slews delays}} for the rising edge.
proc view_clock_tables {lib_file pin_name} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel

  set templates [dict create]
  foreach {match name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    stage_failed "no pin $pin_name in $lib_file"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set pin_text [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]

  set tables [dict create]
  foreach side {min max} {
    set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*.\\s*values\\(\"(\[^\"\]*)\"\\)"
    if {![regexp $pattern $pin_text match template values]} {
      stage_failed "no ${side}_clock_tree_path at $pin_name in $lib_file"
    }
    set delays [split $values ,]
    if {$template eq "scalar"} {
      set slews {0}
    } else {
      set slews [dict get $templates $template]
    }
    dict set tables $side [list $slews $delays]
  }
  return $tables
}

# Linear interpolation in one table, held flat beyond its ends
proc table_value {table slew} {
  lassign $table slews delays
  if {[llength $slews] == 1 || $slew <= [lindex $slews 0]} {
    return [lindex $delays 0]
  }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set high [lindex $slews $i]
    if {$slew <= $high} {
      set low [lindex $slews [expr {$i - 1}]]
      set fraction [expr {($slew - $low) / ($high - $low)}]
      set first [lindex $delays [expr {$i - 1}]]
      return [expr {$first + $fraction * ([lindex $delays $i] - $first)}]
    }
  }
  return [lindex $delays end]
}

# Earliest and latest sink behind a partition's clock pin in one corner, in
# ns after the pin. The view of each corner is that corner's Liberty file of
# the partition among the stage's libraries. The pin's slew is the late one
# at the slow corner and the early one at the fast corner.
proc partition_latency {pin corner} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![info exists ::view_tables($master,$corner)]} {
    set found {}
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      if {[string match "${master}_*.lib" [file tail $lib]]} {
        set found $lib
      }
    }
    if {$found eq ""} {
      stage_failed "no $corner view of $master among the libraries"
    }
    set ::view_tables($master,$corner) [view_clock_tables $found [get_property $pin name]]
  }
  set slew [get_property $pin [expr {$corner eq "fast" ? "slew_min_rise" : "slew_max_rise"}]]
  set tables $::view_tables($master,$corner)
  return [list [table_value [dict get $tables min] $slew] [table_value [dict get $tables max] $slew]]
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

# Writes arrivals by class and corner, the skew over flops, SRAM pins and the
# sinks inside partitions together, and each SRAM clock pin against its own
# registers. A partition's sinks are its pin's arrival plus the latency range
# of its view. Returns a dict of the figures that the stage checks, per
# corner: skew, latency, the largest SRAM offset, the spread of arrivals over
# the partition pins, and the mean of the level's own flops less the mean of
# the partitions' sinks.
proc report_clock_arrivals {file} {
  set sinks [clock_sinks]
  set report [open $file w]
  set figures [dict create]

  foreach corner $::timing_corners {
    set arrivals [dict create]
    dict for {class pins} $sinks {
      dict set arrivals $class [lmap pin $pins {clock_arrival $pin $corner}]
    }
    set early {}
    set middle {}
    set late {}
    foreach pin [dict get $sinks partitions] time [dict get $arrivals partitions] {
      lassign [partition_latency $pin $corner] inside_min inside_max
      lappend early  [expr {$time + $inside_min}]
      lappend middle [expr {$time + ($inside_min + $inside_max) / 2.0}]
      lappend late   [expr {$time + $inside_max}]
    }

    puts $report "Corner $corner"
    puts $report [format "  %-18s %6s %9s %9s %9s %9s" class sinks "min ns" "mean ns" "max ns" "span ns"]
    dict for {class times} $arrivals {
      if {[llength $times] == 0} {
        continue
      }
      set low  [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $report [format "  %-18s %6d %9.3f %9.3f %9.3f %9.3f" $class [llength $times] $low [mean $times] $high [expr {$high - $low}]]
    }
    if {[llength $middle] > 0} {
      set low  [tcl::mathfunc::min {*}$early]
      set high [tcl::mathfunc::max {*}$late]
      puts $report [format "  %-18s %6d %9.3f %9.3f %9.3f %9.3f" "partition sinks" [llength $middle] $low [mean $middle] $high [expr {$high - $low}]]
    }

    set all [concat [dict get $arrivals flops] [dict get $arrivals srams] $early $late]
    set skew    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    set latency [tcl::mathfunc::max {*}$all]
    set arm_spread 0.0
    set partition_offset 0.0
    puts $report [format "  %-34s %9.3f ns" "skew, all sinks of all levels" $skew]
    puts $report [format "  %-34s %9.3f ns" "insertion delay, largest" $latency]
    if {[llength $middle] > 0} {
      set pins [dict get $arrivals partitions]
      set arm_spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
      set partition_offset [expr {[mean [dict get $arrivals flops]] - [mean $middle]}]
      puts $report [format "  %-34s %9.3f ns" "spread over partition pins" $arm_spread]
      puts $report [format "  %-34s %+9.3f ns" "own flops less partition sinks" $partition_offset]
      puts $report ""
      puts $report [format "  %-34s %9s %9s %9s" "partition clock pin" "pin ns" "first ns" "last ns"]
      foreach pin [dict get $sinks partitions] time $pins first $early last $late {
        puts $report [format "  %-34s %9.3f %9.3f %9.3f" [get_full_name $pin] $time $first $last]
      }
    }
    puts $report ""

    # A read port's pin is held to its capture bank, a write port's pin to
    # the mean of the registers that drive it.
    set worst_offset 0.0
    set bank_offsets {}
    if {[llength [dict get $sinks srams]] > 0} {
      set windows [sram_bank_windows [dict get $sinks srams] $corner]
      set read_pins [lmap row $windows {get_full_name [lindex $row 0]}]
      puts $report [format "  %-34s %9s %9s %9s" "SRAM clock pin" "pin ns" "regs ns" "offset"]
      foreach row [sram_clock_offsets [dict get $sinks srams] $corner] {
        lassign $row pin time own offset count
        if {$count == 0} {
          puts $report [format "  %-34s %9.3f %9s" [get_full_name $pin] $time "none"]
          continue
        }
        if {[get_full_name $pin] ni $read_pins && abs($offset) > abs($worst_offset)} {
          set worst_offset $offset
        }
        puts $report [format "  %-34s %9.3f %9.3f %+9.3f  (%d registers)" [get_full_name $pin] $time $own $offset $count]
      }
      puts $report ""
      puts $report [format "  %-34s %9s %9s %9s %9s" "SRAM read clock pin" "pin ns" "earliest" "offset" "latest"]
      foreach row $windows {
        lassign $row pin time earliest offset latest count
        lappend bank_offsets $offset
        puts $report [format "  %-34s %9.3f %+9.3f %+9.3f %+9.3f  (%d registers)" [get_full_name $pin] $time $earliest $offset $latest $count]
      }
      puts $report "  capture bank arrivals less the pin's; the offset is the bank's mean"
      puts $report ""
    }
    set bank_lead [expr {[llength $bank_offsets] > 0 ? [tcl::mathfunc::min {*}$bank_offsets] : 0.0}]
    set bank_lag  [expr {[llength $bank_offsets] > 0 ? [tcl::mathfunc::max {*}$bank_offsets] : 0.0}]
    dict set figures $corner [dict create skew $skew latency $latency sram_offset $worst_offset \
      bank_lead $bank_lead bank_lag $bank_lag arm_spread $arm_spread partition_offset $partition_offset]
  }
  close $report
  return $figures
}

# One line of clock figures for each corner, for the stage's log
proc print_clock_figures {figures} {
  foreach corner $::timing_corners {
    dict with figures $corner {
      set line [format "clock %s: skew %.3f ns, insertion %.3f ns" $corner $skew $latency]
      if {[llength [dict get [clock_sinks] srams]] > 0} {
        append line [format ", SRAM offset %+.3f ns, capture bank offsets %+.3f to %+.3f ns" \
          $sram_offset $bank_lead $bank_lag]
      }
      if {[llength [dict get [clock_sinks] partitions]] > 0} {
        append line [format ", partition pins spread %.3f ns, own registers %+.3f ns from partitions" $arm_spread $partition_offset]
      }
      puts $line
    }
  }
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
