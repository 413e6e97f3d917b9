+define+FUNCTIONAL
rtl/rap_pkg.sv
rtl/rap_clock_gate.sv
rtl/rap_reset_sync.sv
rtl/rap_sync.sv
rtl/rap_sram_64x64.sv
rtl/rap_sram_512x64.sv
rtl/rap_sram_2p_512x32.sv
rtl/rap_group_input.sv
rtl/rap_weight_store.sv
rtl/rap_beamformer.sv
rtl/rap_group_settings.sv
rtl/rap_pass_control.sv
rtl/rap_corner_turn.sv
rtl/rap_pulse_compressor.sv
rtl/rap_power_stage.sv
rtl/rap_integrator.sv
rtl/rap_group.sv
rtl/rap_register_port.sv
rtl/rap_registers.sv
rtl/rap_sequencer.sv
rtl/rap_sample_port.sv
rtl/rap_broadcast.sv
rtl/rap_profile_collector.sv
rtl/rap_log_converter.sv
rtl/rap_edge_detector.sv
rtl/rap_map_port.sv
rtl/rap_top.sv
tests/unit/sg13g2_slgcp_1.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
tests/unit/rap_reset_pulse_tb.sv
