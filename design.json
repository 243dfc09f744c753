{
  "top": "pomelo_psa",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk_i", "period_ns": 0.714, "target_ns": 0.714},
    {"port": "apb_pclk_i", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_ni", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn_i", "active": "low", "sync": false}],
  "bench": {"top": "pomelo_psa_tb", "files": ["tb/pomelo_psa_tb.sv"], "inc": [], "data": ["tests/cases"],
            "seconds": 40, "plusargs": ["+test=workload"]},
  "spec": "doc/plan.rst",
  "model": "model/psa_model.py",
  "macros": ["fakeram7_256x32", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_points_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
