# ============================================================================
# settings.tcl : rap_group values shared by the stages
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

set signal_layers  Metal1-Metal5
set pin_layers     {Metal2 Metal4}

# ----------------------------------------------------------------------------
# Clock and scan
# ----------------------------------------------------------------------------

set clock_port         clk

set scan_chains        4
set scan_chain_limit   600
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out

# First stages of synchronizers, which must never drive a scan output.
set synchronizer_first_stages {*stage1_q*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Release 1.2's gating took 10,000 um2 of cells out of the same outline. At
# 0.62 the placer still packed the beamformer against the east SRAM column
# and global routing came out 16 tracks over the adjusted capacity there;
# 0.58 spreads the cells over the room that the multiplexers left.
set placement_density 0.58

# Each SRAM's read capture registers stand across the halo from its
# data-out pins (flow/common/capture_banks.tcl): release 1.2's worst setup
# path was a corner-turn read whose capture register stood far enough from
# the macro that the data-out pin drove 75 fF through a buffer.
set halo           28.0
set capture_macros {u_turn_ram0.u_macro u_turn_ram1.u_macro u_power_ram0.u_macro u_power_ram1.u_macro u_weight_ram.u_macro}
set capture_pins   {A_DOUT*}
set capture_rows   8

# ----------------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------------

# Cells of one island by kind, as instance names give them
set spare_island_cells {
  inv   sg13g2_inv_2     2
  nand  sg13g2_nand2_2   2
  nor   sg13g2_nor2_2    2
  mux   sg13g2_mux2_2    1
  xor   sg13g2_xor2_1    1
  aoi   sg13g2_a21oi_2   1
  oai   sg13g2_o21ai_1   1
  buf   sg13g2_buf_4     1
  flop  sg13g2_sdfrbp_1  2
  tielo sg13g2_tielo     1
  tiehi sg13g2_tiehi     1
}
set spare_island_rows 3

# Islands by band region of the floorplan and name, spread along x at the
# band's mid-height
set spare_bands {
  pin_edge_band pin_edge 6
  middle_band   middle   6
}
set spare_band_pitch     250.0

# At the pin-edge band's mid-height three of the six islands stood inside
# the boxes between the ends of 61 MAC lane and output paths with less than
# 1 ns of setup slack, the worst at +0.224 ns, and in release 1.4 they cost
# the beamformer's paths 0.267 ns. Those paths cross the band's upper half
# from x = 500 to 1000 um, while a tenth of the band's height above its
# floor fewer than 4 of them pass any point from x = 300 um east (run 30,
# scripts/records/island_paths.py), so the islands stand there.
set spare_band_heights {pin_edge_band 0.1}

# Legalized into the placement as it stood, the islands left 89% and 92%
# of the area about two of them in the pin-edge band filled, against 63% in
# the band, and global routing 10 tracks over beside them. The placer
# therefore spreads the bands' cells about the islands once more.
set spare_respread       1

set spare_island_spacing 60.0
set spare_search_step    10.0
set spare_search_radius  200.0
set spare_unit_radius    60.0

# ----------------------------------------------------------------------------
# Cell kinds for the counts
# ----------------------------------------------------------------------------

set buffer_cells     {sg13g2_buf_* sg13g2_dlygate*}
set tie_cells        {sg13g2_tiehi sg13g2_tielo}
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
