{
  "top": "pdaf_wsched",
  "files": ["rtl/pdaf_pkg.sv", "rtl/pdaf_[!pw]*.sv", "rtl/pdaf_wsched.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pdaf_wsched_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload +case=workload",
      "+test=throughput +case=throughput_a +full_rate",
      "+test=throughput +case=throughput_b +full_rate",
      "+test=throughput +case=throughput_c +full_rate",
      "+test=edges +case=edges",
      "+test=stream +case=stream",
      "+test=stream +case=stream +full_rate",
      "+test=outstanding +case=outstanding +seed=3",
      "+test=filter +case=filter +early_apply",
      "+test=evict +case=evict",
      "+test=resets",
      "+test=ring"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pdaf_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "window_cycles_at_8_correlators", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
