# ============================================================================
# picture.tcl : the ECO's new cells on the changed top
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# New gates take the stage's eco_ prefix and new flops the BLANK names.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco_* $name] || [string match *blank_* $name]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
if {[llength $xs] == 0} {
  puts "picture: no new cell in $::env(PICTURE_DEF)"
  exit 1
}

gui::select Inst eco_* "" "" 4
gui::select Inst *blank_* "" "" 1

# The cells' bounding box with 30 um around it
set margin [expr {30 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
               [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
               [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
               [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
save_image -area $area -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  $::env(PICTURE)
puts "picture: [expr {[llength $xs] / 2}] new cells in $::env(PICTURE)"
exit 0
