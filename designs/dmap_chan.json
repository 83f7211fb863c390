{
  "top": "dmap_chan",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sram_256x128.v",
    "rtl/chan_*.v",
    "rtl/dmap_chan.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dmap_tb",
    "instance": "dut.u_chan0",
    "files": [
      "rtl/sync_2ff.v",
      "rtl/sram_256x256.v",
      "rtl/top_*.v",
      "rtl/dmap_top.v",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmap_chan/config.mk",
    "sdc": [
      "constraints/dmap_chan.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
