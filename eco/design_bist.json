{
  "top": "txseq",
  "files": [
    "build/bist/src/rtl/txseq_pkg.sv",
    "build/bist/src/rtl/txseq_sync.sv",
    "build/bist/src/rtl/txseq_reset_sync.sv",
    "build/bist/src/rtl/txseq_clock_gate.sv",
    "build/bist/src/rtl/txseq_sram_256x64.sv",
    "build/bist/src/rtl/txseq_sram_256x32.sv",
    "build/bist/src/rtl/txseq_sample_pipe.sv",
    "build/bist/src/rtl/txseq_dist_engine.sv",
    "build/bist/src/rtl/txseq_mbist_collar.sv",
    "build/bist/src/rtl/txseq_law_buffer.sv",
    "build/bist/src/rtl/txseq_apb_bridge.sv",
    "build/bist/src/rtl/txseq_mbist.sv",
    "build/bist/src/rtl/txseq_regs.sv",
    "build/bist/src/rtl/txseq_surface_store.sv",
    "build/bist/src/rtl/txseq_table.sv",
    "build/bist/src/rtl/txseq_lane.sv",
    "build/bist/src/rtl/txseq_min_tree.sv",
    "build/bist/src/rtl/txseq_seq.sv",
    "build/bist/src/rtl/txseq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txseq_tb",
    "files": [
      "build/bist/src/tb/txseq_tb_apb_monitor.sv",
      "build/bist/src/tb/txseq_tb_law_monitor.sv",
      "build/bist/src/tb/txseq_tb_sample_bus.sv",
      "build/bist/src/tb/txseq_tb.sv"
    ],
    "inc": [
      "build/bist/src/tb"
    ],
    "data": [
      "build/bist/src/tests/cases",
      "build/bist/src/tests/mbist"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=focal",
      "+test=midframe",
      "+test=trigger",
      "+test=reset_traffic",
      "+test=reset_sweep_core",
      "+test=reset_sweep_apb",
      "+test=apb",
      "+test=mask_frames",
      "+test=mask_buffer",
      "+test=mask_registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/bist/src/model/txseq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_law_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Kinsman, unified fixed/floating-point error model, Section 5.1.1"
    ]
  }
}
