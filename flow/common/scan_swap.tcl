# ============================================================================
# scan_swap.tcl : flip-flops swapped for their muxed-scan twins
# ============================================================================

# The twins have two more pins (SCD, SCE), so each flop is rebuilt under its
# own name. This runs before the power grid, since the stock scan
# replacement crashes on this kit once the grid exists.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

set plain_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

set swapped 0
foreach inst $plain_flops {
  set name   [$inst getName]
  set twin   [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set wiring {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend wiring [[$iterm getMTerm] getName] $net
    }
  }
  set region [$inst getRegion]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  if {$region ne "NULL"} {
    $region addInst $flop
  }
  foreach {pin net} $wiring {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable_net
  incr swapped
}

puts "scan: $swapped flip-flops swapped for scan twins"
