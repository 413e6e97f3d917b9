# ============================================================================
# ports.sdc : rap_group interfaces timed alike in both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The top drives every input but clk through a buffer at the pin, whose own
# input may be slow after a long wire. Late paths take the buffer with that
# slow input, early ones with a sharp one, so both bound the top's slews.
set buffered_inputs [all_inputs -no_clocks]
set_driving_cell -max -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 1.0 -input_transition_fall 1.0 $buffered_inputs
set_driving_cell -min -lib_cell sg13g2_buf_4 -pin X $buffered_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_load 0.010 [all_outputs]

# Each output sees one mouth buffer's pin and a short stub in the top, about
# 0.01 pF. The dump and scan outputs keep the loads that a top without mouth
# buffers gave them (up to 0.211 pF on pw_valid), as margin for the next top.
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
# pw_ready crosses the same distance from the collector's ready register and
# then the mouth buffer, whose slow input costs it about 0.2 ns.
set dump_data [get_ports {pw_data[*]}]
set_output_delay {*}$outside -max 1.6 $dump_data
set_output_delay {*}$outside -min 0.0 $dump_data
set_output_delay {*}$outside -max 5.2 [get_ports pw_valid]
set_output_delay {*}$outside -min 0.0 [get_ports pw_valid]
set_input_delay  {*}$outside -max 2.8 [get_ports pw_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports pw_ready]
