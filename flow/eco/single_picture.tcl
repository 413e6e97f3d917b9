# ============================================================================
# single_picture.tcl : the metal-only change's spares and nets
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Spares that the edit list uses, and the nets that the stage routed
set spares {}
set channel [open $::env(PICTURE_EDITS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^spare\s+(\S+)} $line -> name]} {
    lappend spares $name
  }
}
close $channel
set channel [open $::env(PICTURE_NETS)]
set nets [lsearch -all -inline -not -exact [split [read $channel] \n] {}]
close $channel
if {[llength $spares] == 0 || [llength $nets] == 0} {
  puts "picture: no spare or net to draw"
  exit 1
}

set xs {}
set ys {}
foreach name $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "picture: no cell $name in $::env(PICTURE_DEF)"
    exit 1
  }
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
  gui::select Inst $name "" "" 1
}
# A bus bit's name stands escaped in the database.
foreach name $nets {
  set escaped [string map {[ \\[ ] \\]} $name]
  if {[$block findNet $name] ne "NULL"} {
    gui::select Net $name "" "" 4
  } elseif {[$block findNet $escaped] ne "NULL"} {
    gui::select Net $escaped "" "" 4
  } else {
    puts "picture: no net $name in $::env(PICTURE_DEF)"
    exit 1
  }
}

# The spares with 250 um around them; the released nets run on beyond it
set margin [expr {250 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
               [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
               [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
               [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
save_image -area $area -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(PICTURE)
puts "picture: [llength $spares] spares and [llength $nets] nets in $::env(PICTURE)"
exit 0
