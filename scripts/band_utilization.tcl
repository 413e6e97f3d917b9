# ============================================================================
# band_utilization.tcl : placed utilization of each band of the partition
# ============================================================================

# Reads a placed or routed partition (DEF) and gives, for the band along the
# pin edge and the middle band, the rows' area, the standard cells standing
# in it (by their centre; fill and tap cells are not counted) and their
# ratio. The bands are those of the floorplan: the pin-edge band lies above
# the weight SRAM's halo, the middle band between the SRAM pairs' halos.

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set halo  28.0

proc macro_box {name} {
  set inst [$::block findInst $name.u_macro]
  if {$inst eq "NULL"} {
    puts "band utilization: no macro $name.u_macro"
    exit 1
  }
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}

set die [$block getDieArea]
set die_x2 [expr {[$die xMax] / $dbu}]
set die_y2 [expr {[$die yMax] / $dbu}]
set weight [macro_box u_weight_ram]
set turn0  [macro_box u_turn_ram0]
set turn1  [macro_box u_turn_ram1]
set power0 [macro_box u_power_ram0]
set power1 [macro_box u_power_ram1]
set split  [expr {([lindex $turn0 2] + [lindex $power0 0]) / 2.0}]

set bands [list \
  pin_edge_band [list [list 0 [expr {[lindex $weight 3] + $halo}] $die_x2 $die_y2]] \
  middle_band   [list [list 0 [expr {[lindex $turn0 3] + $halo}] $split [expr {[lindex $turn1 1] - $halo}]] \
                      [list $split [expr {[lindex $power0 3] + $halo}] $die_x2 [expr {[lindex $power1 1] - $halo}]]]]

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

set rows  [dict create]
set cells [dict create]
foreach {name boxes} $bands {
  dict set rows $name 0.0
  dict set cells $name 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  foreach {name boxes} $bands {
    if {[inside $x $y $boxes]} {
      dict set rows $name [expr {[dict get $rows $name] + [$box dx] * [$box dy] / $dbu / $dbu}]
    }
  }
}
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  foreach {name boxes} $bands {
    if {[inside $x $y $boxes]} {
      dict set cells $name [expr {[dict get $cells $name] + [$box getDX] * [$box getDY] / $dbu / $dbu}]
      incr counted
    }
  }
}
if {$counted == 0} {
  puts "band utilization: no placed cell found in $::env(DEF)"
  exit 1
}
puts [format "%-16s %12s %12s %8s" band "rows um2" "cells um2" placed]
foreach {name boxes} $bands {
  puts [format "%-16s %12.0f %12.0f %7.1f%%" $name [dict get $rows $name] [dict get $cells $name] \
    [expr {100.0 * [dict get $cells $name] / [dict get $rows $name]}]]
}
exit 0
