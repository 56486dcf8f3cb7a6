{
  "top": "pluvialis_flr",
  "files": [
    "build/eco/src/rtl/common/*.sv",
    "build/eco/src/rtl/slice/*.sv",
    "build/eco/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pluvialis_flr_tb",
    "files": [
      "build/eco/src/tb/flr_ref_model.sv",
      "build/eco/src/tb/pluvialis_flr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=scrub_load +seed=3",
      "+test=hazard +seed=4",
      "+test=retry +seed=5",
      "+test=backpressure +seed=6",
      "+test=one_slice +seed=7",
      "+test=flr_repeat +seed=8",
      "+test=resets +seed=9",
      "+test=apb +seed=10",
      "+test=mixed +seed=11",
      "+test=order +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/flr_ref_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "ctx_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pluvialis_flr/config.mk",
    "sdc": [
      "constraints/pluvialis_flr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_live_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
