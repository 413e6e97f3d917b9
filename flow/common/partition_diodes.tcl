# ============================================================================
# partition_diodes.tcl : antenna diodes at the hardened partitions' pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_diode]
foreach mterm [$diode_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    set diode_pin [$mterm getName]
  }
}

# A diode centred on x y in microns, on the net
set diodes 0
proc add_diode {net x y} {
  set master $::diode_master
  set inst [odb::dbInst_create $::block $master partition_diode_$::diodes]

  # The stubs between the pins and their mouth buffers are dont_touch.
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm $::diode_pin] connect $net
  $net setDoNotTouch $held
  $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2.0)}] \
                    [expr {round($y * $::dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  incr ::diodes
}

set input_diodes 0
set output_diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partition_cells} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }

    # Inputs: beside the pin, just outside the edge that the pin lies on
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {[$box yMax] >= [$outline yMax]} {
        set y [expr {[$outline yMax] / double($dbu) + $partition_diode_offset}]
      } else {
        set y [expr {[$outline yMin] / double($dbu) - $partition_diode_offset}]
      }
      add_diode $net $x $y
      incr input_diodes
      continue
    }

    # Outputs: beside each gate of the top that the pin drives
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {$load_inst eq $inst || ![$load isInputSignal] || [[$load_inst getMaster] isBlock]} {
        continue
      }
      set box [$load_inst getBBox]
      add_diode $net [expr {[$box xMax] / double($dbu) + 1.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      incr output_diodes
    }
  }
}

global_connect
detailed_placement
puts "antennas: $input_diodes diodes at partition inputs, $output_diodes beside gates that partitions drive"
