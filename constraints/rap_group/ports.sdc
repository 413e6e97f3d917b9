# ============================================================================
# ports.sdc : rap_group interfaces timed alike in both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The routed top of b236093 loaded the dump and scan outputs with up to
# 0.144, 0.096 and 0.170 pF of wire at the slow corner.
set_load 0.150 [get_ports pw_valid]
set_load 0.100 [get_ports {pw_data[*]}]
set_load 0.180 [get_ports {scan_out[*]}]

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
# pw_valid also passes the collector's handshake logic to the converter's
# enables, 4.7 ns in the routed top of b236093, so it gets the longer budget.
set dump_data [get_ports {pw_data[*]}]
set_output_delay {*}$outside -max 1.6 $dump_data
set_output_delay {*}$outside -min 0.0 $dump_data
set_output_delay {*}$outside -max 5.2 [get_ports pw_valid]
set_output_delay {*}$outside -min 0.0 [get_ports pw_valid]
set_input_delay  {*}$outside -max 2.3 [get_ports pw_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports pw_ready]
