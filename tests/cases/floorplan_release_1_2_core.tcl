# ============================================================================
# floorplan_release_1_2_core.tcl : placed design in release 1.2's taller core
# ============================================================================

# Release 1.2 kept release 1.1's outline, four rows (15.12 um) taller than
# the one that release 1.2's cells give at 52%, and started at 49.5%. This
# case puts those four rows back on top of the pin-edge band: the die and
# the core grow by four rows, and the pins move up with the north edge.

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set rows  [$block getRows]
set top   [lindex $rows 0]
foreach row $rows {
  if {[[$row getBBox] yMin] > [[$top getBBox] yMin]} {
    set top $row
  }
}
set site   [$top getSite]
set height [$site getHeight]
set extra  [expr {4 * $height}]
set orient [$top getOrient]
set y      [[$top getBBox] yMin]
set x      [[$top getBBox] xMin]
set sites  [expr {([[$top getBBox] xMax] - $x) / [$site getWidth]}]
for {set k 1} {$k <= 4} {incr k} {
  set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
  odb::dbRow_create $block ROW_RELEASE_1_2_$k $site $x [expr {$y + $k * $height}] $orient HORIZONTAL $sites [$site getWidth]
}

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $extra}]]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        set status [$bpin getPlacementStatus]
        set layer  [$box getTechLayer]
        set rect   [list [$box xMin] [expr {[$box yMin] + $extra}] [$box xMax] [expr {[$box yMax] + $extra}]]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer {*}$rect
        $bpin setPlacementStatus $status
      }
    }
  }
}

write_def $::env(BAD_DEF)
exit 0
