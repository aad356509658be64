{
  "top": "herkimer_sm",
  "files": ["rtl/pkg/herkimer_pkg.sv", "rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.9433, "target_ns": 0.9433},
    {"port": "clk_fab", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "clk_stage", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fab_n", "active": "low", "sync": false},
    {"port": "rst_stage_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "herkimer_tb",
    "files": ["model/herkimer_model_pkg.sv", "tb/herkimer_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stage_latency",
      "+test=merge",
      "+test=cp_table",
      "+test=stitch",
      "+test=misses",
      "+test=backpressure",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_stage",
      "+test=reset_all +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/herkimer_model_pkg.sv",
  "macros": ["fakeram7_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_shots_in_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
