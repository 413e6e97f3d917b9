# ============================================================================
# shift.sdc : rap_group scan shift mode at 25 MHz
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
# Test mode: the rst_n port is the reset root
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] ports.sdc]

# ----------------------------------------------------------------------------
# Reset and scan ports
# ----------------------------------------------------------------------------

# In test mode rst_n, scan_in and scan_out run between this partition and
# the tester at the top's west edge, so the tester's 10 ns and the wire across
# the top make up their budgets. rst_n reaches every flop's reset directly.
set_input_delay  {*}$outside -max 14.6 [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0  [get_ports rst_n]

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 13.3 $scan_inputs
set_input_delay  {*}$outside -min 0.0  $scan_inputs
set_output_delay {*}$outside -max 13.3 $scan_outputs
set_output_delay {*}$outside -min 0.0  $scan_outputs
