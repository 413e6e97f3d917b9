# ============================================================================
# metal_eco.tcl : spare cells rewired on the released top
# ============================================================================

source flow/common/setup.tcl
source flow/eco/records.tcl

set start_dir $::env(ECO_START_DIR)
read_db $start_dir/6_final.odb
set block [ord::get_db_block]

set start_cells [cell_record]
set start_fill 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr start_fill
  }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    stage_failed "cell $name of the edit list is not in the database"
  }
  return $inst
}

proc find_or_create_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    puts "eco: new net $name"
  }
  return $net
}

# The database refuses to rewire a dont_touch cell, so each spare gate is
# freed just before its first edit. The spare flops were never dont_touch.
proc metal_free {name} {
  set inst [find_inst $name]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    puts "eco: dont_touch cleared on $name ([[$inst getMaster] getName])"
  } else {
    puts "eco: $name ([[$inst getMaster] getName]) is not dont_touch"
  }
}

# The islands' tie nets are dont_touch as well. Each is freed while its
# pins are moved, and held again once every edit is made.
set held_nets {}

proc free_net {net} {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::held_nets $net
    puts "eco: dont_touch cleared on net [$net getName]"
  }
}

proc metal_connect {name pin net_name} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    stage_failed "$name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    free_net $old
    $iterm disconnect
  }
  set net [find_or_create_net $net_name]
  free_net $net
  $iterm connect $net
  set from [expr {$old eq "NULL" ? "open" : [$old getName]}]
  puts "eco: $name/$pin from $from to $net_name"
}

proc metal_move {name pin net_name} {
  if {[[find_inst $name] isDoNotTouch]} {
    stage_failed "$name is dont_touch, and the edit list moves its pin $pin"
  }
  metal_connect $name $pin $net_name
}

proc metal_rename {old new} {
  set net [$::block findNet $old]
  if {$net eq "NULL" || [$::block findNet $new] ne "NULL"} {
    stage_failed "cannot rename net $old to $new"
  }
  $net rename $new
  puts "eco: net $old renamed $new"
}

source $build_dir/metal_edits.tcl

foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Cells held
# ----------------------------------------------------------------------------

# The change must leave every cell, fill included, with its master and place.
set changes [changed_cells $start_cells [cell_record]]
foreach kind {added removed resized moved} {
  if {[llength [dict get $changes $kind]] > 0} {
    stage_failed "cells $kind: [join [dict get $changes $kind] { }]"
  }
}
set fill 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr fill
  }
}
if {$fill != $start_fill} {
  stage_failed "fill cells changed from $start_fill to $fill"
}
puts "eco: [llength [dict get $changes rewired]] cells rewired, none added, removed, resized or moved, $fill fill cells kept"

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# Their wires go, and the scratch session routes them again. Every other
# net keeps its wiring in this DEF.
set channel [open $build_dir/metal_nets.txt]
set touched [split [string trim [read $channel]] \n]
close $channel
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stage_failed "touched net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to route"

# The DEF carries no dont_touch, so the cells and nets that keep it are
# listed for the finishing session.
set channel [open $build_dir/metal_dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $channel "cell [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $channel "net [$net getName]"
  }
}
close $channel

write_db  $build_dir/6_1_patched.odb
write_def $build_dir/6_1_patched.def
