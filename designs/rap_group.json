{
  "top": "rap_group",
  "files": [
    "rtl/rap_pkg.sv",
    "rtl/rap_reset_sync.sv",
    "rtl/rap_sync.sv",
    "rtl/rap_clock_gate.sv",
    "rtl/rap_sram_64x64.sv",
    "rtl/rap_sram_512x64.sv",
    "rtl/rap_sram_2p_512x32.sv",
    "rtl/rap_group_input.sv",
    "rtl/rap_group_settings.sv",
    "rtl/rap_weight_store.sv",
    "rtl/rap_beamformer.sv",
    "rtl/rap_corner_turn.sv",
    "rtl/rap_pulse_compressor.sv",
    "rtl/rap_power_stage.sv",
    "rtl/rap_integrator.sv",
    "rtl/rap_pass_control.sv",
    "rtl/rap_group.sv"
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
      "rtl/rap_register_port.sv",
      "rtl/rap_registers.sv",
      "rtl/rap_sequencer.sv",
      "rtl/rap_sample_port.sv",
      "rtl/rap_broadcast.sv",
      "rtl/rap_profile_collector.sv",
      "rtl/rap_log_converter.sv",
      "rtl/rap_edge_detector.sv",
      "rtl/rap_map_port.sv",
      "rtl/rap_top.sv",
      "build/bench/src/tb/rap_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bench/src/tests/cases"
    ],
    "instance": "dut.u_group0",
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
      "+test=backpressure +seed=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/bench/src/model/rap_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rap_group/settings.tcl",
    "sdc": [
      "constraints/rap_group/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
