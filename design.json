{
  "top": "rmdec",
  "files": [
    "rtl/rmdec_sync.sv",
    "rtl/rmdec_reset_sync.sv",
    "rtl/rmdec_clock_gate.sv",
    "rtl/rmdec_sram_512x64.sv",
    "rtl/rmdec_sram_256x32.sv",
    "rtl/rmdec_cdc.sv",
    "rtl/rmdec_ahb_regs.sv",
    "rtl/rmdec_ingest.sv",
    "rtl/rmdec_stage_mem.sv",
    "rtl/rmdec_lanes.sv",
    "rtl/rmdec_leaf_direct.sv",
    "rtl/rmdec_fht_engine.sv",
    "rtl/rmdec_pruner.sv",
    "rtl/rmdec_reencoder.sv",
    "rtl/rmdec_message.sv",
    "rtl/rmdec_sequencer.sv",
    "rtl/rmdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rmdec_tb",
    "files": [
      "tb/rmdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=codes",
      "+test=backpressure",
      "+test=regs",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets +seed=1",
      "+test=both_resets +seed=2",
      "+test=stop_restart",
      "+test=list_gain",
      "+test=ties"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rmdec_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/common.tcl",
    "sdc": [
      "constraints/rmdec_func_150.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codeword_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
