# ============================================================================
# pin_order.tcl : partition pin order and placement of its copies
# ============================================================================

read_db $::env(HANDOFF_DB)

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set partition $::env(HANDOFF_PARTITION)

proc pins_failed {message} {
  puts "HANDOFF-ERROR $message"
  exit 1
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

set master [[ord::get_db] findMaster $partition]
if {$master eq "NULL"} {
  pins_failed "[$block getName] has no master $partition"
}
set width  [$master getWidth]
set height [$master getHeight]

# ----------------------------------------------------------------------------
# Pins in R0
# ----------------------------------------------------------------------------

# Positions are the centres of the pin shapes, from the partition's lower
# left corner, as its abstract gives them.
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] != 1} {
    pins_failed "pin [$mterm getName] has [llength $boxes] shapes, not one"
  }
  set box [lindex $boxes 0]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  if {$y2 != $height} {
    pins_failed "pin [$mterm getName] is not on the north edge"
  }
  lappend pins [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] \
    [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}
set pins [lsort -integer -index 4 [lsort -dictionary -index 0 $pins]]

set csv [open $::env(HANDOFF_PINS) w]
puts $csv "order,name,direction,use,layer,x_um,y_um,width_um,height_um"
set order 0
foreach pin $pins {
  lassign $pin name direction use layer x y pin_width pin_height
  incr order
  puts $csv [join [list $order $name [string tolower $direction] [string tolower $use] $layer \
    [um $x] [um $y] [um $pin_width] [um $pin_height]] ,]
}
close $csv

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    set box [$inst getBBox]
    lappend copies [list [$inst getName] [$inst getOrient] {*}[$inst getOrigin] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set copies [lsort -dictionary -index 0 $copies]
if {[llength $copies] != 4} {
  pins_failed "[llength $copies] copies of $partition, not four"
}

# Each row holds two copies side by side. The south row stands in R0 and
# the north row mirrored about x (MX), so both pin edges face the spine and
# every pin keeps its x in both rows.
set south [lrange [lsort -integer -index 5 $copies] 0 1]
set north [lrange [lsort -integer -index 5 $copies] 2 3]
foreach row {south north} orient {R0 MX} {
  set members [lsort -integer -index 4 [set $row]]
  foreach copy $members {
    if {[lindex $copy 1] ne $orient} {
      pins_failed "[lindex $copy 0] stands in [lindex $copy 1] in the $row row, not in $orient"
    }
  }
  if {[lindex $members 0 5] != [lindex $members 1 5]} {
    pins_failed "the $row row's copies stand at different heights"
  }
  set $row $members
}

set die [$block getDieArea]
set channel_south [expr {[lindex $south 1 4] - [lindex $south 0 6]}]
set channel_north [expr {[lindex $north 1 4] - [lindex $north 0 6]}]
set spine         [expr {[lindex $north 0 5] - [lindex $south 0 7]}]
set margin_west   [expr {[lindex $south 0 4] - [$die xMin]}]
set margin_east   [expr {[$die xMax] - [lindex $south 1 6]}]
set margin_south  [expr {[lindex $south 0 5] - [$die yMin]}]
set margin_north  [expr {[$die yMax] - [lindex $north 0 7]}]

# Placement grid of the top's rows
set row    [lindex [$block getRows] 0]
set site   [$row getSite]
set site_x [$site getWidth]
set site_y [$site getHeight]
lassign [$row getOrigin] row_x row_y
set off_grid {}
foreach copy $copies {
  lassign $copy name orient x y
  if {($x - $row_x) % $site_x != 0 || ([lindex $copy 5] - $row_y) % $site_y != 0} {
    lappend off_grid $name
  }
}
if {[llength $off_grid] > 0} {
  pins_failed "copies off the row grid: $off_grid"
}

# Pin centres on the top's routing tracks of each pin's layer, in every copy
set off_track 0
foreach pin $pins {
  lassign $pin name direction use layer x
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set origins [$grid getGridX]
  foreach copy $copies {
    if {[expr {[lindex $copy 4] + $x}] ni $origins} {
      incr off_track
    }
  }
}

set text [open $::env(HANDOFF_PLACEMENT) w]
puts $text "Placement of $partition in [$block getName]"
puts $text ""
puts $text "The partition measures [um $width] x [um $height] um, with its [llength $pins] signal pins on the north"
puts $text "edge in R0 (pin order in [file tail $::env(HANDOFF_PINS)]). Its four copies stand in two rows"
puts $text "of two: the south row in R0 and the north row mirrored about x (MX), so that both"
puts $text "pin edges face the spine and every pin keeps its x. Positions are in um from the"
puts $text "top's lower left corner; the origin is the placement point, which for MX is the"
puts $text "copy's upper left corner."
puts $text ""
puts $text [format "%-10s %-6s %-5s %22s %22s %22s" instance row orient origin "lower left" "upper right"]
foreach row {south north} {
  foreach copy [set $row] {
    lassign $copy name orient x y x1 y1 x2 y2
    puts $text [format "%-10s %-6s %-5s %22s %22s %22s" $name $row $orient \
      "([um $x], [um $y])" "([um $x1], [um $y1])" "([um $x2], [um $y2])"]
  }
}
puts $text ""
puts $text [format "%-44s %10s um" "channel between west and east, south row" [um $channel_south]]
puts $text [format "%-44s %10s um" "channel between west and east, north row" [um $channel_north]]
puts $text [format "%-44s %10s um" "spine between the rows" [um $spine]]
puts $text [format "%-44s %10s um" "west margin (clock trunk)" [um $margin_west]]
puts $text [format "%-44s %10s um" "east margin" [um $margin_east]]
puts $text [format "%-44s %10s um" "south margin" [um $margin_south]]
puts $text [format "%-44s %10s um" "north margin" [um $margin_north]]
puts $text [format "%-44s %10s um" "site width of the top's rows" [um $site_x]]
puts $text [format "%-44s %10s um" "row height of the top's rows" [um $site_y]]
puts $text [format "%-44s %10d" "copies off the row grid" [llength $off_grid]]
puts $text [format "%-44s %10d" "pin centres off their layer's tracks" $off_track]
puts $text ""
puts $text "Only power crosses a partition: its abstract closes Metal1 to TopMetal1 but for"
puts $text "the pin windows and the TopMetal1 supply straps, which the top joins from its"
puts $text "TopMetal2 grid. The top routes its signals to the pins in the spine."
close $text

puts "handoff: [llength $pins] pins of $partition, [llength $copies] copies, channel [um $channel_south] um,\
 spine [um $spine] um, $off_track pin centres off track"
