# ============================================================================
# pins.tcl : rap_group pin edge, grouped by interface
# ============================================================================

# Every pin stands on the north edge. The top mirrors the north row (MX),
# which keeps each pin's x, so one pin set serves all four copies.

set pin_pitch  1.92
set group_gap  9.60
set pin_size   {0.30 1.50}
set edge_y     [microns [[$block getDieArea] yMax]]
set edge_width [microns [[$block getDieArea] xMax]]

proc bus_bits {name} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name || [string match "$name\\\[*\\\]" $bterm_name]} {
      lappend bits $bterm_name
    }
  }
  return [lsort -dictionary $bits]
}

proc group_pins {names} {
  set pins {}
  foreach name $names {
    set bits [bus_bits $name]
    if {[llength $bits] == 0} {
      stage_failed "no port $name"
    }
    lappend pins {*}$bits
  }
  return $pins
}

# Places pins eastwards from x on alternate vertical layers.
proc place_group {pins x} {
  global pin_pitch pin_size edge_y pin_layers
  set index 0
  foreach pin $pins {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    place_pin -pin_name $pin -layer $layer -location [list $x [expr {$edge_y - [lindex $pin_size 1] / 2.0}]] -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
    incr index
  }
  return [expr {$x - $pin_pitch}]
}

proc group_span {pins} {
  return [expr {([llength $pins] - 1) * $::pin_pitch}]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set clock_pins     [group_pins {clk}]
set reset_pins     [group_pins {rst_n}]
set broadcast_pins [group_pins {bc_valid bc_pulse_start bc_first_pulse bc_last_pulse bc_bank bc_data}]
set config_pins    [group_pins {cfg_valid cfg_addr cfg_data}]
set dump_pins      [group_pins {pw_valid pw_ready pw_data}]
set test_pins      [group_pins {scan_en test_mode scan_in scan_out}]

# clk sits at the middle of the edge, on a Metal2 track.
set clock_x [expr {round($edge_width / 2.0 / 0.48) * 0.48}]
place_group $clock_pins $clock_x

# West of the clock: reset, broadcast and configuration feed the pin-edge band.
set x [expr {$clock_x - $group_gap - [group_span $reset_pins]}]
place_group $reset_pins $x
set x [expr {$x - $group_gap - [group_span $broadcast_pins]}]
place_group $broadcast_pins $x
set x [expr {$x - $group_gap - [group_span $config_pins]}]
place_group $config_pins $x

# East of the clock: the dump comes up the channel between the SRAM columns,
# and the test pins follow it.
set x [expr {$clock_x + $group_gap}]
set x [place_group $dump_pins $x]
set x [expr {$x + $group_gap}]
place_group $test_pins $x

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  stage_failed "ports without a pin: $unplaced"
}
