{
  "top": "kv_page_gather",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/kvg_bank.sv",
    "rtl/kvg_fetch.sv",
    "rtl/kvg_port.sv",
    "rtl/kvg_regs.sv",
    "rtl/kvg_regs_core.sv",
    "rtl/kvg_regs_host.sv",
    "rtl/kvg_sched_port.sv",
    "rtl/kvg_scheduler.sv",
    "rtl/kvg_score_pipe.sv",
    "rtl/kvg_tracker.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_3ff.sv",
    "rtl/kv_page_gather.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "kv_page_gather_tb",
    "files": [
      "tb/kv_page_gather_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=groups",
      "+test=backpressure",
      "+test=drift",
      "+test=acks",
      "+test=reuse",
      "+test=config",
      "+test=errors",
      "+test=resets",
      "+test=sweep",
      "+test=resets +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/kvg_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kv_page_gather.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Mechanisms for supporting speech-processing algorithms in a recurrent signal processor, section 4"
    ]
  }
}