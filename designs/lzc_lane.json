{
  "top": "lzc_lane",
  "files": ["rtl/common/*.sv", "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "bench": {
    "top": "lzc_tb",
    "files": ["rtl/top/*.sv", "tb/*.sv"],
    "instance": "dut.u_lane0",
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
  "macros": ["fakeregfile_128x64", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/lzc_lane/config.mk", "sdc": ["constraints/lzc_lane.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
