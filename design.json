{
  "top": "segment_fitter",
  "files": [
    "rtl/bit_sync.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/config_registers.v",
    "rtl/fit_cos_table.v",
    "rtl/fit_engine.v",
    "rtl/fit_multiplier.v",
    "rtl/fit_normalize.v",
    "rtl/fit_recip_table.v",
    "rtl/fit_solver.v",
    "rtl/hit_bank.v",
    "rtl/hit_converter.v",
    "rtl/iteration_sequencer.v",
    "rtl/mbist_controller.v",
    "rtl/reset_sync.v",
    "rtl/ring_bridge.v",
    "rtl/ring_node.v",
    "rtl/seed_queue.v",
    "rtl/segment_fitter.v",
    "rtl/segment_output.v",
    "rtl/sram_sp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "test_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "segment_fitter_tb",
    "files": [
      "tb/fit_model.sv",
      "tb/fit_stimulus.sv",
      "tb/segment_fitter_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=power_virus",
      "+test=bank_fill",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=ring",
      "+test=ring_traffic +seed=1",
      "+test=ring_traffic +seed=2",
      "+test=bist",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=edge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fit_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_candidate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
