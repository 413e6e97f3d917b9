# ============================================================================
# pins.tcl : rap_top pins on the west and north edges
# ============================================================================

# The south and east edges face the analog front end and carry no pins.

set die_width  [microns [[$block getDieArea] xMax]]
set die_height [microns [[$block getDieArea] yMax]]

set group_gap   9.60
set west_pitch  0.84
set north_pitch 0.96
set west_size   {0.90 0.30}
set north_size  {0.30 0.90}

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

# Places pins southwards from y on the west edge, on alternate layers.
proc place_west {pins y} {
  global west_pitch west_size west_pin_layers
  set index 0
  foreach pin $pins {
    set layer [lindex $west_pin_layers [expr {$index % [llength $west_pin_layers]}]]
    place_pin -pin_name $pin -layer $layer -location [list [expr {[lindex $west_size 0] / 2.0}] $y] \
      -pin_size $west_size -force_to_die_boundary
    set y [expr {$y - $west_pitch}]
    incr index
  }
  return [expr {$y + $west_pitch}]
}

# Places pins eastwards from x on the north edge, on alternate layers.
proc place_north {pins x} {
  global north_pitch north_size north_pin_layers die_height
  set index 0
  foreach pin $pins {
    set layer [lindex $north_pin_layers [expr {$index % [llength $north_pin_layers]}]]
    place_pin -pin_name $pin -layer $layer -location [list $x [expr {$die_height - [lindex $north_size 1] / 2.0}]] \
      -pin_size $north_size -force_to_die_boundary
    set x [expr {$x + $north_pitch}]
    incr index
  }
  return [expr {$x - $north_pitch}]
}

proc span {pins pitch} {
  return [expr {([llength $pins] - 1) * $pitch}]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set clock_pins  [group_pins {clk}]
set sample_pins [group_pins {sample_valid sample_ready sample_data}]
set test_pins   [group_pins {rst_n scan_en test_mode scan_in scan_out}]
set map_pins    [group_pins {map_valid map_ready map_last map_data}]
set reg_pins    [group_pins {reg_req reg_ack reg_write reg_addr reg_wdata reg_rdata}]

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# The sample input enters the west end of the spine, with reset and test
# below it. Both groups are centred on the spine.
set spine_bottom [microns [[[$block findInst u_group0] getBBox] yMax]]
set spine_top    [microns [[[$block findInst u_group2] getBBox] yMin]]
set west_span    [expr {[span $sample_pins $west_pitch] + $group_gap + [span $test_pins $west_pitch]}]
set y [snap_down [expr {($spine_bottom + $spine_top + $west_span) / 2.0}] 0.42]
set y [place_west $sample_pins $y]
place_west $test_pins [snap_down [expr {$y - $group_gap}] 0.42]

# The clock comes from the pad at the south end, below the clock trunk.
place_west $clock_pins [snap_up [expr {[microns [[[$block findInst u_group0] getBBox] yMin]] + 10.0}] 0.42]

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# Map and register pins spread about the channel's mouth, map to the west.
set channel_mid [expr {([microns [[[$block findInst u_group2] getBBox] xMax]] + \
                        [microns [[[$block findInst u_group3] getBBox] xMin]]) / 2.0}]
set north_span  [expr {[span $map_pins $north_pitch] + $group_gap + [span $reg_pins $north_pitch]}]
set x [snap_down [expr {$channel_mid - $north_span / 2.0}] 0.48]
set x [place_north $map_pins $x]
place_north $reg_pins [expr {$x + $group_gap}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  stage_failed "ports without a pin: $unplaced"
}
