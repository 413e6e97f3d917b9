# ============================================================================
# budgets.tcl : partition port budgets against the routed top
# ============================================================================

# BUDGET_STEP picks one of four sessions: layout (positions in the top's
# database), top (both levels flat, one mode and corner), partition (the
# partition alone with its own constraints) and table (the figures joined).

set step        $::env(BUDGET_STEP)
set data_file   [expr {[info exists ::env(BUDGET_DATA)] ? $::env(BUDGET_DATA) : ""}]
set instances   {u_group0 u_group1 u_group2 u_group3}
set clock_name  clk
set macro_cells RM_IHPSG13_*

proc budget_failed {message} {
  puts "BUDGETS FAIL $message"
  exit 1
}

# Path groups of the partition's pins, with the direction of their ports
set path_groups {
  bc_*     input  {bc_*}
  cfg_*    input  {cfg_*}
  rst_n    input  {rst_n}
  pw_ready input  {pw_ready}
  pw_valid output {pw_valid}
  pw_data  output {pw_data[*]}
  scan_in  input  {scan_in[*]}
  scan_out output {scan_out[*]}
}

# Pin groups of the load and slew check, which takes every signal port
set condition_groups {
  clk       input  {clk}
  rst_n     input  {rst_n}
  scan_en   input  {scan_en}
  test_mode input  {test_mode}
  bc_*      input  {bc_*}
  cfg_*     input  {cfg_*}
  pw_ready  input  {pw_ready}
  scan_in   input  {scan_in[*]}
  pw_valid  output {pw_valid}
  pw_data   output {pw_data[*]}
  scan_out  output {scan_out[*]}
}

# Port patterns take brackets as bus bits, not as sets of characters.
proc matches {pattern name} {
  return [string match [string map {[ \\[ ] \\]} $pattern] $name]
}

proc write_records {records} {
  set channel [open $::data_file w]
  foreach record $records {
    puts $channel $record
  }
  close $channel
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Early and late arrival of the rising clock edge at a register clock pin
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set head "($::clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

# Mean of the midpoints of early and late arrival over the flops of one
# instance, or of the level's own cells for an empty prefix. Macros and
# clock gates are no flops.
proc mean_arrival {prefix} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [string range $name 0 [expr {[string last / $name] - 1}]]
    if {$prefix eq "" ? [string first / $cell] >= 0 : ![string match $prefix/* $cell]} {
      continue
    }
    if {[string match $::macro_cells [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set times [clock_arrival $pin]
    if {[llength $times] == 0} {
      continue
    }
    set total [expr {$total + ([lindex $times 0] + [lindex $times 1]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    budget_failed "no flop clocked by $::clock_name under '$prefix'"
  }
  return [list [expr {$total / $count}] $count]
}

# The four early:late or min:max figures of a report on one pin, rise then
# fall, "---" where an edge has none; empty if the pin has no figure at all
proc pin_figures {command pin} {
  if {[catch {with_output_to_variable text [list $command -digits 4 $pin]}]} {
    return {}
  }
  set pattern "\\($::clock_name \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
  if {![regexp $pattern $text -> rise_low rise_high fall_low fall_high]} {
    if {[string trim $text] eq ""} {
      return {}
    }
    budget_failed "$command $pin: can't read '[string trim $text]'"
  }
  foreach value [list $rise_low $rise_high $fall_low $fall_high] {
    if {$value ne "---" && ![string is double -strict $value]} {
      budget_failed "$command $pin: can't read '$value'"
    }
  }
  return [list $rise_low $rise_high $fall_low $fall_high]
}

# Total capacitance of a net with its pins and, where the levels are read
# flat, with the wires of both levels
proc net_load {net} {
  with_output_to_variable text [list report_net -digits 6 [get_full_name $net]]
  if {![regexp {Total capacitance: (\S+)} $text -> range] || ![string is double -strict [set load [lindex [split $range -] end]]]} {
    budget_failed "report_net [get_full_name $net]: no total capacitance"
  }
  return $load
}

# Worst slew, rise or fall, at the cells on a net, or none without a cell.
# The timer gives a net held constant by the mode no real slew, so such a
# net is reported as constant.
proc receiver_slew {net} {
  set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $pins] > 0 && [llength [lsearch -all -inline -not -regexp [lmap pin $pins {sta::pin_sim_logic_value $pin}] {^[01]$}]] == 0} {
    return constant
  }
  set worst none
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      budget_failed "slew at [get_full_name $pin]: can't read '$slew'"
    }
    if {$worst eq "none" || $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Group and direction of a partition port in the load and slew check
proc condition_group {port direction} {
  set found {}
  foreach {group group_direction patterns} $::condition_groups {
    foreach pattern $patterns {
      if {[matches $pattern $port]} {
        lappend found $group $group_direction
      }
    }
  }
  if {[llength $found] != 2} {
    budget_failed "port $port falls in [expr {[llength $found] / 2}] pin groups of the load and slew check"
  }
  if {[lindex $found 1] ne $direction} {
    budget_failed "port $port is an $direction, and its group [lindex $found 0] holds [lindex $found 1]s"
  }
  return [lindex $found 0]
}

proc pick {function values} {
  set numbers [lsearch -all -inline -not -exact $values ---]
  if {[llength $numbers] == 0} {
    return ---
  }
  return [tcl::mathfunc::$function {*}$numbers]
}

# Budgets, uncertainties and output loads as the timer holds them, from its
# own SDC
proc constraint_figures {} {
  set file [file join [file dirname $::data_file] [file rootname [file tail $::data_file]].sdc]
  write_sdc -no_timestamp $file
  set delays {}
  set uncertainty {}
  set loads {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) } $line -> side value]} {
      dict set uncertainty $side $value
    }

    # Pin and wire loads add up. A load by corner or by min and max is not
    # expected, so every other form stops the run.
    if {[string match set_load* $line]} {
      if {![regexp {^set_load -(pin|wire)_load (\S+) \[get_ports \{([^\}]+)\}\]$} $line -> - value port]
          || ![string is double -strict $value]} {
        budget_failed "can't read '$line' in $file"
      }
      dict set loads $port [expr {([dict exists $loads $port] ? [dict get $loads $port] : 0.0) + $value}]
      continue
    }

    if {![regexp {^set_(input|output)_delay (\S+) .*\[get_ports \{([^\}]+)\}\]$} $line -> kind value port]} {
      continue
    }
    foreach side {min max} {
      if {[string first "-$side " $line] < 0 && ([string first "-min " $line] >= 0 || [string first "-max " $line] >= 0)} {
        continue
      }
      set key [list $port $side]
      if {![dict exists $delays $key]} {
        dict set delays $key $value
      } elseif {$side eq "max"} {
        dict set delays $key [expr {max([dict get $delays $key], $value)}]
      } else {
        dict set delays $key [expr {min([dict get $delays $key], $value)}]
      }
    }
  }
  close $channel
  foreach side {setup hold} {
    if {![dict exists $uncertainty $side]} {
      budget_failed "no $side uncertainty on $::clock_name in $file"
    }
  }
  return [list $delays $uncertainty $loads]
}

# ============================================================================
# Layout: partitions, pins, cells and routed lengths of the top
# ============================================================================

if {$step eq "layout"} {
  read_db $::env(BUDGET_TOP_DB)
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set records {}

  set box [$block getDieArea]
  lappend records [list die [microns [$box xMax]] [microns [$box yMax]]]

  foreach name $instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      budget_failed "the top has no instance $name"
    }
    set box [$inst getBBox]
    lappend records [list partition $name [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      set length 0.0
      if {[$net getWire] ne "NULL"} {
        set length [microns [[$net getWire] getLength]]
      }
      set drivers {}
      set loads {}
      foreach other [$net getITerms] {
        if {[[$other getInst] getName] eq $name} {
          continue
        }
        set cell [string map {\\ {}} [[$other getInst] getName]]
        if {[$other isOutputSignal]} {
          lappend drivers $cell
        } else {
          lappend loads $cell
        }
      }
      foreach bterm [$net getBTerms] {
        lappend [expr {[$bterm getIoType] eq "OUTPUT" ? "loads" : "drivers"}] port:[$bterm getName]
      }
      lappend records [list pin $name [[$iterm getMTerm] getName] \
        [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
        $length $drivers $loads]
    }
  }

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend records [list cell [string map {\\ {}} [$inst getName]] \
      [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
      [[$inst getMaster] getName]]
  }
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    lappend records [list port [$bterm getName] \
      [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }

  write_records $records
  puts "budgets layout: [llength $records] records from $::env(BUDGET_TOP_DB)"
  exit 0
}

# ============================================================================
# Top: both levels flat, the part of each path outside the partition's pins
# ============================================================================

if {$step eq "top"} {
  source [file join [file dirname [info script]] timing_design.tcl]
  if {[llength $unannotated] > 0} {
    budget_failed "[llength $unannotated] drivers without parasitics, first [lindex $unannotated 0]"
  }
  if {!$::clock_tree_built} {
    budget_failed "the budgets count from the clock tree's mean arrival, and the stages read have no tree"
  }
  lassign [constraint_figures] - uncertainty
  set period [get_property [get_clocks $clock_name] period]
  set setup_uncertainty [dict get $uncertainty setup]
  set hold_uncertainty  [dict get $uncertainty hold]
  set records [list [list clock $period $setup_uncertainty $hold_uncertainty]]

  lassign [mean_arrival ""] top_mean top_count
  lappend records [list mean $top $top_mean $top_count]

  foreach instance $instances {
    lassign [mean_arrival $instance] mean count
    lappend records [list mean $instance $mean $count]

    foreach {group direction patterns} $path_groups {
      foreach pin [get_pins -quiet [lmap pattern $patterns {string cat $instance/ $pattern}]] {
        set name [get_full_name $pin]
        set port [string range $name [string length $instance/] end]
        set slacks [pin_figures report_slack $name]
        set setup_slack [expr {[llength $slacks] ? [pick min [list [lindex $slacks 1] [lindex $slacks 3]]] : "---"}]
        set hold_slack  [expr {[llength $slacks] ? [pick min [list [lindex $slacks 0] [lindex $slacks 2]]] : "---"}]

        # An input counts from the arrival at its pin, an output up to the
        # time required there, less the uncertainty that the partition applies.
        if {$direction eq "input"} {
          set figures [pin_figures report_arrival $name]
          set late  [expr {[llength $figures] ? [pick max [list [lindex $figures 1] [lindex $figures 3]]] : "---"}]
          set early [expr {[llength $figures] ? [pick min [list [lindex $figures 0] [lindex $figures 2]]] : "---"}]
          set top_max [expr {$late  eq "---" ? "---" : $late - $mean}]
          set top_min [expr {$early eq "---" ? "---" : $early - $mean}]
        } else {
          set figures [pin_figures report_required $name]
          set latest   [expr {[llength $figures] ? [pick min [list [lindex $figures 1] [lindex $figures 3]]] : "---"}]
          set earliest [expr {[llength $figures] ? [pick max [list [lindex $figures 0] [lindex $figures 2]]] : "---"}]
          set top_max [expr {$latest   eq "---" ? "---" : $mean + $period - $setup_uncertainty - $latest}]
          set top_min [expr {$earliest eq "---" ? "---" : $mean + $hold_uncertainty - $earliest}]
        }

        if {($top_max ne "---" && $setup_slack eq "---") || ($top_min ne "---" && $hold_slack eq "---")} {
          budget_failed "$name has a path but no slack"
        }

        # A pin without a figure must be tied off on the top's side.
        set tied 0
        if {$top_max eq "---" && $top_min eq "---"} {
          foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
            if {[regexp {/L_(HI|LO)$} [get_full_name $other]]} {
              set tied 1
            }
          }
          if {!$tied} {
            budget_failed "$name has no clocked path on the top's side"
          }
        }

        # The top register or port at the far end of the worst path, and the
        # offset of its clock from the copy's mean
        set register {}
        set register_offset ---
        set stages {}
        if {$top_max ne "---"} {
          set path [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
          if {$path eq ""} {
            budget_failed "$name has an arrival but no path"
          }
          set far [get_full_name [get_property $path [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]]
          set slash [string last / $far]
          if {$slash < 0} {
            set register port:$far
          } else {
            set register [string range $far 0 [expr {$slash - 1}]]
            set clock_pin [get_pins -quiet $register/CLK]
            if {[llength $clock_pin] == 1} {
              set times [clock_arrival $clock_pin]
              if {[llength $times] == 2} {
                set register_offset [expr {([lindex $times 0] + [lindex $times 1]) / 2.0 - $mean}]
              }
            }
          }

          # Cells of the top between that end and the pin
          set seen {}
          foreach point [get_property $path points] {
            set point_name [get_full_name [get_property $point pin]]
            set point_slash [string last / $point_name]
            set cell [string range $point_name 0 [expr {$point_slash - 1}]]
            if {$point_slash < 0 || [string first / $cell] >= 0 || $cell eq $register || $cell in $seen} {
              continue
            }
            lappend seen $cell
            lappend stages [get_property [get_cells $cell] ref_name]
          }
        }
        lappend records [list pin $instance $group $port $direction $top_max $top_min $setup_slack $hold_slack \
          $tied $register $register_offset $stages]
      }
    }

    # Loads and slews at every signal pin. The partition's own net behind a
    # pin is found by the port's name, which the partition's session holds
    # to be the name of the port's net.
    foreach pin [get_pins $instance/*] {
      set name      [get_full_name $pin]
      set port      [string range $name [string length $instance/] end]
      set direction [get_property $pin direction]
      set group     [condition_group $port $direction]
      set inner     [get_nets -quiet $name]
      if {[llength $inner] != 1} {
        budget_failed "$instance has no net $port behind its pin"
      }

      # The flat net holds both levels' wires and pins. The table takes the
      # partition's own share off, as its session measures it.
      if {$direction eq "output"} {
        lappend records [list condition $instance $group $port output load [net_load $inner]]
        continue
      }

      set outer [get_nets -quiet -of_objects $pin]
      if {[llength $outer] != 1} {
        budget_failed "$name has no net on the top's side"
      }
      set slew [receiver_slew $inner]
      foreach other [get_pins -quiet -of_objects $outer] {
        if {[regexp {/L_(HI|LO)$} [get_full_name $other]]} {
          set slew tied
        }
      }
      lappend records [list condition $instance $group $port input slew $slew]
    }
  }

  # The top's own ports, against their budgets and bounds
  foreach {label side patterns} {
    sample_in  -from {sample_valid sample_data[*]}
    sample_out -to   {sample_ready}
    map_out    -to   {map_valid map_data[*] map_last}
    map_in     -from {map_ready}
    reg_in     -from {reg_req reg_write reg_addr[*] reg_wdata[*]}
    reg_out    -to   {reg_ack reg_rdata[*]}
    rst_n      -from {rst_n}
  } {
    set figures {}
    foreach delay {max min} {
      set worst ---
      foreach path [find_timing_paths $side [get_ports $patterns] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "---" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend figures $worst
    }
    lappend records [list port $label {*}$figures]
  }

  write_records $records
  puts "budgets top $::env(BUDGET_MODE) $::env(TIMING_CORNER): [llength [lsearch -all -index 0 $records pin]] pins"
  exit 0
}

# ============================================================================
# Partition: its own timing against the budgets in its constraints
# ============================================================================

if {$step eq "partition"} {
  source [file join [file dirname [info script]] timing_design.tcl]
  if {[llength $unannotated] > 0} {
    budget_failed "[llength $unannotated] drivers without parasitics, first [lindex $unannotated 0]"
  }
  if {!$::clock_tree_built} {
    budget_failed "the budgets count from the clock tree's mean arrival, and the stage read has no tree"
  }
  lassign [constraint_figures] delays uncertainty loads
  lassign [mean_arrival ""] mean count
  set records [list [list mean $top $mean $count]]

  # Loads and slews at every signal port. An input is driven by the cell of
  # the constraints, and an output carries their load beyond the port, so
  # the partition's own share of an output net is its load less that.
  foreach port [concat [all_inputs] [all_outputs]] {
    set name      [get_full_name $port]
    set direction [get_property $port direction]
    set group     [condition_group $name $direction]
    set net       [get_nets -quiet -of_objects $port]
    if {[llength $net] != 1 || [get_full_name $net] ne $name} {
      budget_failed "port $name is on net '[join [lmap item $net {get_full_name $item}]]', and the top's session looks for $name"
    }
    if {$direction eq "input"} {
      lappend records [list condition $group $name input slew [receiver_slew $net]]
      continue
    }
    if {![dict exists $loads $name]} {
      budget_failed "the constraints give output $name no load"
    }
    set limit [dict get $loads $name]
    set own   [expr {[net_load $net] - $limit}]
    if {$own < 0.0} {
      budget_failed "output $name carries [net_load $net] pF in all, less than its set load of $limit pF"
    }
    lappend records [list condition $group $name output load $limit $own]
  }

  foreach {group direction patterns} $path_groups {
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} {
      budget_failed "$top has no port $patterns"
    }
    foreach port $ports {
      set name [get_full_name $port]
      set budget_max [expr {[dict exists $delays [list $name max]] ? [dict get $delays [list $name max]] : "---"}]
      set budget_min [expr {[dict exists $delays [list $name min]] ? [dict get $delays [list $name min]] : "---"}]
      lappend records [list budget $group $name $budget_max $budget_min]
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      set worst {}
      foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
          set point [get_property $path [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]
          set worst [list $slack [get_full_name $point] [get_full_name [get_property $path endpoint]]]
        }
      }
      if {[llength $worst] == 0} {
        budget_failed "$top: no $delay path $side $patterns"
      }
      lappend records [list slack $group $delay {*}$worst]
    }
  }

  write_records $records
  puts "budgets partition $::env(BUDGET_MODE) $::env(TIMING_CORNER): mean clock arrival [format %.3f $mean] ns"
  exit 0
}

# ============================================================================
# Table: both sides of every path group, mode and corner
# ============================================================================

if {$step ne "table"} {
  budget_failed "unknown step '$step'"
}

set folder  $::env(BUDGET_FOLDER)
set modes   $::env(BUDGET_MODES)
set corners $::env(BUDGET_CORNERS)
set run     $::env(BUDGET_RUN)

proc read_records {file} {
  if {![file exists $file]} {
    budget_failed "missing $file"
  }
  set channel [open $file]
  set records {}
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[catch {llength $line}]} {
      budget_failed "can't read '$line' in $file"
    }
    lappend records $line
  }
  close $channel
  if {[llength $records] == 0} {
    budget_failed "$file is empty"
  }
  return $records
}

proc number {value what} {
  if {![string is double -strict $value]} {
    budget_failed "$what: '$value' is no number"
  }
  return $value
}

proc signed {value} {
  if {$value eq "---"} {
    return "-"
  }
  return [format %+.3f $value]
}

proc plain {value} {
  if {$value eq "---"} {
    return "-"
  }
  return [format %.3f $value]
}

# Positions
set cells {}
set masters {}
set ports {}
set partitions {}
set pin_places {}
foreach record [read_records $folder/layout.txt] {
  switch [lindex $record 0] {
    die       { lassign $record - die_width die_height }
    partition { dict set partitions [lindex $record 1] [lrange $record 2 end] }
    pin       { dict set pin_places [lindex $record 1] [lindex $record 2] [lrange $record 3 end] }
    cell      {
      dict set cells [lindex $record 1] [lrange $record 2 3]
      dict set masters [lindex $record 1] [lindex $record 4]
    }
    port      { dict set ports [lindex $record 1] [lrange $record 2 3] }
    default   { budget_failed "can't read '$record' in layout.txt" }
  }
}
foreach instance $instances {
  if {![dict exists $partitions $instance]} {
    budget_failed "layout.txt has no partition $instance"
  }
}

proc place_of {name} {
  if {[string match port:* $name]} {
    set name [string range $name 5 end]
    if {[dict exists $::ports $name]} {
      return [dict get $::ports $name]
    }
  } elseif {[dict exists $::cells $name]} {
    return [dict get $::cells $name]
  }
  budget_failed "layout.txt has no place for $name"
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Cells of the top by pattern, their bounding box and count; a tie cell
# takes the name of the register it feeds and is left out
proc cell_box {pattern} {
  set found {}
  dict for {name place} $::cells {
    if {[string match $pattern $name] && ![string match sg13g2_tie* [dict get $::masters $name]]} {
      lappend found $place
    }
  }
  if {[llength $found] == 0} {
    budget_failed "no cell of the top matches $pattern"
  }
  set xs [lmap place $found {lindex $place 0}]
  set ys [lmap place $found {lindex $place 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] [llength $found]]
}

# Both sides of every group
set rows {}
set means {}
set places {}
set alone_conditions {}
set top_conditions {}
set port_slacks {}
foreach mode $modes {
  foreach corner $corners {
    set top_records       [read_records $folder/top_${mode}_$corner.txt]
    set partition_records [read_records $folder/partition_${mode}_$corner.txt]

    set budgets {}
    set partition_slacks {}
    foreach record $partition_records {
      switch [lindex $record 0] {
        mean   { dict set means $corner partition [lrange $record 2 3] }
        budget    { dict set budgets [lindex $record 2] [lrange $record 3 4] }
        slack     { dict set partition_slacks [lindex $record 1] [lindex $record 2] [lrange $record 3 end] }
        condition { dict set alone_conditions $mode $corner [lindex $record 2] [lrange $record 1 end] }
        default   { budget_failed "can't read '$record' in partition_${mode}_$corner.txt" }
      }
    }

    set pins {}
    foreach record $top_records {
      switch [lindex $record 0] {
        clock { lassign $record - period }
        port  { dict set port_slacks $mode $corner [lindex $record 1] [lrange $record 2 3] }
        mean  {
          dict set means $corner [lindex $record 1] [lrange $record 2 3]
          if {[lindex $record 1] ni $instances} {
            set top_level [lindex $record 1]
          }
        }
        pin       { lappend pins [lrange $record 1 end] }
        condition { dict lappend top_conditions [list $mode $corner] [lrange $record 1 end] }
        default   { budget_failed "can't read '$record' in top_${mode}_$corner.txt" }
      }
    }
    if {![info exists period]} {
      budget_failed "top_${mode}_$corner.txt has no clock record"
    }

    foreach {group direction patterns} $path_groups {
      foreach delay {max min} {
        if {![dict exists $partition_slacks $group $delay]} {
          budget_failed "partition_${mode}_$corner.txt has no $delay slack of $group"
        }
        lassign [dict get $partition_slacks $group $delay] partition_slack partition_port
        number $partition_slack "partition $group $delay slack, $mode $corner"

        # Worst top slack over the timed pins of all four copies
        set worst {}
        set group_budgets {}
        set timed {}
        set tied 0
        foreach pin $pins {
          lassign $pin instance pin_group port pin_direction top_max top_min setup_slack hold_slack is_tied register offset
          if {$pin_group ne $group} {
            continue
          }
          if {$is_tied} {
            incr tied
            continue
          }
          set top_delay [expr {$delay eq "max" ? $top_max : $top_min}]
          set flat      [expr {$delay eq "max" ? $setup_slack : $hold_slack}]
          if {$top_delay eq "---"} {
            continue
          }
          number $top_delay "$instance/$port top delay, $mode $corner"
          if {![dict exists $budgets $port]} {
            budget_failed "the partition's constraints give $port no budget in $mode"
          }
          set budget [lindex [dict get $budgets $port] [expr {$delay eq "max" ? 0 : 1}]]
          number $budget "$port $delay budget, $mode"
          lappend group_budgets $budget
          dict set timed $instance 1
          set top_slack [expr {$delay eq "max" ? $budget - $top_delay : $top_delay - $budget}]
          if {[llength $worst] == 0 || $top_slack < [lindex $worst 0]} {
            set worst [list $top_slack $top_delay $budget $instance $port $register $offset [lindex $pin 11]]
          }
        }
        foreach instance $instances {
          if {![dict exists $timed $instance]} {
            budget_failed "$group finds no $delay path on the top's side of $instance in $mode at $corner"
          }
        }
        lassign $worst top_slack top_delay budget instance port register offset stages
        set flat_worst {}
        foreach pin $pins {
          lassign $pin pin_instance pin_group - - - - setup_slack hold_slack
          set flat [expr {$delay eq "max" ? $setup_slack : $hold_slack}]
          if {$pin_group eq $group && $flat ne "---" && ([llength $flat_worst] == 0 || $flat < $flat_worst)} {
            set flat_worst $flat
          }
        }
        set budget_low  [tcl::mathfunc::min {*}$group_budgets]
        set budget_high [tcl::mathfunc::max {*}$group_budgets]
        set budget [format %.3f $budget_low]
        if {$budget_low != $budget_high} {
          set budget [format %.3f..%.3f $budget_low $budget_high]
        }
        lappend rows [dict create group $group mode $mode corner $corner delay $delay budget $budget \
          top_delay $top_delay top_slack $top_slack partition_slack $partition_slack partition_port $partition_port \
          flat [expr {$flat_worst eq "" ? "---" : $flat_worst}] instance $instance port $port register $register \
          offset $offset tied $tied]

        if {$mode eq [lindex $modes 0] && $corner eq [lindex $corners 0] && $delay eq "max" && ![dict exists $places $group]} {
          dict set places $group [list $instance $port $register $stages]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Loads and slews against the partition's
# ----------------------------------------------------------------------------

# Every pin of every copy is held to the same port of the partition alone,
# in the same mode and corner. A load is the top's own, the flat net less
# the partition's share. A slew is taken at the partition's cells behind the
# pin in both sessions, because the flat reading has no timing point at the
# pin itself.
set group_order {}
foreach {group direction patterns} $condition_groups {
  lappend group_order $group
}
set pin_rows {}
foreach mode $modes {
  foreach corner $corners {
    set place "$mode, $corner"
    if {![dict exists $alone_conditions $mode $corner] || ![dict exists $top_conditions [list $mode $corner]]} {
      budget_failed "no loads or slews for $place"
    }
    set alone [dict get $alone_conditions $mode $corner]
    set keyed {}
    set seen {}
    foreach record [dict get $top_conditions [list $mode $corner]] {
      if {[llength $record] != 6} {
        budget_failed "can't read condition '$record' of the top, $place"
      }
      lassign $record instance group port direction measure value
      if {![dict exists $alone $port]} {
        budget_failed "$instance/$port has no port in the partition's session, $place"
      }
      set partition_record [dict get $alone $port]
      lassign $partition_record partition_group - partition_direction partition_measure partition_value own
      if {[llength $partition_record] != ($partition_direction eq "output" ? 6 : 5)} {
        budget_failed "can't read condition '$partition_record' of the partition, $place"
      }
      if {[list $partition_group $partition_direction $partition_measure] ne [list $group $direction $measure]} {
        budget_failed "$instance/$port is '$group $direction $measure' in the top and '$partition_record' alone"
      }
      if {[dict exists $seen $instance $port]} {
        budget_failed "$instance/$port read twice, $place"
      }
      dict set seen $instance $port 1

      set figure ---
      set limit  ---
      set margin ---
      if {$value in {tied constant}} {
        set status $value
      } elseif {$value eq "none" && $partition_value eq "none"} {
        set status unloaded
      } else {
        set figure [number $value "$measure at $instance/$port, $place"]
        set limit  [number $partition_value "$measure at $port alone, $place"]
        if {$measure eq "load"} {
          set figure [expr {$figure - [number $own "own load of $port, $place"]}]
        }
        set margin [expr {$limit - $figure}]
        set status [expr {$margin < 0.0 ? "over" : "within"}]
      }
      set key [format "%d %02d %s" [lsearch -exact $instances $instance] [lsearch -exact $group_order $group] $port]
      lappend keyed [list $key [dict create instance $instance group $group port $port direction $direction \
        measure $measure mode $mode corner $corner figure $figure limit $limit margin $margin status $status]]
    }
    foreach instance $instances {
      foreach port [dict keys $alone] {
        if {![dict exists $seen $instance $port]} {
          budget_failed "$instance/$port has no load or slew in the top, $place"
        }
      }
    }
    foreach item [lsort -dictionary -index 0 $keyed] {
      lappend pin_rows [lindex $item 1]
    }
  }
}

# Worst pin of each group, mode and corner, and of each group overall
set unit {load pF slew ns}
set condition_rows {}
set verdicts {}
foreach group $group_order {
  set group_worst {}
  set group_over {}
  set group_pins {}
  foreach mode $modes {
    foreach corner $corners {
      set counts {within 0 over 0 tied 0 constant 0 unloaded 0}
      set worst {}
      set measure {}
      foreach row $pin_rows {
        if {[dict get $row group] ne $group || [dict get $row mode] ne $mode || [dict get $row corner] ne $corner} {
          continue
        }
        set measure [dict get $row measure]
        dict incr counts [dict get $row status]
        dict set group_pins [dict get $row instance]/[dict get $row port] 1
        if {[dict get $row margin] eq "---"} {
          continue
        }
        if {[llength $worst] == 0 || [dict get $row margin] < [dict get $worst margin]} {
          set worst $row
        }
        if {[dict get $row status] eq "over"} {
          dict set group_over [dict get $row instance]/[dict get $row port] 1
          if {[llength $group_worst] == 0 || [dict get $row margin] < [dict get $group_worst margin]} {
            set group_worst $row
          }
        }
      }
      if {$measure eq ""} {
        budget_failed "no pin of $group in $mode at $corner"
      }
      lappend condition_rows [list $group $mode $corner $measure $counts $worst]
    }
  }
  if {[dict size $group_over] > 0} {
    set measure [dict get $group_worst measure]
    lappend verdicts [format "FAIL %s %s: %d of %d pins over the partition's figure, worst %s/%s %.4f %s against %.4f %s (%s, %s)" \
      $measure $group [dict size $group_over] [dict size $group_pins] \
      [dict get $group_worst instance] [dict get $group_worst port] [dict get $group_worst figure] [dict get $unit $measure] \
      [dict get $group_worst limit] [dict get $unit $measure] [dict get $group_worst mode] [dict get $group_worst corner]]
  }
}
set checked 0
foreach row $pin_rows {
  if {[dict get $row status] in {within over}} {
    incr checked
  }
}
if {[llength $verdicts] == 0} {
  lappend verdicts "PASS loads and slews: every one of $checked pin figures within the partition's"
}

# ----------------------------------------------------------------------------
# Text report
# ----------------------------------------------------------------------------

set report [open $::env(BUDGET_TEXT) w]
proc line {{words ""}} {
  puts $::report [string trimright $words]
}

line "Partition port budgets against the routed top"
line
line "  run          $run"
foreach input [split [string trim $::env(BUDGET_INPUTS)] \n] {
  line "  input        [string trim $input]"
}
line
line [format "Top outline %.2f x %.2f um. Partitions (origin, orientation):" $die_width $die_height]
foreach instance $instances {
  lassign [dict get $partitions $instance] orient x1 y1 x2 y2
  line [format "  %-9s %9.2f %9.2f  %-3s  pin edge at y = %.2f" $instance $x1 $y1 $orient \
    [expr {$orient eq "MX" ? $y1 : $y2}]]
}

line
line "Pin groups of each copy in top coordinates (um): span in x, the longest routed"
line "wire of the top at a pin, and the farthest top cell on such a wire"
line [format "  %-9s %-9s %20s %9s %9s" copy group "x span" wire farthest]
foreach instance $instances {
  foreach {group direction patterns} $path_groups {
    set xs {}
    set lengths {}
    set gaps {}
    dict for {port place} [dict get $pin_places $instance] {
      foreach pattern $patterns {
        if {![matches $pattern $port]} {
          continue
        }
        lappend xs [lindex $place 0]
        lappend lengths [lindex $place 2]
        foreach cell [concat [lindex $place 3] [lindex $place 4]] {
          lappend gaps [distance [place_of $cell] [lrange $place 0 1]]
        }
      }
    }
    if {[llength $xs] == 0} {
      budget_failed "layout.txt has no pin $patterns of $instance"
    }
    line [format "  %-9s %-9s %9.2f..%-9.2f %9.1f %9.1f" $instance $group [tcl::mathfunc::min {*}$xs] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$lengths] [tcl::mathfunc::max {*}$gaps]]
  }
}

line
line "Top stage cells: bounding box of their centres (um) and count"
line [format "  %-9s %-20s %7s %7s %7s %7s %6s" copy cells x1 y1 x2 y2 count]
foreach instance $instances {
  set index [string index $instance end]
  foreach {label pattern} [list "broadcast, config" "u_broadcast.g_copy\\\[$index\\\].*" \
                                "reset register" "group_reset_q\\\[$index\\\]*"] {
    line [format "  %-9s %-20s %7.1f %7.1f %7.1f %7.1f %6d" $instance $label {*}[cell_box $pattern]]
  }
  set pin_place [dict get $pin_places $instance rst_n]
  foreach cell [lindex $pin_place 3] {
    line [format "  %-9s %-20s %7.1f %7.1f   %s (%s)" $instance "rst_n driver" {*}[place_of $cell] $cell \
      [dict get $masters $cell]]
  }
}
foreach {label pattern} {"profile collector" u_collector.* "collector ready_q" u_collector.ready_q*
                         "log converter sums" u_log_converter.sum_q*} {
  line [format "  %-9s %-20s %7.1f %7.1f %7.1f %7.1f %6d" top $label {*}[cell_box $pattern]]
}

line
line "Far end of each group's worst setup path on the top's side ([lindex $modes 0], [lindex $corners 0]),"
line "and its Manhattan distance from the pin (um)"
line [format "  %-9s %-9s %-14s %-48s %9s  %s" group copy pin "register or port" distance "top cells between"]
dict for {group place} $places {
  lassign $place instance port register stages
  set pin_place [dict get $pin_places $instance $port]
  set kinds {}
  foreach kind [lsort -unique $stages] {
    lappend kinds "[llength [lsearch -all -exact $stages $kind]] $kind"
  }
  line [format "  %-9s %-9s %-14s %-48s %9.1f  %s" $group $instance $port $register \
    [distance [place_of $register] [lrange $pin_place 0 1]] [join $kinds {, }]]
}

line "Top-level ports: span of each group on its edge, the box of the cells that take"
line "or give it, and the Manhattan distance between the centres of the two (um)"
line [format "  %-10s %-22s %-24s %-22s %9s" ports span cells box distance]
foreach {label pattern cells_pattern} {
  sample_*  sample_*  u_sample_port.*
  map_*     map_*     u_map_port.out_*
  reg_*     reg_*     u_register_port.*_q*
  scan_in   scan_in*  -
  scan_out  scan_out* -
  rst_n     rst_n     u_reset_sync.*
  clk       clk       -
} {
  set xs {}
  set ys {}
  dict for {name place} $ports {
    if {[string match $pattern $name]} {
      lappend xs [lindex $place 0]
      lappend ys [lindex $place 1]
    }
  }
  if {[llength $xs] == 0} {
    budget_failed "layout.txt has no port $pattern"
  }
  set span [format "%.0f..%.0f, %.0f..%.0f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  if {$cells_pattern eq "-"} {
    line [format "  %-10s %-22s" $label $span]
    continue
  }
  lassign [cell_box $cells_pattern] x1 y1 x2 y2
  set port_centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
  set cell_centre [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
  line [format "  %-10s %-22s %-24s %-22s %9.1f" $label $span $cells_pattern \
    [format "%.0f..%.0f, %.0f..%.0f" $x1 $x2 $y1 $y2] [distance $port_centre $cell_centre]]
}

line
line "Worst slack of the top's own ports on the flat design (ns), setup and hold; the"
line "register port and rst_n in func have a bound in place of a budget and no hold"
line [format "  %-11s %-6s %-7s %9s %9s" ports mode corner setup hold]
foreach mode $modes {
  foreach corner $corners {
    dict for {label figures} [dict get $port_slacks $mode $corner] {
      line [format "  %-11s %-6s %-7s %9s %9s" $label $mode $corner [signed [lindex $figures 0]] [signed [lindex $figures 1]]]
    }
  }
}

line

line "Loads on the output pins (pF) and slews at the input pins (ns) against the partition"
line "alone with its own constraints. A load is the top's wire and pins beyond the pin,"
line "a slew the worst, rise or fall, at the partition's cells behind the pin. Counts are"
line "over the four copies: within or over the partition's figure, tied off in the top,"
line "fixed by the mode, or with no cell behind the pin. The worst pin has the least margin."
line [format "  %-9s %-6s %-7s %-5s %6s %5s %5s %5s %5s  %-22s %8s %9s %8s" \
  group mode corner kind within over tied fixed none "worst pin" top partition margin]
foreach row $condition_rows {
  lassign $row group mode corner measure counts worst
  set figures [list - - - -]
  if {[llength $worst] > 0} {
    set figures [list [dict get $worst instance]/[dict get $worst port] [format %.4f [dict get $worst figure]] \
      [format %.4f [dict get $worst limit]] [format %+.4f [dict get $worst margin]]]
  }
  line [format "  %-9s %-6s %-7s %-5s %6d %5d %5d %5d %5d  %-22s %8s %9s %8s" $group $mode $corner $measure \
    [dict get $counts within] [dict get $counts over] [dict get $counts tied] [dict get $counts constant] \
    [dict get $counts unloaded] {*}$figures]
}
# Each side must meet every budget, as the pins must their loads and slews.
set budget_misses 0
foreach row $rows {
  foreach side {top partition} {
    if {[dict get $row ${side}_slack] < 0} {
      lappend verdicts "FAIL budget, $side side: [dict get $row group] [dict get $row mode] [dict get $row corner] [dict get $row delay]"
      incr budget_misses
    }
  }
}
if {$budget_misses == 0} {
  lappend verdicts "PASS budgets: every one of [llength $rows] rows met by both sides"
}
foreach verdict $verdicts {
  line "  $verdict"
}

line "Mean clock arrival at the flops, midpoint of early and late (ns), and their count;"
line "the partition alone counts from its clk pin, the flat design from the clk port"
line [string trimright [format "  %-8s %-14s %-14s %-14s %-14s %-14s %-14s" corner partition $top_level {*}$instances]]
foreach corner $corners {
  set figures {}
  foreach key [list partition $top_level {*}$instances] {
    lassign [dict get $means $corner $key] mean count
    lappend figures [format "%.3f (%d)" $mean $count]
  }
  line [string trimright [format "  %-8s %-14s %-14s %-14s %-14s %-14s %-14s" $corner {*}$figures]]
}

line
line "Budgets and slack (ns). The top's delay counts from the copy's mean clock arrival,"
line "over the worst of the four copies; the partition's slack is its own timing against"
line "the same budget; flat is the worst slack through the group's pins with both levels read."
line [format "  %-9s %-6s %-7s %-4s %7s %9s %9s %9s %9s  %-9s %-14s %s" \
  group mode corner side budget "top" "top slack" partition flat copy pin "top offset"]
foreach row $rows {
  dict with row {
    line [format "  %-9s %-6s %-7s %-4s %7s %9s %9s %9s %9s  %-9s %-14s %s" $group $mode $corner $delay $budget \
      [plain $top_delay] [signed $top_slack] [signed $partition_slack] [signed $flat] $instance $port [signed $offset]]
  }
}

# Worst margin on each side per corner
line
line "Worst margin on each side"
foreach corner $corners {
  foreach delay {max min} {
    set top_worst {}
    set partition_worst {}
    foreach row $rows {
      if {[dict get $row corner] ne $corner || [dict get $row delay] ne $delay} {
        continue
      }
      if {[llength $top_worst] == 0 || [dict get $row top_slack] < [lindex $top_worst 0] - 1e-9} {
        set top_worst [list [dict get $row top_slack] [dict get $row group] [dict get $row mode]]
      }
      if {[llength $partition_worst] == 0 || [dict get $row partition_slack] < [lindex $partition_worst 0] - 1e-9} {
        set partition_worst [list [dict get $row partition_slack] [dict get $row group] [dict get $row mode]]
      }
    }
    line [format "  %-5s %-4s top %s (%s, %s), partition %s (%s, %s)" $corner $delay \
      [signed [lindex $top_worst 0]] {*}[lrange $top_worst 1 2] \
      [signed [lindex $partition_worst 0]] {*}[lrange $partition_worst 1 2]]
  }
}
close $report

# ----------------------------------------------------------------------------
# Table for other tools
# ----------------------------------------------------------------------------

set csv [open $::env(BUDGET_CSV) w]
puts $csv "path_group,mode,check,corner,budget_ns,top_delay_ns,top_slack_ns,partition_slack_ns"
foreach row $rows {
  dict with row {
    puts $csv [join [list $group $mode $delay $corner $budget [format %.3f $top_delay] [format %.3f $top_slack] \
      [format %.3f $partition_slack]] ,]
  }
}
close $csv

set short_top {}
set short_partition {}
foreach row $rows {
  if {[dict get $row top_slack] < 0} {
    lappend short_top "[dict get $row group] [dict get $row mode] [dict get $row corner] [dict get $row delay]"
  }
  if {[dict get $row partition_slack] < 0} {
    lappend short_partition "[dict get $row group] [dict get $row mode] [dict get $row corner] [dict get $row delay]"
  }
}
set csv [open $::env(BUDGET_PINS_CSV) w]
puts $csv "copy,port,pin_group,direction,mode,corner,measure,unit,top,partition,margin,status"
proc csv_figure {value} {
  if {$value eq "---"} {
    return ""
  }
  return [format %.4f $value]
}
foreach row $pin_rows {
  dict with row {
    puts $csv [join [list $instance $port $group $direction $mode $corner $measure [dict get $unit $measure] \
      [csv_figure $figure] [csv_figure $limit] [csv_figure $margin] $status] ,]
  }
}
close $csv

# The verdict goes to a file of its own, which make reads on every call, so
# that a report written once does not pass a later call.
set channel [open $::env(BUDGET_VERDICT) w]
foreach verdict $verdicts {
  puts $channel $verdict
}
close $channel

puts "budgets: [llength $rows] rows in $::env(BUDGET_TEXT) and $::env(BUDGET_CSV)"
puts "budgets: [llength $pin_rows] pin figures in $::env(BUDGET_PINS_CSV)"
puts "budgets: top side short of its budget in [llength $short_top] rows[expr {[llength $short_top] ? ": [join $short_top {, }]" : ""}]"
puts "budgets: partition short of its budget in [llength $short_partition] rows[expr {[llength $short_partition] ? ": [join $short_partition {, }]" : ""}]"
