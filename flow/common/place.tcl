# ============================================================================
# place.tcl : placement, scan stitching, repair and placed timing
# ============================================================================

source flow/common/setup.tcl
source flow/common/checks.tcl

read_db $build_dir/2_floorplan.odb
read_constraints $::env(SDC)
read_wire_values

set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers

# Detailed routing slows most on crowded lower layers, so global routing
# and the placer's congestion estimate leave them more room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $placement_density

# Spare islands go in while the floorplan's regions still give the bands
# and mouths, and ahead of the capture banks and the scan stitch.
source flow/common/spare_islands.tcl

source flow/common/regions.tcl
remove_regions

if {[info exists capture_macros]} {
  source flow/common/capture_banks.tcl
  place_capture_banks $capture_macros $capture_pins $capture_rows $halo $build_dir/capture_banks.txt
}

source flow/common/scan_stitch.tcl

if {[info exists partition_cells]} {
  source flow/common/partition_mouths.tcl
}

check_macros
check_supplies 0
check_constrained
save_stage 3_global

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Global placement leaves some cells over the macros. Repair on those places
# times a cluster as it never stands where legalization splits it between
# the rows on two sides of a macro, so a level can have its cells legalized
# first (legalize_before_repair 1).
if {[info exists legalize_before_repair] && $legalize_before_repair} {
  detailed_placement
}

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

if {[info exists feedthrough_repeater]} {
  source flow/common/feedthroughs.tcl
  upsize_feedthroughs place
}

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source flow/common/timing_report.tcl
report_placed_timing $build_dir/place_timing.txt

source flow/common/cell_counts.tcl
report_cell_counts $build_dir/place_counts.txt

save_stage 3_place
write_verilog $build_dir/3_place.v
