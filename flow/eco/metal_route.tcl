# ============================================================================
# metal_route.tcl : touched nets routed with every other net held
# ============================================================================

# The router moves neighbouring wires and the clock trunk on a routed
# database, whatever their wire type or dont_touch. In this scratch session
# every other net becomes special, its wires copied shape by shape as
# special wires, so the router sees them as fixed metal and routes only the
# touched nets. The session starts from the patched DEF, and only the
# touched nets' wiring leaves it.

source flow/common/setup.tcl
source flow/$level/route.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $build_dir/6_1_patched.def
set block [ord::get_db_block]

# The DEF escapes brackets in net names, and the list has them plain.
proc plain_name {net} {
  return [string map {\\ {}} [$net getName]]
}

set channel [open $build_dir/metal_nets.txt]
set touched [split [string trim [read $channel]] \n]
close $channel

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

# A via's place is its origin, which lies off the centre of its box when
# its enclosures differ.
proc hold_wire {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via \
        [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [plain_name $net] in $touched} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    hold_wire $net
  }
  $net setSpecial
  lappend held_nets $net
}
set held [llength $held_nets]
puts "eco: $held nets held as special wires, [llength $touched] to route"

# A special wire loses its net's non-default rule, so the clock nets'
# wider spacing would no longer keep the touched nets away. The touched nets
# take a rule of their own instead, with each layer's default width and the
# widest spacing of any rule in the design. The splice drops it again.
set held_rule [odb::dbTechNonDefaultRule_create $block $::env(METAL_SPACING_RULE)]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set spacing [$layer getSpacing]
  foreach rule [$block getNonDefaultRules] {
    set layer_rule [$rule getLayerRule $layer]
    if {$rule ne $held_rule && $layer_rule ne "NULL"} {
      set spacing [expr {max($spacing, [$layer_rule getSpacing])}]
    }
  }
  set layer_rule [odb::dbTechLayerRule_create $held_rule $layer]
  $layer_rule setWidth [$layer getWidth]
  $layer_rule setSpacing $spacing
}
foreach name $touched {
  [$block findNet $name] setNonDefaultRule $held_rule
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer
global_route -verbose

set drc_file $build_dir/metal_route_drc.rpt
file delete $drc_file
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $drc_file \
  -verbose 1

set channel [open $drc_file]
set markers [regexp -all {violation type:} [read $channel]]
close $channel
set antenna_nets [check_antennas -report_file $build_dir/metal_route_antennas.txt]
puts "eco: touched nets routed, $markers router violations, $antenna_nets antenna violations"

# The held copies go before the DEF is written, since some of the router's
# patches have odd sizes that special wiring cannot carry. Every net but the
# touched ones leaves this session without wires.
foreach net $held_nets {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
write_def $build_dir/6_2_routed.def

if {$markers > 0} {
  stage_failed "$markers router violations on the touched nets, see $drc_file"
}
if {$antenna_nets > 0} {
  stage_failed "$antenna_nets antenna violations on the touched nets, and the change may add no diode"
}
