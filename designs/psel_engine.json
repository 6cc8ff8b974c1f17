{
  "top": "psel_engine",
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
    "rtl/psel_engine.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8, "target_ns": 0.8}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "psel_engine_tb",
    "files": ["tb/psel_tb_pkg.sv", "tb/psel_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases/engine"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure +seed=2",
      "+test=boundaries +seed=3",
      "+test=review",
      "+test=fullrun",
      "+test=meta_blocks",
      "+test=tables",
      "+test=reset +seed=4",
      "+test=dense",
      "+test=dense_stalls +seed=5",
      "+test=fullrun_stretch +seed=6"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/psel_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "bench_max_engine_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
