{
  "top": "othrys_hsr",
  "files": [
    "rtl/hsr_pkg.sv",
    "rtl/hsr_apb_regs.sv",
    "rtl/hsr_back.sv",
    "rtl/hsr_clock_gate.sv",
    "rtl/hsr_core_regs.sv",
    "rtl/hsr_counter_bank.sv",
    "rtl/hsr_decrement_queue.sv",
    "rtl/hsr_depth_store.sv",
    "rtl/hsr_ds_lane.sv",
    "rtl/hsr_flush.sv",
    "rtl/hsr_front.sv",
    "rtl/hsr_input_queue.sv",
    "rtl/hsr_interp.sv",
    "rtl/hsr_release.sv",
    "rtl/hsr_reset_sync.sv",
    "rtl/hsr_sram_64x64.sv",
    "rtl/hsr_sync.sv",
    "rtl/hsr_tag_group.sv",
    "rtl/hsr_tag_store.sv",
    "rtl/othrys_hsr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "othrys_hsr_tb",
    "files": [
      "tb/hsr_model_pkg.sv",
      "tb/othrys_hsr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=resets +seed=1",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hsr_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/othrys_hsr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
