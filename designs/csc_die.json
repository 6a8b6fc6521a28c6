{
  "top": "csc_die",
  "files": [
    "build/csc_die_mend/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "top": "csc_die_tb",
    "files": [
      "model/csc_model.sv",
      "tb/csc_die_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=band",
      "+test=border",
      "+test=window",
      "+test=ties",
      "+test=saturation",
      "+test=period",
      "+test=resets",
      "+test=registers",
      "+test=review"
    ],
    "defines": [
      "TOP_MENDS"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csc_model.sv",
  "macros": [
    "csc_slice",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/csc_die.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ghits_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}