{
  "top": "pdct",
  "files": [
    "rtl/pdct_pkg.sv",
    "rtl/pdct.sv",
    "rtl/pdct_ahb.sv",
    "rtl/pdct_cdc_core.sv",
    "rtl/pdct_cdc_fabric.sv",
    "rtl/pdct_clock_gate.sv",
    "rtl/pdct_counters.sv",
    "rtl/pdct_ctx_store.sv",
    "rtl/pdct_out_queue.sv",
    "rtl/pdct_pipe.sv",
    "rtl/pdct_reaper.sv",
    "rtl/pdct_reset_sync.sv",
    "rtl/pdct_skid.sv",
    "rtl/pdct_sram_2048x39.sv",
    "rtl/pdct_sram_256x128.sv",
    "rtl/pdct_sram_256x32.sv",
    "rtl/pdct_sram_256x64.sv",
    "rtl/pdct_sync.sv",
    "rtl/pdct_tag_store.sv",
    "rtl/pdct_timebase.sv",
    "rtl/pdct_update.sv",
    "rtl/pdct_wheel.sv",
    "rtl/pdct_wheel_queue.sv",
    "rtl/pdct_wheel_slots.sv",
    "rtl/pdct_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
      "sync": true
    }
  ],
  "bench": {
    "top": "pdct_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram7_2048x39.sv",
      "tb/pdct_ref.sv",
      "tb/pdct_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=create_burst",
      "+test=expiry_burst",
      "+test=timers",
      "+test=buckets",
      "+test=races",
      "+test=reaper",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/pdct_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pdct_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_event_rate_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}