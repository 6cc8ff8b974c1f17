{
  "top": "psel_top",
  "files": [
    "rtl/psel_pkg.sv",
    "rtl/psel_clkgate.sv",
    "rtl/psel_sram_256x128.sv",
    "rtl/psel_sram_64x256.sv",
    "rtl/psel_sram_128x64.sv",
    "rtl/psel_sram_256x64.sv",
    "rtl/psel_intake.sv",
    "rtl/psel_litcost.sv",
    "rtl/psel_cmdcost.sv",
    "rtl/psel_scorer.sv",
    "rtl/psel_cmdbuild.sv",
    "rtl/psel_engine.sv",
    "rtl/psel_skid.sv",
    "rtl/psel_lane_fifo.sv",
    "rtl/psel_dispatch.sv",
    "rtl/psel_bcast.sv",
    "rtl/psel_collect.sv",
    "rtl/psel_regfile.sv",
    "rtl/psel_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "aclk",
      "period_ns": 1.6,
      "target_ns": 1.6
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "psel_top_tb",
    "files": [
      "tb/psel_tb_pkg.sv",
      "tb/psel_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure +seed=2",
      "+test=streams +seed=3",
      "+test=tables",
      "+test=shared +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_axi +seed=7",
      "+test=reset_min +seed=8",
      "+test=review",
      "+test=lit2copy +seed=9",
      "+test=dense"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/psel_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x64",
    "psel_engine"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
