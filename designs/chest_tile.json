{
  "top": "chest_tile",
  "files": [
    "rtl/chest_tile.sv",
    "rtl/chest_despread.sv",
    "rtl/chest_tap_window.sv",
    "rtl/chest_xbar.sv",
    "rtl/chest_mac_lane.sv",
    "rtl/chest_est_pack.sv",
    "rtl/chest_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "chest_tb",
    "files": [
      "rtl/chest_bcast.sv",
      "rtl/chest_cfg_parser.sv",
      "rtl/chest_in_fifo.sv",
      "rtl/chest_merge.sv",
      "rtl/chest_merge_column.sv",
      "rtl/chest_ref_seq.sv",
      "rtl/chest_reset_sync.sv",
      "rtl/chest_sched.sv",
      "rtl/chest_sram_128x64_1r1w.sv",
      "rtl/chest_sram_256x64.sv",
      "rtl/chest_sync.sv",
      "rtl/chest_top.sv",
      "rtl/chest_zc_table.sv",
      "tb/chest_model_pkg.sv",
      "tb/chest_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=full",
      "+test=virus",
      "+test=small",
      "+test=reference",
      "+test=core_reset",
      "+test=fft_reset",
      "+test=reset_sweep",
      "+test=backpressure",
      "+test=config"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/chest_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/chest_tile.func.sdc",
      "constraints/chest_tile.shift.sdc"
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