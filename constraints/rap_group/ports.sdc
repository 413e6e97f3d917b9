# ============================================================================
# ports.sdc : rap_group interfaces timed alike in both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Broadcast and configuration
# ----------------------------------------------------------------------------

# Both come from the top's per-partition stage register at the pin mouth.
# That register may be clocked 0.2 ns ahead of this partition's mean, so data
# can change just before the mean edge, hence the negative minimum.
set mouth_inputs [get_ports {bc_* cfg_*}]
set_input_delay {*}$outside -max  1.2 $mouth_inputs
set_input_delay {*}$outside -min -0.1 $mouth_inputs

# ----------------------------------------------------------------------------
# Dump
# ----------------------------------------------------------------------------

# The collector sits at the centre of the spine, about 1 mm from the pins.
set dump_outputs [get_ports {pw_valid pw_data[*]}]
set_output_delay {*}$outside -max 1.6 $dump_outputs
set_output_delay {*}$outside -min 0.0 $dump_outputs
set_input_delay  {*}$outside -max 1.6 [get_ports pw_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports pw_ready]
