{
  "top": "lzc_top",
  "files": ["rtl/common/*.sv", "rtl/lane/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "clk_cfg", "period_ns": 1.818, "target_ns": 1.818}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": true}],
  "bench": {
    "top": "lzc_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=short_matches",
      "+test=decode_errors",
      "+test=bus_errors",
      "+test=queue_full",
      "+test=raw",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=crafted +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lzvn.py",
  "macros": ["fakeregfile_128x64", "fakeram7_256x256", "lzc_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/lzc_top/config.mk", "sdc": ["constraints/lzc_top.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
