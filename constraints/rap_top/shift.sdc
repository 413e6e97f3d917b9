# ============================================================================
# shift.sdc : rap_top scan shift mode at 25 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift: every scan flop takes its scan input, clock gates are open
set_case_analysis 1 [get_ports scan_en]
# Test mode: the rst_n pin is the reset root at both levels
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] ports.sdc]

# ----------------------------------------------------------------------------
# Reset and scan ports
# ----------------------------------------------------------------------------

# The tester drives rst_n, scan_in and scan_out on the shift clock, with a
# quarter of the period each way. In test mode rst_n reaches every flop's
# reset directly, so recovery and removal are timed from the pin.
set tester_inputs  [get_ports {rst_n scan_in[*]}]
set tester_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 10.0 $tester_inputs
set_input_delay  {*}$outside -min 0.0  $tester_inputs
set_output_delay {*}$outside -max 10.0 $tester_outputs
set_output_delay {*}$outside -min 0.0  $tester_outputs
