# ============================================================================
# ports.sdc : rap_top interfaces timed alike in both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the registers, because the
# neighbours are clocked from the same tree.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Sample port
# ----------------------------------------------------------------------------

set sample_inputs [get_ports {sample_valid sample_data[*]}]
set_input_delay  {*}$outside -max 3.4 $sample_inputs
set_input_delay  {*}$outside -min 0.0 $sample_inputs
set_output_delay {*}$outside -max 3.4 [get_ports sample_ready]
set_output_delay {*}$outside -min 0.0 [get_ports sample_ready]

# ----------------------------------------------------------------------------
# Map port
# ----------------------------------------------------------------------------

set map_outputs [get_ports {map_valid map_data[*] map_last}]
set_output_delay {*}$outside -max 4.3 $map_outputs
set_output_delay {*}$outside -min 0.0 $map_outputs
set_input_delay  {*}$outside -max 4.3 [get_ports map_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports map_ready]

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------

# The host side has no clock. reg_req passes a two-flop synchronizer, and
# address, data and direction are captured on the synchronized request, two
# edges after the first stage. reg_rdata is loaded a cycle before reg_ack.
# A bound of 5 ns, under one period, keeps both orders at the pins and lets a
# withdrawn request reach the first stage in the following cycle.
set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

# Asynchronous inputs, bounded in place of a budget
set_max_delay 5.0 -ignore_clock_latency -from $register_inputs
# No hold relation with an unclocked host
set_false_path -hold -from $register_inputs
# Asynchronous outputs, bounded in place of a budget
set_max_delay 5.0 -ignore_clock_latency -to $register_outputs
# No hold relation with an unclocked host
set_false_path -hold -to $register_outputs
