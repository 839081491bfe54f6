{
  "top": "ccp_slice",
  "files": ["rtl/ccp_pkg.sv", "rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.94117, "target_ns": 0.94117},
    {"port": "clk_axi",  "period_ns": 1.88235, "target_ns": 1.88235}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_axi_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ccp_slice_tb",
    "files": ["tb/ccp_tb_pkg.sv", "tb/ccp_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=registers",
      "+test=rates",
      "+test=dcqcn",
      "+test=cnp",
      "+test=order",
      "+test=backpressure",
      "+test=reset_traffic",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_start +order=core_first +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_start +order=axi_first +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ccp_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["flow/constraints/ccp_slice_func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
