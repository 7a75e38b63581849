{
  "top": "lzc_lane",
  "files": ["build/eco/rtl/common/*.sv", "build/eco/rtl/lane/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "bench": {
    "top": "lzc_tb",
    "files": ["build/eco/rtl/top/*.sv", "tb/*.sv"],
    "instance": "dut.u_lane0",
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
  "macros": ["fakeregfile_128x64", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/lzc_lane/config.mk", "sdc": ["constraints/lzc_lane.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
