{
  "top": "tfp_tile",
  "files": [
    "rtl/tfp_pkg.sv",
    "rtl/tfp_clock_gate.sv",
    "rtl/tfp_delay_line.sv",
    "rtl/tfp_rsqrt_seed.sv",
    "rtl/tfp_rsqrt.sv",
    "rtl/tfp_curvature.sv",
    "rtl/tfp_kink.sv",
    "rtl/tfp_chi2_cut.sv",
    "rtl/tfp_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tfp_tile_tb",
    "files": ["tb/tfp_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=latency",
      "+test=hold +seed=1",
      "+test=hold +seed=2",
      "+test=hold +seed=3",
      "+test=reset +seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tfp_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tfp_tile.mk", "sdc": ["constraints/tfp_tile.func.sdc"]},
  "goal": {"figure": "bench_tile_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
