{
  "top": "wge_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/partition/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wge_tb",
    "files": [
      "sim/models/fakeram_256x64.sv",
      "sim/models/fakeram7_64x256.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +lanes=6",
      "+test=steal +lanes=6",
      "+test=backtoback +lanes=6",
      "+test=specials +lanes=6",
      "+test=backpressure +seed=1 +lanes=6",
      "+test=backpressure +seed=2 +lanes=6",
      "+test=clustered +lanes=6",
      "+test=apb +seed=2 +lanes=6",
      "+test=resets +seed=3 +lanes=6",
      "+test=resets +seed=4 +lanes=6"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/wge_model.py",
  "macros": [
    "wge_partition",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/wge_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
