# ============================================================================
# clock_tree.tcl : rap_top clock trunk, H-tree and register taps
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc box_centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------------
# Clock net and its sinks
# ----------------------------------------------------------------------------

set clock_bterm [$block findBTerm $clock_port]
set clock_net   [$clock_bterm getNet]
lassign [box_centre [[lindex [$clock_bterm getBPins] 0] getBBox]] port_x port_y

set partition_pins {}
set register_pins  {}
foreach iterm [$clock_net getITerms] {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master in $partition_cells} {
    lappend partition_pins $iterm
  } elseif {[matches_any $master $clock_gate_cells] || [[$iterm getMTerm] getSigType] eq "CLOCK"
            || [[$iterm getMTerm] getName] eq "CLK"} {
    lappend register_pins $iterm
  } else {
    stage_failed "clock net drives [$inst getName]/[[$iterm getMTerm] getName], which is no register, gate or partition"
  }
}
if {[llength $partition_pins] != 4} {
  stage_failed "expected four partition clock pins on $clock_port, found [llength $partition_pins]"
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

# The columns and rows follow from where the partitions stand. The root sits
# on the spine's centre line at the middle of the channel, which puts it
# equally far from the clock pins of the west and the east column.
set die    [$block getDieArea]
set die_x  [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set die_y  [microns [expr {([$die yMin] + [$die yMax]) / 2}]]

set west_x1 {}
set west_x2 {}
set east_x1 {}
set south_y2 {}
set north_y1 {}
set pin_columns [dict create]
foreach iterm $partition_pins {
  set box [[$iterm getInst] getBBox]
  lassign [box_centre [$iterm getBBox]] x y
  set column [expr {[microns [$box xMin]] < $die_x ? "west" : "east"}]
  dict lappend pin_columns $column [list $iterm $x $y]
  if {$column eq "west"} {
    set west_x1 [expr {$west_x1 eq "" ? [microns [$box xMin]] : min($west_x1, [microns [$box xMin]])}]
    set west_x2 [expr {$west_x2 eq "" ? [microns [$box xMax]] : max($west_x2, [microns [$box xMax]])}]
  } else {
    set east_x1 [expr {$east_x1 eq "" ? [microns [$box xMin]] : min($east_x1, [microns [$box xMin]])}]
  }
  if {[microns [$box yMin]] < $die_y} {
    set south_y2 [expr {$south_y2 eq "" ? [microns [$box yMax]] : max($south_y2, [microns [$box yMax]])}]
  } else {
    set north_y1 [expr {$north_y1 eq "" ? [microns [$box yMin]] : min($north_y1, [microns [$box yMin]])}]
  }
}

set margin_x [expr {([microns [$die xMin]] + $west_x1) / 2.0}]
set spine_y  [expr {($south_y2 + $north_y1) / 2.0}]
set root_x   [expr {($west_x2 + $east_x1) / 2.0}]

puts [format "clock: port at %.2f %.2f, trunk at x %.2f, spine centre y %.2f, root at %.2f %.2f" \
  $port_x $port_y $margin_x $spine_y $root_x $spine_y]

# ----------------------------------------------------------------------------
# Buffers by hand
# ----------------------------------------------------------------------------

set clock_instances {}
set clock_nets      {}

# A buffer centred on x y, driven from the input net, with a new output net
# of the given name. The buffer takes the name with "_buffer" added, since
# some netlist readers refuse a cell and a net of one name. Detailed
# placement moves it to the nearest free site.
proc clock_buffer {name cell x y input_net} {
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $::block $master ${name}_buffer]
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  $inst setLocation [to_dbu [expr {$x - [microns [$master getWidth]] / 2.0}]] \
                    [to_dbu [expr {$y - [microns [$master getHeight]] / 2.0}]]
  $inst setPlacementStatus PLACED
  lappend ::clock_instances ${name}_buffer
  lappend ::clock_nets $name
  return $output
}

# Points at most step apart from the start (left out) to the end (kept)
proc points_along {x1 y1 x2 y2 step} {
  set length [expr {hypot($x2 - $x1, $y2 - $y1)}]
  set count [expr {max(1, int(ceil($length / $step - 1e-6)))}]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    lappend points [list [expr {$x1 + ($x2 - $x1) * $i / double($count)}] [expr {$y1 + ($y2 - $y1) * $i / double($count)}]]
  }
  return $points
}

# Buffers along the points, each driving the next; returns the last net.
proc buffer_chain {prefix cell points input_net} {
  set net $input_net
  set index 0
  foreach point $points {
    lassign $point x y
    set net [clock_buffer ${prefix}_$index $cell $x $y $net]
    incr index
  }
  return $net
}

foreach iterm [concat $partition_pins $register_pins] {
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# From the port up the west margin to the spine's centre line, then east
# along it to the root. The first buffer stands at the port.
set trunk_points [list [list $margin_x $port_y]]
lappend trunk_points {*}[points_along $margin_x $port_y $margin_x $spine_y $trunk_step]
lappend trunk_points {*}[points_along $margin_x $spine_y $root_x $spine_y $trunk_step]
set root_net [buffer_chain clock_trunk $trunk_buffer_cell $trunk_points $clock_net]
set trunk_buffers [llength $trunk_points]

# ----------------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------------

# Each arm runs along the spine's centre line to the x of its column's two
# clock pins and splits there. Each pin has an arm end of its own at its
# mouth, like the partition's other pins, so its slew stays within the
# partition's own.
dict for {column pins} $pin_columns {
  set pin_x [lindex $pins 0 1]
  foreach pin $pins {
    if {abs([lindex $pin 1] - $pin_x) > 0.01} {
      stage_failed "the $column partitions' clock pins are not at one x"
    }
  }
  set points [points_along $root_x $spine_y $pin_x $spine_y $arm_step]
  set arm_net [buffer_chain clock_arm_$column $arm_buffer_cell [lrange $points 0 end-1] $root_net]
  foreach pin $pins {
    lassign $pin iterm x y
    set outline [[$iterm getInst] getBBox]
    set side [expr {$y > [microns [expr {([$outline yMin] + [$outline yMax]) / 2}]] ? 1 : -1}]
    set end_y [expr {$y + $side * $partition_mouth_offset}]
    set name clock_arm_${column}_end_[[$iterm getInst] getName]
    $iterm connect [clock_buffer $name $arm_end_cell $x $end_y $arm_net]
  }
}

# ----------------------------------------------------------------------------
# Register taps
# ----------------------------------------------------------------------------

# Each group of the top's registers has a tap of its own at the root: the
# free-running registers one, and each clock gate one for the registers
# behind it, because the tree builder does not balance gated branches
# against the rest. A gate's tap drives the gate alone.
set tap_y [expr {$spine_y + 10.0}]
set free_pins {}
set gate_pins {}
foreach iterm $register_pins {
  if {[matches_any [[[$iterm getInst] getMaster] getName] $clock_gate_cells]} {
    lappend gate_pins $iterm
  } else {
    lappend free_pins $iterm
  }
}

# A clock gate is moved to the centre of the registers that it gates, so
# that their tree spans half their spread. Placement puts it beside its
# enable logic, which left it up to 600 um to one side of the converter's
# registers, and the tree then came out 0.5 ns deeper than the free one.
foreach iterm $gate_pins {
  set inst   [$iterm getInst]
  set xs {}
  set ys {}
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$sink getIoType] eq "INPUT"} {
      lassign [box_centre [[$sink getInst] getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set master [$inst getMaster]
  $inst setLocation [to_dbu [expr {[mean $xs] - [microns [$master getWidth]] / 2.0}]] \
                    [to_dbu [expr {[mean $ys] - [microns [$master getHeight]] / 2.0}]]
  puts [format "clock: %s moved to the centre of its %d registers at %.1f %.1f" \
    [$inst getName] [llength $xs] [mean $xs] [mean $ys]]
}

set free_net [clock_buffer clock_tap $tap_buffer_cell $root_x $tap_y $root_net]
foreach iterm $free_pins {
  $iterm connect $free_net
}
set tap_groups [dict create clock_tap [get_pins -of_objects [get_nets clock_tap] -filter "direction == input"]]
set tree_nets [list clock_tap]

set index 0
foreach iterm $gate_pins {
  set name clock_tap_gate_$index
  set gate_net [clock_buffer $name $tap_buffer_cell $root_x [expr {$tap_y + 10.0 * ($index + 1)}] $root_net]
  $iterm connect $gate_net
  set gated_name [[[[$iterm getInst] findITerm GCLK] getNet] getName]
  dict set tap_groups $name [get_pins -of_objects [get_nets $gated_name] -filter "direction == input"]
  lappend tree_nets $gated_name
  incr index
}

detailed_placement

# ----------------------------------------------------------------------------
# Routing of the trunk and the H
# ----------------------------------------------------------------------------

create_ndr -name clock_trunk -spacing *2
foreach name $clock_nets {
  assign_ndr -ndr clock_trunk -net $name
}
set_net_routing -layers $trunk_layers [get_nets $clock_nets]

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

source tools/clock_tree.tcl
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}$cts_tool_options

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tap delays
# ----------------------------------------------------------------------------

# Each tap is delayed at the slow corner until its registers reach the mean
# of the partitions' sinks, the pin's arrival plus the middle of the view's
# latency range, less the allowance for routing. Buffers go in one at a
# time ahead of the tap buffer, until the shortfall is under half the last
# one's delay, which the next tap starts from. The registers' mean is taken
# once per tap, as an offset from the tap's input.
proc partition_mean {corner} {
  set times {}
  foreach pin [dict get [clock_sinks] partitions] {
    lassign [partition_latency $pin $corner] inside_min inside_max
    lappend times [expr {[clock_arrival $pin $corner] + ($inside_min + $inside_max) / 2.0}]
  }
  return [mean $times]
}

set delay_buffers 0
set stage 0.0
dict for {tap pins} $tap_groups {
  set tap_input [get_pins ${tap}_buffer/A]
  set target    [expr {[partition_mean slow] - $tap_route_allowance}]
  set offset    [expr {[mean [lmap pin $pins {clock_arrival $pin slow}]] - [clock_arrival $tap_input slow]}]
  set tap_time  [clock_arrival $tap_input slow]
  if {$tap_time + $offset - $target > $partition_offset_limit} {
    stage_failed [format "%s registers arrive %.3f ns after the partitions' mean without any delay" \
      $tap [expr {$tap_time + $offset - $target}]]
  }

  set added 0
  while {$target - $tap_time - $offset > $stage / 2.0} {
    if {$added >= $tap_delay_limit} {
      stage_failed [format "%s still %.3f ns early after %d delay buffers" $tap [expr {$target - $tap_time - $offset}] $added]
    }
    set location [list [expr {$root_x + 5.0 * ($added + 1)}] [expr {$spine_y - 10.0}]]
    insert_buffer -buffer_cell $tap_delay_cell -load_pins $tap_input -location $location \
      -buffer_name ${tap}_delay_buffer_ -net_name ${tap}_delay_
    incr added
    estimate_parasitics -placement
    set before   $tap_time
    set tap_time [clock_arrival $tap_input slow]
    set stage    [expr {$tap_time - $before}]
    set target   [expr {[partition_mean slow] - $tap_route_allowance}]
  }
  puts [format "clock: %s serves %d registers, %d delay buffers, aimed at %.3f ns, reaches %.3f ns" \
    $tap [llength $pins] $added $target [expr {$tap_time + $offset}]]
  incr delay_buffers $added
}

detailed_placement
estimate_parasitics -placement
puts [format "clock: %d trunk buffers, %d delay buffers ahead of the taps" $trunk_buffers $delay_buffers]

# The trunk, the H and the taps' delays stay as built through repair.
foreach name $clock_instances {
  set_dont_touch [get_cells $name]
}
foreach inst [get_cells -quiet clock_tap*_delay_*] {
  set_dont_touch $inst
}
