{
  "top": "lzc_top",
  "files": ["build/eco/rtl/common/*.sv", "build/eco/rtl/lane/*.sv", "build/eco/rtl/top/*.sv"],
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
    "data": ["tests/cases_eco"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +revision=eco",
      "+test=lengths +revision=eco",
      "+test=short_matches +revision=eco",
      "+test=decode_errors +revision=eco",
      "+test=bus_errors +revision=eco",
      "+test=queue_full +revision=eco",
      "+test=raw +revision=eco",
      "+test=reset_core +revision=eco",
      "+test=reset_cfg +revision=eco",
      "+test=backpressure +seed=1 +revision=eco",
      "+test=backpressure +seed=2 +revision=eco",
      "+test=crafted +seed=3 +revision=eco"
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
