{
  "top": "txseq",
  "files": [
    "rtl/txseq_pkg.sv",
    "rtl/txseq_sync.sv",
    "rtl/txseq_reset_sync.sv",
    "rtl/txseq_clock_gate.sv",
    "rtl/txseq_sram_256x64.sv",
    "rtl/txseq_sram_256x32.sv",
    "rtl/txseq_sample_pipe.sv",
    "rtl/txseq_dist_engine.sv",
    "rtl/txseq_law_buffer.sv",
    "rtl/txseq_apb_bridge.sv",
    "rtl/txseq_regs.sv",
    "rtl/txseq_surface_store.sv",
    "rtl/txseq_table.sv",
    "rtl/txseq_lane.sv",
    "rtl/txseq_min_tree.sv",
    "rtl/txseq_seq.sv",
    "rtl/txseq.sv"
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
      "tb/txseq_tb_apb_monitor.sv",
      "tb/txseq_tb_law_monitor.sv",
      "tb/txseq_tb_sample_bus.sv",
      "tb/txseq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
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
      "+test=apb"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/txseq_model.py",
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
