# ============================================================================
# clock_tree_report.tcl : insertion delay and skew from clk
# ============================================================================

source [file join [file dirname [info script]] timing_design.tcl]

set corner          $::env(TIMING_CORNER)
set report_file     $::env(TIMING_REPORT)
set clock_port      $::env(CLOCK_PORT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit      $::env(CLOCK_SKEW_LIMIT)
set macro_pattern   RM_IHPSG13_*

if {!$::clock_tree_built} {
  check_failed "the clock tree is not built at the stages read, so there is nothing to measure"
}
set clock_name ""
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] eq $clock_port} {
      set clock_name [get_name $clock]
    }
  }
}
if {$clock_name eq ""} {
  check_failed "no clock is defined on port $clock_port"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Early and late arrival of the rising edge at a pin, in ns
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set head "($::clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

# Owner of a sink: the block instance that holds it, or the level itself
proc sink_owner {name} {
  set first [lindex [split $name /] 0]
  if {$first in $::instances && [string first / $name] > 0} {
    return $first
  }
  return $::top
}

set sinks {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set kind [expr {[string match $macro_pattern [get_property $cell ref_name]] ? "SRAM pins" : "flops"}]
  set times [clock_arrival $pin]
  if {[llength $times] == 0} {
    lappend unclocked $name
    continue
  }
  lassign $times early late
  lappend sinks [dict create name $name owner [sink_owner $name] kind $kind \
    early $early late $late middle [expr {($early + $late) / 2.0}]]
}
if {[llength $sinks] == 0} {
  check_failed "no register is clocked from $clock_port"
}

# Cells named in CLOCK_REQUIRED_SINKS, such as an ECO's new flops, must each
# be a clocked sink. Names are compared without escapes.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

set required {}
set required_missing {}
if {[info exists ::env(CLOCK_REQUIRED_SINKS)] && $::env(CLOCK_REQUIRED_SINKS) ne ""} {
  set channel [open $::env(CLOCK_REQUIRED_SINKS)]
  set required [lsearch -all -inline -not -exact [split [read $channel] \n] {}]
  close $channel
  if {[llength $required] == 0} {
    check_failed "$::env(CLOCK_REQUIRED_SINKS) names no cell"
  }
  set sink_cells [dict create]
  foreach sink $sinks {
    dict set sink_cells [plain_name [file dirname [dict get $sink name]]] 1
  }
  foreach cell $required {
    if {![dict exists $sink_cells [plain_name $cell]]} {
      lappend required_missing $cell
    }
  }
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

proc select {sinks key value} {
  set chosen {}
  foreach sink $sinks {
    if {[dict get $sink $key] eq $value} {
      lappend chosen $sink
    }
  }
  return $chosen
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set classes {}
foreach owner [concat [list $top] $instances] {
  foreach kind {flops "SRAM pins"} {
    lappend classes "$owner $kind" [select [select $sinks owner $owner] kind $kind]
  }
}
if {[llength $instances] > 0} {
  set block_sinks {}
  foreach instance $instances {
    lappend block_sinks {*}[select $sinks owner $instance]
  }
  lappend classes "partition flops" [select $block_sinks kind flops]
  lappend classes "SRAM pins" [select $sinks kind "SRAM pins"]
}
lappend classes "all sinks" $sinks

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set channel [open $report_file w]
puts $channel "Clock tree of $top from $clock_port, corner $corner"
puts $channel ""
puts $channel "Arrivals are the midpoint of early and late, derates included. Insertion delay"
puts $channel "is the latest late arrival, and skew the spread of midpoints over all sinks."
puts $channel ""
puts $channel [format "%-26s %6s %9s %9s %9s %9s %9s" class sinks "min ns" "mean ns" "max ns" "span ns" "late ns"]
set means {}
foreach {class members} $classes {
  if {[llength $members] == 0} {
    continue
  }
  set middles [lmap sink $members {dict get $sink middle}]
  set lates   [lmap sink $members {dict get $sink late}]
  set low  [tcl::mathfunc::min {*}$middles]
  set high [tcl::mathfunc::max {*}$middles]
  dict set means $class [mean $middles]
  puts $channel [format "%-26s %6d %9.3f %9.3f %9.3f %9.3f %9.3f" $class [llength $members] \
    $low [mean $middles] $high [expr {$high - $low}] [tcl::mathfunc::max {*}$lates]]
}

set middles   [lmap sink $sinks {dict get $sink middle}]
set insertion [tcl::mathfunc::max {*}[lmap sink $sinks {dict get $sink late}]]
set skew      [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]

puts $channel ""
puts $channel [format "%-34s %9.3f ns  (limit %.2f)" "insertion delay, latest" $insertion $insertion_limit]
puts $channel [format "%-34s %9.3f ns  (limit %.2f)" "skew over all sinks" $skew $skew_limit]
puts $channel [format "%-34s %9d" "registers without a clock" [llength $unclocked]]
if {[llength $required] > 0} {
  puts $channel [format "%-34s %9d of %d" "listed cells among the sinks" \
    [expr {[llength $required] - [llength $required_missing]}] [llength $required]]
}

# The plan shares the skew between the H's arms, each partition, the top's
# registers against the partitions' mean, and each SRAM pin against its flops.
if {[llength $instances] > 0} {
  set partition_means [lmap instance $instances {dict get $means "$instance flops"}]
  puts $channel [format "%-34s %9.3f ns" "spread of partition means" \
    [expr {[tcl::mathfunc::max {*}$partition_means] - [tcl::mathfunc::min {*}$partition_means]}]]
  if {[dict exists $means "$top flops"]} {
    puts $channel [format "%-34s %+9.3f ns" "top flops against partitions" \
      [expr {[dict get $means "$top flops"] - [dict get $means "partition flops"]}]]
  }
}
puts $channel ""
puts $channel [format "%-44s %9s %9s" "SRAM clock pin" "pin ns" "offset ns"]
foreach sink [select $sinks kind "SRAM pins"] {
  set own [dict get $means "[dict get $sink owner] flops"]
  puts $channel [format "%-44s %9.3f %+9.3f" [dict get $sink name] [dict get $sink middle] \
    [expr {[dict get $sink middle] - $own}]]
}

# Capture banks: the registers that a macro's read data reaches, against the
# clock pin of that side. The bank is clocked at the mean arrival of its
# registers. A bank clocked before its macro takes the difference from the
# read's wire and skew, and one clocked more than the 0.15 ns that the
# partition's skew share allows after it gives that to the path after it.
set bank_offset_limit 0.15
set arrival_of [dict create]
foreach sink $sinks {
  dict set arrival_of [dict get $sink name] [dict get $sink middle]
}
set bank_faults {}
set bank_rows 0
puts $channel ""
puts $channel [format "%-44s %9s %6s %9s %9s %9s" "SRAM read clock pin" "pin ns" "flops" "earliest" "offset" "latest"]
foreach sink [select $sinks kind "SRAM pins"] {
  set name [dict get $sink name]
  set cell [get_cells -of_objects [get_pins $name]]
  set side [string index [file tail $name] 0]
  set outputs [get_pins -quiet [get_full_name $cell]/${side}_DOUT*]
  if {[llength $outputs] == 0} {
    continue
  }
  set bank {}
  foreach pin [get_fanout -from $outputs -endpoints_only] {
    set clock_pin "[get_full_name [get_cells -of_objects $pin]]/CLK"
    if {![dict exists $arrival_of $clock_pin]} {
      lappend bank_faults "read register $clock_pin of $name is not a sink"
      continue
    }
    lappend bank [expr {[dict get $arrival_of $clock_pin] - [dict get $sink middle]}]
  }
  if {[llength $bank] == 0} {
    continue
  }
  incr bank_rows
  set offset [mean $bank]
  puts $channel [format "%-44s %9.3f %6d %+9.3f %+9.3f %+9.3f" $name [dict get $sink middle] [llength $bank] \
    [tcl::mathfunc::min {*}$bank] $offset [tcl::mathfunc::max {*}$bank]]
  if {$offset < 0.0} {
    lappend bank_faults [format "capture bank of %s clocked %.3f ns before its macro" $name [expr {-$offset}]]
  }
  if {$offset > $bank_offset_limit} {
    lappend bank_faults [format "capture bank of %s clocked %.3f ns after its macro, over %.2f" $name $offset $bank_offset_limit]
  }
}
puts $channel "capture bank arrivals less their macro's clock pin, ns; the offset is the bank's mean"

set ordered [lsort -real -index 1 [lmap sink $sinks {list [dict get $sink name] [dict get $sink middle]}]]
puts $channel ""
puts $channel "Earliest sinks"
foreach entry [lrange $ordered 0 4] {
  puts $channel [format "  %-60s %9.3f" {*}$entry]
}
puts $channel "Latest sinks"
foreach entry [lrange $ordered end-4 end] {
  puts $channel [format "  %-60s %9.3f" {*}$entry]
}
foreach name [lrange $unclocked 0 19] {
  puts $channel "  no clock: $name"
}
foreach name [lrange $required_missing 0 19] {
  puts $channel "  not a sink: $name"
}
close $channel

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set faults {}
if {$insertion > $insertion_limit} {
  lappend faults [format "insertion delay %.3f ns over %.2f" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend faults [format "skew %.3f ns over %.2f" $skew $skew_limit]
}
if {[llength $unclocked] > 0} {
  lappend faults "[llength $unclocked] registers without a clock"
}
if {[llength $unannotated] > 0} {
  lappend faults "[llength $unannotated] drivers without parasitics"
}
if {[llength $required_missing] > 0} {
  lappend faults "[llength $required_missing] listed cells not among the sinks"
}
if {[llength [select $sinks kind "SRAM pins"]] > 0 && $bank_rows == 0} {
  lappend faults "no SRAM read clock pin reaches a capture register"
}
lappend faults {*}$bank_faults

set figures [format "%d sinks, insertion delay %.3f ns, skew %.3f ns" [llength $sinks] $insertion $skew]
if {[llength $required] > 0} {
  append figures [format ", %d of %d listed cells among them" \
    [expr {[llength $required] - [llength $required_missing]}] [llength $required]]
}
if {[llength $faults] > 0} {
  puts "CLOCK TREE FAIL $corner: $figures; [join $faults {, }]"
  exit 1
}
puts "CLOCK TREE PASS $corner: $figures"
