# ============================================================================
# cell_counts.tcl : cell counts and area by kind
# ============================================================================

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc report_cell_counts {file} {
  set kinds {logic flops gates buffers ties macros}
  foreach kind $kinds {
    set count($kind) 0
    set area($kind) 0.0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set kind logic
    if {[$master isBlock]} {
      set kind macros
    } elseif {[matches_any $name $::buffer_cells]} {
      set kind buffers
    } elseif {[matches_any $name $::tie_cells]} {
      set kind ties
    } elseif {[matches_any $name $::clock_gate_cells]} {
      set kind gates
    } elseif {[$master isSequential]} {
      set kind flops
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }

  set cells [expr {$count(logic) + $count(flops) + $count(gates) + $count(buffers) + $count(ties)}]
  set cell_area [expr {$area(logic) + $area(flops) + $area(gates) + $area(buffers) + $area(ties)}]
  set report [open $file w]
  puts $report [format "%-34s %8s %12s" "kind" "cells" "area um2"]
  puts $report [format "%-34s %8d %12.0f" "logic without buffers and ties" [expr {$count(logic) + $count(flops) + $count(gates)}] [expr {$area(logic) + $area(flops) + $area(gates)}]]
  puts $report [format "%-34s %8d %12.0f" "  of which flip-flops" $count(flops) $area(flops)]
  puts $report [format "%-34s %8d %12.0f" "  of which clock gates" $count(gates) $area(gates)]
  puts $report [format "%-34s %8d %12.0f" "buffers" $count(buffers) $area(buffers)]
  puts $report [format "%-34s %8d %12.0f" "tie cells" $count(ties) $area(ties)]
  puts $report [format "%-34s %8d %12.0f" "all standard cells" $cells $cell_area]
  puts $report [format "%-34s %8d %12.0f" "macros" $count(macros) $area(macros)]
  close $report
}
