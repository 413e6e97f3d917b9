# ============================================================================
# settings.tcl : rap_top values shared by the stages
# ============================================================================

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Each flip-flop of synthesis and its muxed-scan twin
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set layout_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# TopMetal2 carries power alone.
set signal_layers    Metal1-TopMetal1
set west_pin_layers  {Metal3 Metal5}
set north_pin_layers {Metal2 Metal4}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The partitions' chains pass through scan_in/scan_out[15:0] as wired in the
# RTL. The top's own four chains take bits 19 to 16.
set scan_chains        4
set scan_chain_limit   600
set scan_first_port    16
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out

# First stages of synchronizers, which must never drive a scan output.
set synchronizer_first_stages {*stage1_q*}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set clock_port          clk
set partition_cells     {rap_group}
set partition_clock_pin clk

# ----------------------------------------------------------------------------
# Partition pins
# ----------------------------------------------------------------------------

# Inputs get a buffer stronger than the partition's driving cell, outputs one
# whose pin is well under the partition's least load. The offset puts them in
# the first row past the partition's halo.
set partition_input_mouth  sg13g2_buf_8
set partition_output_mouth sg13g2_buf_4
set partition_mouth_offset 5.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set placement_density 0.60

# ----------------------------------------------------------------------------
# Cell kinds for the counts
# ----------------------------------------------------------------------------

set buffer_cells     {sg13g2_buf_* sg13g2_dlygate*}
set tie_cells        {sg13g2_tiehi sg13g2_tielo}
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
