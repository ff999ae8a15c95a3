{
  "top": "pewee_wfr",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/gated_register.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_edge.sv",
    "rtl/reset_catch.sv",
    "rtl/sram_1p_1024x32.sv",
    "rtl/sram_1p_1024x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/front_end.sv",
    "rtl/centroid.sv",
    "rtl/pair_broadcast.sv",
    "rtl/lane.sv",
    "rtl/integrator.sv",
    "rtl/tip_tilt.sv",
    "rtl/state_memory.sv",
    "rtl/core_config.sv",
    "rtl/ring_node.sv",
    "rtl/pewee_wfr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.70,
      "target_ns": 8.70
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pewee_wfr_tb",
    "files": [
      "tb/pewee_wfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_traffic",
      "+test=frames",
      "+test=integrator",
      "+test=midframe",
      "+test=random",
      "+test=memory_order",
      "+test=fresh_commit",
      "+test=cut_walk"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pewee_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pewee_wfr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Surendran et al., \"Scalable Platform for Adaptive optics Real-time Control (SPARC) Part 2: FPGA implementation and performance\""
    ]
  }
}
