{
  "top": "rap_top",
  "files": [
    "build/eco_single/src/rtl/rap_pkg.sv",
    "build/eco_single/src/rtl/rap_reset_sync.sv",
    "build/eco_single/src/rtl/rap_clock_gate.sv",
    "build/eco_single/src/rtl/rap_sram_64x64.sv",
    "build/eco_single/src/rtl/rap_sram_512x64.sv",
    "build/eco_single/src/rtl/rap_sram_2p_512x32.sv",
    "build/eco_single/src/rtl/rap_group_input.sv",
    "build/eco_single/src/rtl/rap_group_settings.sv",
    "build/eco_single/src/rtl/rap_weight_store.sv",
    "build/eco_single/src/rtl/rap_beamformer.sv",
    "build/eco_single/src/rtl/rap_corner_turn.sv",
    "build/eco_single/src/rtl/rap_pulse_compressor.sv",
    "build/eco_single/src/rtl/rap_power_stage.sv",
    "build/eco_single/src/rtl/rap_integrator.sv",
    "build/eco_single/src/rtl/rap_pass_control.sv",
    "build/eco_single/src/rtl/rap_group.sv",
    "build/eco_single/src/rtl/rap_sync.sv",
    "build/eco_single/src/rtl/rap_register_port.sv",
    "build/eco_single/src/rtl/rap_registers.sv",
    "build/eco_single/src/rtl/rap_sequencer.sv",
    "build/eco_single/src/rtl/rap_sample_port.sv",
    "build/eco_single/src/rtl/rap_broadcast.sv",
    "build/eco_single/src/rtl/rap_profile_collector.sv",
    "build/eco_single/src/rtl/rap_log_converter.sv",
    "build/eco_single/src/rtl/rap_edge_detector.sv",
    "build/eco_single/src/rtl/rap_map_port.sv",
    "build/eco_single/src/rtl/rap_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rap_tb",
    "files": [
      "build/eco_single/src/tb/rap_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco_single/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=weights",
      "+test=swap",
      "+test=regport",
      "+test=reset +seed=2",
      "+test=settings",
      "+test=disable",
      "+test=edges",
      "+test=registers",
      "+test=codes",
      "+test=backpressure +seed=3",
      "+test=limits"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco_single/src/model/rap_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "rap_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rap_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_vector",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
