{
  "top": "txseq",
  "files": [
    "build/dbuf/src/rtl/txseq_pkg.sv",
    "build/dbuf/src/rtl/txseq_sync.sv",
    "build/dbuf/src/rtl/txseq_reset_sync.sv",
    "build/dbuf/src/rtl/txseq_clock_gate.sv",
    "build/dbuf/src/rtl/txseq_sram_256x64.sv",
    "build/dbuf/src/rtl/txseq_sram_256x32.sv",
    "build/dbuf/src/rtl/txseq_sram_2p_256x32.sv",
    "build/dbuf/src/rtl/txseq_sample_pipe.sv",
    "build/dbuf/src/rtl/txseq_dist_engine.sv",
    "build/dbuf/src/rtl/txseq_mbist_collar.sv",
    "build/dbuf/src/rtl/txseq_law_buffer.sv",
    "build/dbuf/src/rtl/txseq_apb_bridge.sv",
    "build/dbuf/src/rtl/txseq_mbist.sv",
    "build/dbuf/src/rtl/txseq_regs.sv",
    "build/dbuf/src/rtl/txseq_surface_store.sv",
    "build/dbuf/src/rtl/txseq_table.sv",
    "build/dbuf/src/rtl/txseq_lane.sv",
    "build/dbuf/src/rtl/txseq_min_tree.sv",
    "build/dbuf/src/rtl/txseq_seq.sv",
    "build/dbuf/src/rtl/txseq.sv"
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
      "build/dbuf/src/tb/txseq_tb_sram_pkg.sv",
      "build/dbuf/src/tb/txseq_tb_apb_monitor.sv",
      "build/dbuf/src/tb/txseq_tb_law_monitor.sv",
      "build/dbuf/src/tb/txseq_tb_sample_bus.sv",
      "build/dbuf/src/tb/txseq_tb.sv"
    ],
    "inc": [
      "build/dbuf/src/tb"
    ],
    "data": [
      "build/dbuf/src/tests/cases",
      "build/dbuf/src/tests/mbist"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modes +dbuf=deep",
      "+test=focal +dbuf=columns",
      "+test=midframe +bist=refusals +dbuf=overlap",
      "+test=trigger +bist=triggers +dbuf=stall",
      "+test=reset_traffic +bist=reset",
      "+test=reset_sweep_core +fault_set=1 +sram_fault_strip0=sa0:150:5 +sram_fault_strip1=sa1:90:33 +sram_fault_strip2=tfr:109:9 +sram_fault_strip3=tff:33:17 +sram_fault_surface=af:240:15:a +sram_fault_law=cw:42:16 +sram_fault_strip4=sa0:5:3 +sram_fault_strip5=sa1:201:40 +sram_fault_strip6=tfr:64:58 +sram_fault_strip7=tff:190:2",
      "+test=reset_sweep_apb +fault_set=2 +sram_fault_strip0=cb:58:62 +sram_fault_strip1=mw:231:47 +sram_fault_strip2=mw:146:40 +sram_fault_strip3=af:78:211 +sram_fault_surface=tfr:98:9:a +sram_fault_law=tff:20:7 +sram_fault_strip4=cb:17:30 +sram_fault_strip5=mw:99:13 +sram_fault_strip6=nb:120:45 +sram_fault_strip7=af:250:3",
      "+test=apb +fault_set=3 +bist=restart +sram_fault_strip0=mw:65:12 +sram_fault_strip1=cw:24:20 +sram_fault_strip2=sa0:7:54 +sram_fault_strip3=cb:156:30 +sram_fault_surface=sa0:100:5:b +sram_fault_law=sa1:201:11 +sram_fault_strip4=mw:222:7 +sram_fault_strip5=cw:140:60 +sram_fault_strip6=sa0:33:0 +sram_fault_strip7=cb:9:51",
      "+test=mask_frames +bist=test_mode +dbuf=ready",
      "+test=mask_buffer +fault_set=4 +sram_fault_strip0=af:197:44 +sram_fault_strip1=tff:131:58 +sram_fault_strip2=cw:176:3 +sram_fault_strip3=mw:122:35 +sram_fault_surface=cb:76:6 +sram_fault_law=af:86:244 +sram_fault_strip4=af:12:180 +sram_fault_strip5=tff:77:21 +sram_fault_strip6=cw:210:36 +sram_fault_strip7=mw:45:62",
      "+test=mask_registers +bist=pass +dbuf=pitch"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/dbuf/src/model/txseq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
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
