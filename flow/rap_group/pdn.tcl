# ============================================================================
# pdn.tcl : rap_group power grid
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Metal1 rails and Metal5 both run east-west here, so the rails join the
# TopMetal1 straps directly through via stacks. The TopMetal1 straps are the
# partition's supply pins, where the top's TopMetal2 grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.80 -pitch 75.60 -offset 18.90 -spacing 35.00

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs' supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4 over
# the full macro height. At a 25.2 um pitch, Metal5 straps of each net cross
# even the 64 um tall weight macro at least twice.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.20 -pitch 25.20 -offset 4.20 -spacing 10.40

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
