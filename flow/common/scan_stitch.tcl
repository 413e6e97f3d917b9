# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

# The scan flops are split by x into equal strips, one chain each. A chain
# runs down the west half of its strip and back up the east half, in bands
# that alternate direction, so it starts and ends near the pin edge.

set block [ord::get_db_block]
set band_height 20.0

set scan_masters [dict values $scan_twins]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lassign [$inst getLocation] x y
    lappend scan_flops [list $inst $x $y]
  }
}

set flop_count [llength $scan_flops]
set chain_length [expr {int(ceil(double($flop_count) / $scan_chains))}]
if {$chain_length > $scan_chain_limit} {
  stage_failed "$flop_count scan flops need chains of $chain_length, over the limit of $scan_chain_limit in $scan_chains chains"
}

proc band_order {flops downwards} {
  set band_dbu [expr {round($::band_height * [$::block getDbUnitsPerMicron])}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {$y / $band_dbu}]
    if {$downwards} {
      set band [expr {-$band}]
    }
    set along [expr {($band % 2 == 0) ? $x : -$x}]
    lappend keyed [list $band $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Whether a net reaches a hardened partition's pin, directly or through one
# buffer (a pin mouth's)
proc reaches_partition_pin {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      return 1
    }
    set output [[$iterm getInst] findITerm X]
    if {[string match sg13g2_buf_* [$master getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
          return 1
        }
      }
    }
  }
  return 0
}

# A chain must not end on a synchronizer's first stage, nor on a flop whose
# output already drives a port, nor on one that drives a partition's pin:
# the chain's last hop runs to the scan output port at the die's edge, and
# that wire would load a register whose delay to the partition is budgeted
# (a broadcast copy's register once took 108 fF and 0.5 ns more that way).
proc fit_to_end {inst} {
  # Nor on a spare flop, whose reset is tied off, so that the scan output
  # would be unknown after reset.
  if {[string match spare_* [$inst getName]]} {
    return 0
  }
  foreach pattern $::synchronizer_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  set net [[$inst findITerm Q] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    return 0
  }
  if {$net ne "NULL" && [reaches_partition_pin $net]} {
    return 0
  }
  return 1
}

proc chain_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half  [expr {[llength $flops] / 2}]
  set chain [concat \
    [band_order [lrange $flops 0 [expr {$half - 1}]] 1] \
    [band_order [lrange $flops $half end] 0]]
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {[fit_to_end [lindex $chain $i 0]]} {
      set last [lindex $chain $i]
      return [concat [lreplace $chain $i $i] [list $last]]
    }
  }
  stage_failed "no flop of a chain may end it"
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Removes the cells that drove a port before it joined a chain (the RTL ties
# scan outputs low), down to the tie cell.
proc remove_dead_drivers {net} {
  while {$net ne "NULL"} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# A level whose lower scan ports serve its partitions starts its own chains
# higher up.
if {![info exists scan_first_port]} {
  set scan_first_port 0
}

set scan_flops [lsort -integer -index 1 $scan_flops]
set chain_report [open $build_dir/scan_chains.txt w]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $chain_length}]
  set last  [expr {min($flop_count, $first + $chain_length) - 1}]
  set flops [chain_order [lrange $scan_flops $first $last]]

  set port     [expr {$scan_first_port + $chain}]
  set scan_in  [$block findBTerm "$scan_in_port\[$port\]"]
  set scan_out [$block findBTerm "$scan_out_port\[$port\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$scan_in_port\[$port\]"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
    puts $chain_report "$port [$inst getName]"
  }

  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_dead_drivers $tied
  puts "scan: chain $port holds [llength $flops] flops, ends on [[lindex $flops end 0] getName]"
}
close $chain_report
