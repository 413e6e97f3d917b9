# ============================================================================
# check_floorplan.tcl : floorplan and scan rules on a placed design
# ============================================================================

set level   $::env(LEVEL)
set def     $::env(DEF)
set netlist $::env(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Macro orientations are by instance. At the top, a partition's orientation
# follows its row instead: the south row stands in R0, the north row in MX.
set rules [dict create \
  rap_group [dict create \
    start_utilization     52.0 \
    utilization_tolerance 1.0 \
    halo                  28.0 \
    pin_edges             {north} \
    signal_layers         Metal1-Metal5 \
    orientations          {u_weight_ram* MX u_turn_ram0* MX u_turn_ram1* R0 u_power_ram0* MX u_power_ram1* R0} \
    row_orientations      {} \
    channel_limit         {} \
    chains                4 \
    chain_limit           600 \
    block_chains          {} \
    spare_islands         12] \
  rap_top [dict create \
    start_utilization     {} \
    utilization_tolerance {} \
    halo                  {} \
    pin_edges             {west north} \
    signal_layers         Metal1-TopMetal1 \
    orientations          {} \
    row_orientations      {u_group* R0 MX} \
    channel_limit         40.0 \
    chains                4 \
    chain_limit           600 \
    block_chains          {u_group* 4} \
    spare_islands         8]]

if {![dict exists $rules $level]} {
  puts "check_floorplan: no rules for level $level"
  exit 1
}
set rule [dict get $rules $level]

set faults 0
proc fault {check message} {
  puts [format "FAIL  %-12s %s" $check $message]
  incr ::faults
}
proc pass {check message} {
  puts [format "PASS  %-12s %s" $check $message]
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

# The settings file is plain Tcl, read apart so that it cannot disturb this
# session.
set settings_file flow/$level/settings.tcl
if {![file exists $settings_file]} {
  fault settings "no $settings_file"
  set settings_file {}
}
set settings [interp create]
if {$settings_file ne "" && [catch {$settings eval [list source $settings_file]} message]} {
  fault settings "$settings_file does not read: $message"
}
proc setting {name {default {}}} {
  if {[$::settings eval [list info exists $name]]} {
    return [$::settings eval [list set $name]]
  }
  return $default
}

set scan_in_port     [setting scan_in_port scan_in]
set scan_out_port    [setting scan_out_port scan_out]
set scan_enable_port [setting scan_enable_port scan_en]
set first_stages     [setting synchronizer_first_stages {}]
set clock_port       [setting clock_port clk]
set island_cells     [setting spare_island_cells {}]

if {$settings_file ne ""} {
  foreach {name wanted} [list signal_layers [dict get $rule signal_layers] scan_chains [dict get $rule chains]] {
    set value [setting $name]
    if {$value ne $wanted} {
      fault settings "$name is '$value', the rule is '$wanted'"
    } else {
      pass settings "$name is $value"
    }
  }
  set limit [setting scan_chain_limit]
  if {$limit eq "" || $limit > [dict get $rule chain_limit]} {
    fault settings "scan_chain_limit is '$limit', the rule is at most [dict get $rule chain_limit]"
  } else {
    pass settings "scan_chain_limit is $limit"
  }
  foreach {name wanted} [list halo [dict get $rule halo] start_utilization [dict get $rule start_utilization]] {
    set value [setting $name]
    if {$value eq "" || $wanted eq ""} {
      continue
    }
    if {$name eq "start_utilization" && $value <= 1.0} {
      set value [expr {100.0 * $value}]
    }
    if {abs($value - $wanted) > 1e-6} {
      fault settings "$name is $value, the rule is $wanted"
    } else {
      pass settings "$name is $value"
    }
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]] {
  read_lef $lef
}
read_def $def

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc box_of {rect} {
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 - 1e-3 && $bx1 < $ax2 - 1e-3 && $ay1 < $by2 - 1e-3 && $by1 < $ay2 - 1e-3}]
}

proc grow {box by} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $by}] [expr {$y1 - $by}] [expr {$x2 + $by}] [expr {$y2 + $by}]]
}

proc clip {box to} {
  lassign $box x1 y1 x2 y2
  lassign $to tx1 ty1 tx2 ty2
  return [list [expr {max($x1, $tx1)}] [expr {max($y1, $ty1)}] [expr {min($x2, $tx2)}] [expr {min($y2, $ty2)}]]
}

# Area of a union of boxes, on the grid of their own edges
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x1 [lindex $xs $i]
    set x2 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y1 [lindex $ys $j]
      set y2 [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        if {[overlap [list $x1 $y1 $x2 $y2] $box]} {
          set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
          break
        }
      }
    }
  }
  return $area
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
  }
}

# The rows give the core, less what the rows under the macros lost.
set die_box  [box_of $die]
set core_box [box_of $core]
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x1 y1 x2 y2
  lassign $core_box cx1 cy1 cx2 cy2
  set core_box [list [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}] [expr {max($x2, $cx2)}] [expr {max($y2, $cy2)}]]
}
# Spare cells by island, from their names (spare_ISLAND_KINDn)
set islands [dict create]
set spare_area 0.0
foreach inst $cells {
  if {[regexp {^spare_(.+)_([a-z]+)([0-9]+)$} [$inst getName] -> island kind index]} {
    dict lappend islands $island $inst
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

puts [format "design      %s, die %.2f x %.2f um, %d macros, %d cells" $level \
  [expr {[lindex $die_box 2] - [lindex $die_box 0]}] [expr {[lindex $die_box 3] - [lindex $die_box 1]}] \
  [llength $macros] [llength $cells]]

# ----------------------------------------------------------------------------
# Utilization and keep-outs
# ----------------------------------------------------------------------------

set halo [dict get $rule halo]
if {$halo ne ""} {
  set kept_out {}
  foreach inst $macros {
    lappend kept_out [clip [grow [box_of [$inst getBBox]] $halo] $core_box]
  }
  lassign $core_box cx1 cy1 cx2 cy2
  set placeable [expr {($cx2 - $cx1) * ($cy2 - $cy1) - [union_area $kept_out]}]

  # The rule counts the synthesized cells, before scan flops and repair.
  set synthesized 0.0
  set unknown {}
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> name instance]} {
      if {$name in {module input output inout wire assign}} {
        continue
      }
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        lappend unknown $name
      } elseif {![$master isBlock]} {
        set synthesized [expr {$synthesized + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
  }
  close $channel
  if {[llength $unknown] > 0} {
    fault utilization "cells of $netlist without a LEF: [lrange [lsort -unique $unknown] 0 4]"
  }

  set placed 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
  }

  # The spare islands count as cells from the start.
  set start    [expr {100.0 * ($synthesized + $spare_area) / $placeable}]
  set now      [expr {100.0 * $placed / $placeable}]
  set wanted   [dict get $rule start_utilization]
  set summary  [format "%.1f %% at the start (%.0f um2 of synthesized cells and %.0f um2 of spare islands over %.0f um2), %.1f %% placed" \
    $start $synthesized $spare_area $placeable $now]
  if {abs($start - $wanted) > [dict get $rule utilization_tolerance]} {
    fault utilization "$summary, the rule is $wanted %"
  } else {
    pass utilization $summary
  }

  # No row and no cell may lie inside a macro's keep-out.
  set intruders 0
  foreach inst $macros {
    set zone [grow [box_of [$inst getBBox]] $halo]
    foreach row [$block getRows] {
      if {[overlap [box_of [$row getBBox]] $zone]} {
        fault keep-out "row [$row getName] lies within $halo um of [$inst getName]"
        incr intruders
      }
    }
    foreach cell $cells {
      if {[$cell isPlaced] && [overlap [box_of [$cell getBBox]] $zone]} {
        incr intruders
        if {$intruders <= 10} {
          fault keep-out "cell [$cell getName] lies within $halo um of [$inst getName]"
        }
      }
    }
  }
  if {$intruders == 0} {
    pass keep-out "[llength $macros] macros keep $halo um free of rows and cells"
  } elseif {$intruders > 10} {
    fault keep-out "$intruders intrusions in all"
  }
}

# ----------------------------------------------------------------------------
# Macro orientations and channels
# ----------------------------------------------------------------------------

foreach {pattern wanted} [dict get $rule orientations] {
  set found 0
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      incr found
      set orient [$inst getOrient]
      if {$orient ne $wanted} {
        fault orientation "[$inst getName] stands in $orient, the plan has $wanted"
      } else {
        pass orientation "[$inst getName] $orient"
      }
    }
  }
  if {$found != 1} {
    fault orientation "$found macros match $pattern, one expected"
  }
}

set middle [expr {([lindex $die_box 1] + [lindex $die_box 3]) / 2.0}]
foreach {pattern south north} [dict get $rule row_orientations] {
  set rows {}
  foreach inst $macros {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set box [box_of [$inst getBBox]]
    set in_south [expr {[lindex $box 3] <= $middle}]
    set wanted [expr {$in_south ? $south : $north}]
    if {[$inst getOrient] ne $wanted} {
      fault orientation "[$inst getName] stands in [$inst getOrient], its row has $wanted"
    } else {
      pass orientation "[$inst getName] [$inst getOrient]"
    }
    lappend rows [list $in_south $box [$inst getName]]
  }
  if {[llength $rows] == 0} {
    fault orientation "no macro matches $pattern"
  }

  # Plain channels between neighbours in a row
  set limit [dict get $rule channel_limit]
  foreach side {1 0} {
    set row {}
    foreach entry $rows {
      if {[lindex $entry 0] == $side} {
        lappend row [list [lindex $entry 1 0] [lindex $entry 1 2] [lindex $entry 2]]
      }
    }
    set row [lsort -real -index 0 $row]
    for {set i 0} {$i < [llength $row] - 1} {incr i} {
      set gap [expr {[lindex $row [expr {$i + 1}] 0] - [lindex $row $i 1]}]
      set pair "[lindex $row $i 2] and [lindex $row [expr {$i + 1}] 2]"
      if {$gap > $limit + 1e-6} {
        fault channel [format "%.2f um between %s, the rule is at most %.0f" $gap $pair $limit]
      } else {
        pass channel [format "%.2f um between %s" $gap $pair]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Pins and signal layers
# ----------------------------------------------------------------------------

lassign [split [dict get $rule signal_layers] -] lowest_name highest_name
set highest [[$tech findLayer $highest_name] getRoutingLevel]

set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fault pins "[$bterm getName] has no pin shape"
    incr misplaced
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lassign [box_of $box] x1 y1 x2 y2
      set edges {}
      if {abs($y2 - [lindex $die_box 3]) < 1e-3} { lappend edges north }
      if {abs($y1 - [lindex $die_box 1]) < 1e-3} { lappend edges south }
      if {abs($x1 - [lindex $die_box 0]) < 1e-3} { lappend edges west }
      if {abs($x2 - [lindex $die_box 2]) < 1e-3} { lappend edges east }
      set allowed 0
      foreach edge $edges {
        if {$edge in [dict get $rule pin_edges]} {
          set allowed 1
        }
      }
      if {!$allowed} {
        fault pins "[$bterm getName] lies on '[join $edges ,]', not on [join [dict get $rule pin_edges] { or }]"
        incr misplaced
      }
      if {[$layer getRoutingLevel] > $highest} {
        fault layers "pin [$bterm getName] is on [$layer getName], above $highest_name"
        incr misplaced
      }
    }
  }
}
if {$misplaced == 0} {
  pass pins "[llength [$block getBTerms]] pins on the [join [dict get $rule pin_edges] { and }] edge, none above $highest_name"
}

# Signal wires, where the design is routed: every layer named after ROUTED
# or NEW in the NETS section.
set wire_layers {}
set channel [open $def]
set in_nets 0
while {[gets $channel line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS\s} $line]
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
    dict incr wire_layers $layer
  }
}
close $channel
set high_wires 0
dict for {layer count} $wire_layers {
  set found [$tech findLayer $layer]
  if {$found eq "NULL" || [$found getRoutingLevel] > $highest} {
    fault layers "$count signal wires on $layer, above $highest_name"
    incr high_wires
  }
}
if {$high_wires == 0} {
  pass layers "signal wires on [expr {[dict size $wire_layers] ? [join [lsort [dict keys $wire_layers]] {, }] : {no layer yet}}], up to $highest_name allowed"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc signal_mterms {master direction} {
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend found $mterm
    }
  }
  return $found
}

# Buffers, inverters and delay cells: one signal in, one signal out
proc passes_through {master} {
  return [expr {![$master isBlock] && [llength [signal_mterms $master INPUT]] == 1 && [llength [signal_mterms $master OUTPUT]] == 1}]
}

proc output_net {inst} {
  set out [lindex [signal_mterms [$inst getMaster] OUTPUT] 0]
  return [[$inst findITerm [$out getName]] getNet]
}

proc bus_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return -1
}

# What a chain reaches next from a net, through buffers: scan inputs of
# flops and of partitions, and scan output ports.
proc chain_hops {start} {
  set hops {}
  set queue [list $start]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match "$::scan_out_port\\\[*" [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
        lappend hops [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match "$::scan_in_port\\\[*" $pin]} {
          lappend hops [list block $iterm]
        }
      } elseif {$pin eq "SCD"} {
        lappend hops [list flop $inst]
      } elseif {[passes_through $master]} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $hops
}

# The port that drives a net, through buffers
proc driving_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[passes_through [$inst getMaster]]} {
          set input [lindex [signal_mterms [$inst getMaster] INPUT] 0]
          set next [[$inst findITerm [$input getName]] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

set scan_flops  {}
set plain_flops {}
set clock_gates {}
foreach inst $cells {
  set master [$inst getMaster]
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  if {"SCD" in $pins} {
    lappend scan_flops $inst
  } elseif {"CLK" in $pins && "D" in $pins} {
    lappend plain_flops $inst
  } elseif {"GCLK" in $pins && "SCE" in $pins} {
    lappend clock_gates $inst
  }
}

if {[llength $plain_flops] > 0} {
  fault scan "[llength $plain_flops] flops are not scan flops, such as [[lindex $plain_flops 0] getName]"
}

# Scan enables of flops and clock gates come from the scan enable port.
set stray 0
foreach inst [concat $scan_flops $clock_gates] {
  set port [driving_port [[$inst findITerm SCE] getNet]]
  if {$port ne $scan_enable_port} {
    incr stray
    if {$stray <= 5} {
      fault scan "[$inst getName]/SCE comes from '$port', not $scan_enable_port"
    }
  }
}
if {$stray == 0} {
  pass scan "[llength $scan_flops] scan flops and [llength $clock_gates] clock gates enabled by $scan_enable_port"
}

set chained [dict create]
set own_chains 0
set block_chains [dict create]
foreach bterm [$block getBTerms] {
  if {![string match "$scan_in_port\\\[*" [$bterm getName]]} {
    continue
  }
  set index [bus_index [$bterm getName]]
  set net   [$bterm getNet]
  set flops {}
  set blocks {}
  set end {}
  for {set steps 0} {$steps <= [llength $scan_flops] + 16} {incr steps} {
    set hops [chain_hops $net]
    if {[llength $hops] != 1} {
      fault scan "chain $index has [llength $hops] successors after [expr {[llength $flops] ? [[lindex $flops end] getName] : [$bterm getName]}]"
      break
    }
    lassign [lindex $hops 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    } elseif {$kind eq "flop"} {
      if {[dict exists $chained [$object getName]]} {
        fault scan "chain $index meets [$object getName] a second time"
        break
      }
      dict set chained [$object getName] $index
      lappend flops $object
      set net [[$object findITerm Q] getNet]
    } else {
      set inst [$object getInst]
      lappend blocks [$inst getName]
      set out "$scan_out_port\[[bus_index [[$object getMTerm] getName]]\]"
      set net [[$inst findITerm $out] getNet]
    }
  }
  if {$end eq ""} {
    continue
  }
  if {[bus_index $end] != $index} {
    fault scan "chain $index ends at $end"
    continue
  }
  set count [llength $flops]
  if {$count > [dict get $rule chain_limit]} {
    fault scan "chain $index holds $count flops, the rule is at most [dict get $rule chain_limit]"
  }
  if {$count > 0} {
    foreach pattern $first_stages {
      if {[string match $pattern [[lindex $flops end] getName]]} {
        fault scan "chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
      }
    }

    # The hop to the scan output would load a partition pin's net and eat
    # into that pin's budget.
    set last [lindex $flops end]
    foreach iterm [[[$last findITerm Q] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        fault scan "chain $index ends on [$last getName], which drives the partition pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        break
      }
    }
  }
  if {[llength $blocks] == 0} {
    incr own_chains
    puts [format "chain %-3s %5d flops" $index $count]
  } else {
    foreach name $blocks {
      dict lappend block_chains $name $index
    }
    puts [format "chain %-3s %5d flops, through %s" $index $count [join $blocks {, }]]
  }
}

if {$own_chains != [dict get $rule chains]} {
  fault scan "$own_chains chains of this level's flops, the rule is [dict get $rule chains]"
} else {
  pass scan "$own_chains chains of at most [dict get $rule chain_limit] flops"
}

set loose [expr {[llength $scan_flops] - [dict size $chained]}]
if {$loose > 0} {
  fault scan "$loose scan flops are on no chain"
} else {
  pass scan "every scan flop is on a chain"
}

foreach {pattern wanted} [dict get $rule block_chains] {
  set found 0
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      incr found
      set count [expr {[dict exists $block_chains [$inst getName]] ? [llength [dict get $block_chains [$inst getName]]] : 0}]
      if {$count != $wanted} {
        fault scan "$count chains pass through [$inst getName], the rule is $wanted"
      } else {
        pass scan "$wanted chains pass through [$inst getName]"
      }
    }
  }
  if {$found == 0} {
    fault scan "no macro matches $pattern"
  }
}

# ----------------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------------

# Each island holds the cells of the settings' list. Every gate input and
# flop data pin is on the island's tielo, every flop reset on its tiehi,
# no gate output has a net, and each flop is clocked from the clock port.
set wanted_islands [dict get $rule spare_islands]
if {[dict size $islands] != $wanted_islands} {
  fault spares "[dict size $islands] spare islands, the rule is $wanted_islands"
}
set spare_faults 0
set spare_flops {}
dict for {island insts} $islands {
  set found [dict create]
  foreach inst $insts {
    regexp {_([a-z]+)[0-9]+$} [$inst getName] -> kind
    dict lappend found $kind [[$inst getMaster] getName]
  }
  set problems {}
  foreach {kind master_name count} $island_cells {
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : {}}]
    if {[llength $have] != $count || [llength [lsearch -all -inline -not -exact $have $master_name]] > 0} {
      lappend problems "$kind: [llength $have] cells ([join [lsort -unique $have] {, }]), $count $master_name wanted"
    }
    dict unset found $kind
  }
  dict for {kind masters} $found {
    lappend problems "[llength $masters] cells of kind $kind, none wanted"
  }

  set low  [$block findNet spare_${island}_low]
  set high [$block findNet spare_${island}_high]
  foreach inst $insts {
    set master [$inst getMaster]
    if {[string match sg13g2_tie* [$master getName]]} {
      continue
    }
    set flop [expr {"SCD" in [lmap mterm [$master getMTerms] {$mterm getName}]}]
    if {$flop} {
      lappend spare_flops $inst
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {$flop} {
        set wanted [dict create D $low RESET_B $high]
        if {[dict exists $wanted $pin] && $net ne [dict get $wanted $pin]} {
          lappend problems "[$inst getName]/$pin is not on its tie"
        }
        if {$pin eq "CLK" && [driving_port $net] ne $clock_port} {
          lappend problems "[$inst getName]/CLK is not clocked from $clock_port"
        }
      } elseif {[$iterm isInputSignal] && $net ne $low} {
        lappend problems "[$inst getName]/$pin is not on the island's tielo"
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        lappend problems "[$inst getName]/$pin drives [$net getName]"
      }
    }
  }
  foreach problem $problems {
    incr spare_faults
    if {$spare_faults <= 10} {
      fault spares "island $island: $problem"
    }
  }
}
if {$spare_faults > 10} {
  fault spares "$spare_faults island faults in all"
}
if {$spare_faults == 0 && [dict size $islands] == $wanted_islands} {
  pass spares [format "%d islands of %d cells, %.0f um2, %d flops, tied and clocked from %s" \
    [dict size $islands] [llength [lindex [dict values $islands] 0]] $spare_area [llength $spare_flops] $clock_port]
}

set spare_chains [dict create]
foreach inst $spare_flops {
  if {[dict exists $chained [$inst getName]]} {
    dict incr spare_chains [dict get $chained [$inst getName]]
  }
}
set spare_chained [tcl::mathop::+ 0 {*}[dict values $spare_chains]]
if {$spare_chained != [llength $spare_flops]} {
  fault spares "[expr {[llength $spare_flops] - $spare_chained}] of [llength $spare_flops] spare flops are on no chain"
} else {
  set spread {}
  foreach chain [lsort -integer [dict keys $spare_chains]] {
    lappend spread "$chain: [dict get $spare_chains $chain]"
  }
  pass spares "[llength $spare_flops] spare flops on the chains ([join $spread {, }])"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$faults > 0} {
  puts "FLOORPLAN FAIL $level, faults: $faults"
  exit 1
}
puts "FLOORPLAN PASS $level"
exit 0
