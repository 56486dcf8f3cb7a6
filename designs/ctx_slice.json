{
  "top": "ctx_slice",
  "files": [
    "rtl/common/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pluvialis_flr_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/flr_ref_model.sv",
      "tb/pluvialis_flr_tb.sv"
    ],
    "instance": "dut.u_slice0",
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
  "model": "tb/flr_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ctx_slice/config.mk",
    "sdc": [
      "constraints/ctx_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
