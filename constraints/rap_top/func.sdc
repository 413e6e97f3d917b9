# ============================================================================
# func.sdc : rap_top functional mode at 125 MHz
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
# Functional mode: each reset root is its synchronizer
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] ports.sdc]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n asserts at once and is released through the reset synchronizer, which
# is all that it reaches in this mode.
set reset_input [get_ports rst_n]

# Asynchronous reset, bounded to keep the wire to the synchronizer short
set_max_delay 5.0 -ignore_clock_latency -from $reset_input
# No removal relation with an unclocked reset
set_false_path -hold -from $reset_input

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains stay wired in this mode: scan_in reaches each chain's first scan
# input, whose check the cell keeps whatever scan_en is, and scan_out shows
# each chain's last flop. Both carry nothing here, so a nominal 2 ns outside
# keeps them timed.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 2.0 $scan_inputs
set_input_delay  {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 2.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
