# ============================================================================
# checks.tcl : macro, supply and constraint checks of a stage
# ============================================================================

# Macros lie inside the core, on the manufacturing grid, are fixed, and
# overlap no other macro.
proc check_macros {} {
  set block  [ord::get_db_block]
  set grid   [[[ord::get_db] getTech] getManufacturingGrid]
  set core   [$block getCoreArea]
  set macros {}
  set faults 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "FLOW-ERROR macro $name is not fixed ([$inst getPlacementStatus])"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "FLOW-ERROR macro $name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "FLOW-ERROR macro $name is off the manufacturing grid"
      incr faults
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "FLOW-ERROR macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    stage_failed "$faults macro faults"
  }
  puts "check: [llength $macros] macros placed legally"
}

# Every supply pin of every instance is on a supply net. Once the cells sit
# on rows, each supply net must also pass the grid check.
proc check_supplies {{grid 1}} {
  set block  [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "FLOW-ERROR supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    stage_failed "$faults unconnected supply pins"
  }
  if {!$grid} {
    puts "check: every supply pin connected"
    return
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result] || $result == 0} {
      stage_failed "power grid check failed on $net: $result"
    }
  }
  puts "check: every supply pin connected, grid clean"
}

# The timing setup is clean: every endpoint constrained, every register
# clocked, no loops. check_setup writes nothing when all is well.
#
# An asynchronous input keeps a set_max_delay bound and has its hold check
# removed, so the first stage of its synchronizer has no hold check and
# check_setup lists it. Such an endpoint passes if a bounded path ends there.
proc check_constrained {} {
  set file $::build_dir/check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $file
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel

  set faults {}
  set bounded 0
  set section {}
  set items 0
  foreach line [concat $lines {{}}] {
    if {![string match " *" $line]} {
      if {$section ne "" && $items == 0} {
        lappend faults $section
      }
      set section $line
      set items 0
      continue
    }
    incr items
    set pin [string trim $line]
    if {[string match "*unconstrained endpoint*" $section]
        && [llength [find_timing_paths -to [get_pins -quiet $pin] -path_delay max]] > 0} {
      incr bounded
      continue
    }
    lappend faults "$section $pin"
  }
  if {[llength $faults] > 0} {
    puts [join $faults \n]
    stage_failed "timing setup is not clean, see $file"
  }
  puts "check: every endpoint constrained ($bounded by a bound alone, without hold)"
}
