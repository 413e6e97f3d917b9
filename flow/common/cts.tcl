# ============================================================================
# cts.tcl : clock tree, post-tree constraints and timing repair
# ============================================================================

source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/cell_counts.tcl
source flow/common/clock_report.tcl
source flow/common/stage_report.tcl
source flow/$level/cts.tcl

read_db $build_dir/3_place.odb
read_constraints $::env(SDC)
read_wire_values

set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that switches gets a buffer of its own, so that its load and
# drive are the buffer's wherever the top places the partition. Constant
# ports and the clock are left out.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
detailed_placement

# Setup repair at the top took out the buffers of 42 inputs whose paths
# had slack to spare. A level that keeps its port buffers fixes every
# buffer that a port drives or that drives a port.
if {$keep_port_buffers} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[matches_any [[$inst getMaster] getName] $buffer_cells]} {
        set_dont_touch [get_cells [$inst getName]]
        incr kept
      }
    }
  }
  puts "ports: $kept port buffers kept through repair"
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# A level with its own clock structure builds it in its clock_tree.tcl,
# which also runs the tree builder on the nets that it leaves to it. The
# bounds on skew and slew are options of the router's own, which the tools
# folder turns into its command line.
if {[file exists flow/$level/clock_tree.tcl]} {
  source flow/$level/clock_tree.tcl
} else {
  source tools/clock_tree.tcl
  clock_tree_synthesis \
    -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}$cts_tool_options
}

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which the
# constraints look up once the tree is marked as built.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree clocks the write ports' SRAM pins up to 0.16 ns ahead of the
# registers that drive them, more than their 0.1 ns share of the skew. A
# write port's pin that is early by more than half the delay of a small
# buffer at the slow corner gets such a buffer in front. A read port's pin
# gets none, since its capture bank must not lead it: such a buffer put the
# corner-turn macros behind their banks (run 30). Global routing sets the
# read ports' pins against their banks (flow/common/global_route.tcl).
set delayed 0
set read_pins [lmap row [sram_bank_windows [dict get [clock_sinks] srams] slow] {get_full_name [lindex $row 0]}]
foreach row [sram_clock_offsets [dict get [clock_sinks] srams] slow] {
  lassign $row pin time own offset count
  if {[get_full_name $pin] ni $read_pins && $count > 0 && $offset < -$sram_early_limit} {
    set buffer [insert_buffer -buffer_cell $sram_delay_cell -load_pins $pin \
      -buffer_name sram_clock_delay -net_name sram_clock_delay]
    set_dont_touch $buffer
    incr delayed
    puts [format "clock: %s was %.3f ns early, delayed by a %s" [get_full_name $pin] [expr {-$offset}] $sram_delay_cell]
  }
}
if {$delayed > 0} {
  detailed_placement
  estimate_parasitics -placement
}

report_stage_timing 4_cts_before_repair $build_dir/cts_timing_before_repair.txt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

foreach {port value} $free_test_controls {
  unset_case_analysis [get_ports $port]
}
repair_design {*}$repair_design_options
foreach {port value} $free_test_controls {
  set_case_analysis $value [get_ports $port]
}
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

if {[info exists feedthrough_repeater]} {
  source flow/common/feedthroughs.tcl
  upsize_feedthroughs cts
}

detailed_placement
check_placement -verbose

global_connect
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set clock_figures [report_clock_arrivals $build_dir/cts_clock.txt]
report_stage_timing 4_cts $build_dir/cts_timing.txt
report_cell_counts $build_dir/cts_counts.txt
file delete $build_dir/cts_trees.txt
report_buffer_tree clk $build_dir/cts_trees.txt
report_buffer_tree $scan_enable_port $build_dir/cts_trees.txt

print_clock_figures $clock_figures

save_stage 4_cts

# ----------------------------------------------------------------------------
# Clock limits
# ----------------------------------------------------------------------------

foreach corner $timing_corners {
  dict with clock_figures $corner {
    if {$skew > $clock_skew_limit} {
      stage_failed [format "clock skew %.3f ns at %s exceeds %.2f ns" $skew $corner $clock_skew_limit]
    }
    if {$latency > $clock_latency_limit} {
      stage_failed [format "insertion delay %.3f ns at %s exceeds %.2f ns" $latency $corner $clock_latency_limit]
    }
    if {abs($sram_offset) > $sram_offset_limit} {
      stage_failed [format "SRAM clock pin %+.3f ns from its registers at %s, limit %.2f ns" $sram_offset $corner $sram_offset_limit]
    }
    if {[info exists arm_spread_limit] && $arm_spread > $arm_spread_limit} {
      stage_failed [format "partition clock pins spread over %.3f ns at %s, limit %.2f ns" $arm_spread $corner $arm_spread_limit]
    }
    if {[info exists partition_offset_limit] && abs($partition_offset) > $partition_offset_limit} {
      stage_failed [format "own registers %+.3f ns from the partitions' mean at %s, limit %.2f ns" \
        $partition_offset $corner $partition_offset_limit]
    }
  }
}
