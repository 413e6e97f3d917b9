# ============================================================================
# func.sdc : rap_group functional mode at 125 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Functional mode: scan muxes pass data, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset root is the synchronized reset
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] ports.sdc]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n comes from the top's reset register for this partition, which stands
# beside the broadcast registers. Its test-mode bypass and the mouth buffer
# add two stages, so it gets 0.3 ns more than they do.
set_input_delay {*}$outside -max  1.5 [get_ports rst_n]
set_input_delay {*}$outside -min -0.1 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains stay wired in this mode: scan_in reaches each chain's first scan
# input, whose check the cell keeps whatever scan_en is, and scan_out shows
# each chain's last flop. Their budget is the top's nominal 2 ns outside
# and its wire to the west edge.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 5.3 $scan_inputs
set_input_delay  {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 5.3 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
