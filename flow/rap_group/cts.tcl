# ============================================================================
# cts.tcl : rap_group clock tree and repair settings
# ============================================================================

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set port_buffer_cell     sg13g2_buf_4

set keep_port_buffers    0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's Liberty limits every output to a fanout of 8, clock nets too.
# Clusters 60 um across gave leaves of five registers on average; at 100 um
# they take seven, with 25% fewer clock buffers and 0.1 mW less power at the
# same skew.
set cts_cluster_size     8
set cts_cluster_diameter 100
set cts_buffers          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The partition's share of the skew limit is 0.35 ns. The tree is built to
# 0.15 ns so that routing and the fast corner keep the rest.
set cts_max_skew         0.15
set cts_max_slew         0.20

# An SRAM clock pin that arrives this much before its own registers at the
# slow corner gets a delay buffer, which adds about twice as much.
set sram_early_limit     0.05
set sram_delay_cell      sg13g2_buf_1

# A read's capture bank may trail its SRAM by this much, the most that the
# partition's 0.35 ns share of the skew gives to a read, and must trail it
# by the margin at least, as the flow's wires estimate it.
set sram_bank_lag_limit  0.15
set sram_bank_margin     0.02
set sram_read_reach      150.0

# Arrival limits checked after the tree, at both corners
set clock_skew_limit     0.35
set clock_latency_limit  2.0
set sram_offset_limit    0.10

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Sign-off times the slow corner with maximum RC, about 11% over the flow's
# nominal extraction, and detailed routes run longer than global ones, so
# 30% of each slew and load limit is kept in hand. With 20% a beamformer
# output register still drove 309 fF against its limit of 300 at sign-off
# (without any margin a corner-turn read register drove 330 fF).
set repair_design_options {-slew_margin 30 -cap_margin 30}
set free_test_controls    {}

# Hold into the SRAM inputs needs about 0.1 ns more than the tables show.
# Sign-off times the slow corner with maximum RC, which reads about 0.2 ns
# worse than a nominal extraction: at 8.000 ns the flow's final layout
# showed +0.115 ns on nominal values where sign-off found -0.076 ns, on a
# MAC lane path whose sample register drove 97 fF through an inv_1 (run 30).
# The clock tree and global route still estimate nominal wires, so they keep
# 0.30 ns of setup in hand. The post-route repair times the slow corner on
# its own scale of the extraction (flow/common/setup.tcl), so its usual
# 0.10 ns limit stands there for the same margin.
set hold_margin          0.10
set setup_margin         0.30
set eco_setup_limit      0.10
