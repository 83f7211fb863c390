{
  "top": "dmap_top",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x256.v",
    "rtl/chan_*.v",
    "rtl/dmap_chan.v",
    "rtl/top_*.v",
    "rtl/dmap_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "reg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dmap_tb",
    "files": [
      "model/dmap_model.sv",
      "tb/dmap_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=traffic",
      "+test=latency",
      "+test=replay",
      "+test=backpressure",
      "+test=stale",
      "+test=packing",
      "+test=config",
      "+test=qam256",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmap_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "dmap_chan"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmap_top/config.mk",
    "sdc": [
      "constraints/dmap_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chan_mbins_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
