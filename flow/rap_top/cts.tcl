# ============================================================================
# cts.tcl : rap_top clock tree and repair settings
# ============================================================================

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set port_buffer_cell     sg13g2_buf_4

# Repair keeps the port buffers as placed, since it would take out those
# with slack to spare.
set keep_port_buffers    1

# ----------------------------------------------------------------------------
# Trunk and H-tree
# ----------------------------------------------------------------------------

# Buffers of the trunk and the H stand at most this far apart along the
# wire, and the first one at the clock port. Each partition's clock pin has
# an arm end of its own at the pin.
set trunk_buffer_cell    sg13g2_buf_16
set trunk_step           300.0
set arm_buffer_cell      sg13g2_buf_16
set arm_step             300.0
set arm_end_cell         sg13g2_buf_8

# The trunk and the H run on the thick upper layers with double spacing.
set trunk_layers         Metal4-TopMetal1

# ----------------------------------------------------------------------------
# Register taps
# ----------------------------------------------------------------------------

# The top's registers take their tap at the root. Buffers ahead of the tap
# delay it to the mean arrival at the partitions' sinks. Buffers, not delay
# cells, keep that balance alike at both corners, because the partitions'
# trees are built of buffers too.
set tap_buffer_cell      sg13g2_buf_8
set tap_delay_cell       sg13g2_buf_2
set tap_delay_limit      40

# The registers' trees arrive about 0.06 ns later once routed than on the
# placement estimates that the taps are balanced on (+0.013 ns after the
# tree, +0.075 ns at the end, +0.13 ns at sign-off), so the taps aim that
# much early.
set tap_route_allowance  0.06

# The kit's Liberty limits every output to a fanout of 8, clock nets too.
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffers          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_max_skew         0.12
set cts_max_slew         0.20

# No SRAMs at this level
set sram_early_limit     0.05
set sram_bank_lag_limit  0.15
set sram_bank_margin     0.02
set sram_read_reach      150.0
set sram_delay_cell      sg13g2_buf_1

# Arrival limits checked after the tree, at both corners, over every sink of
# both levels. The H's arms share 0.1 ns, and the top's registers stay within
# 0.15 ns of the partitions' mean.
set clock_skew_limit       0.70
set clock_latency_limit    5.10
set sram_offset_limit      0.10
set arm_spread_limit       0.10
set partition_offset_limit 0.15

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Sign-off times the slow corner with maximum RC, about 11% over the flow's
# nominal extraction, so a fifth of each slew and load limit is kept in
# hand. Without it two long select nets in the spine missed their slew
# limit at sign-off by 3%.
set repair_design_options {-slew_margin 20 -cap_margin 20}

# The functional constraints hold the test controls at 0, so the nets behind
# them carry no slew and repair passes them by. They switch when the tester
# changes mode, and the test-mode select of the partitions' resets runs
# 1.7 mm along the spine from one inverter, so repair sees them free and
# then holds them again.
set free_test_controls {scan_en 0 test_mode 0}

# Hold at the fast corner lost 0.07 ns from global to detailed route on the
# scan inputs' paths to the first flop of each chain, so repair aims past
# that loss.
set hold_margin          0.12
set setup_margin         0.15
