{
  "top": "chest_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fft_clk",
      "period_ns": 1.3563,
      "target_ns": 1.3563
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fft_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chest_tb",
    "files": [
      "tb/chest_model_pkg.sv",
      "tb/chest_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=full",
      "+test=virus",
      "+test=small",
      "+test=reference",
      "+test=core_reset",
      "+test=fft_reset",
      "+test=reset_sweep",
      "+test=backpressure",
      "+test=config",
      "+test=tag",
      "+test=tag_stall",
      "+test=tag_abort"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/chest_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "chest_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/chest_top.func.sdc",
      "constraints/chest_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_occasion_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}