{
  "top": "swizzler_partition",
  "files": ["build/eco_rtl/rtl/common/clock_gate.v", "build/eco_rtl/rtl/partition/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.893, "target_ns": 0.893}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "swizzler_tb",
    "instance": "dut.u_partition_0",
    "files": ["build/eco_rtl/rtl/top/*.v", "build/eco_rtl/tb/swizzler_tb.sv"],
    "inc": ["build/eco_rtl/tb"],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=formats",
      "+test=merge",
      "+test=grants +late=reuse",
      "+test=core_reset +late=reset",
      "+test=apb_reset",
      "+test=dead_tag",
      "+test=exhaustion +late=first_access",
      "+test=apb",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/swizzler_model.py",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/swizzler_partition/config.mk", "sdc": ["constraints/swizzler_partition_func.sdc"]},
  "goal": {"figure": "bench_beats_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
