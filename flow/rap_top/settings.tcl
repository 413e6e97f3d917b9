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
# Repair
# ----------------------------------------------------------------------------

# The kit's cells allow 2.5 ns of slew, and the spine's settings nets to the
# edge detectors came out of repair with 1.1 to 1.5 ns on sg13g2_buf_1 and
# nand2_1 stages. Sign-off's slow corner read that path 0.24 ns worse than
# the flow's extraction and 0.023 ns short at 8.000 ns after the BLANK ECO
# (run 30), so every stage repairs the top's data nets to 0.75 ns.
set repair_max_transition 0.75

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

# Repeaters between the partitions' scan pins and the scan ports: the weak
# ones are swapped after each repair (flow/common/feedthroughs.tcl).
set feedthrough_ports    {scan_in in scan_out out}
set feedthrough_weak     {sg13g2_buf_1 sg13g2_buf_2}
set feedthrough_repeater sg13g2_buf_4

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

# The map queue's counter was left over a partition by global placement and
# split between the spine and the north mouth by legalization (section 4 of
# runs/37), so the top legalizes ahead of the placed repair.
set legalize_before_repair 1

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

# One island beside each unit, aimed at the unit's named cells; the one
# without a unit stands at the spine's centre. The sample port's register
# heads the broadcast, whose copies stand in the partition mouths, so the
# sample port gives that island's place. The map port's island stands with
# its output registers in the north mouth.
set spare_units {
  centre    "spine centre"                {}
  sample    "sample port and broadcast"   {u_sample_port.*}
  register  "register port"               {u_register_port.*}
  sequencer "sequencer"                   {u_sequencer.*}
  collector "profile collector"           {u_collector.*}
  converter "log-power converter"         {u_log_converter.*}
  edge      "noise floor and edge search" {u_edge_detector.*}
  map       "map port"                    {u_map_port.out_* u_map_port.skid_*}
}
set spare_keep_out_regions  {mouth*}

# A channel's wires fan out to their pins where it ends at the die's edge.
# The map port's island placed over the north channel's mouth put global
# routing 8 tracks over there, against none with the island 72 um east of it.
set spare_channel_clearance 40.0

# The spine is a quarter full, so legalization fits the islands without
# crowding, while spreading the top's cells once more moved enough of the
# north mouth's cells to put global routing 10 tracks over at the channel.
set spare_respread          0
set spare_island_spacing    60.0
set spare_search_step       10.0
set spare_search_radius     200.0
set spare_unit_radius       60.0

# ----------------------------------------------------------------------------
# Cell kinds for the counts
# ----------------------------------------------------------------------------

set buffer_cells     {sg13g2_buf_* sg13g2_dlygate*}
set tie_cells        {sg13g2_tiehi sg13g2_tielo}
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
