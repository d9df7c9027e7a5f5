{
  "top": "dpd",
  "files": ["rtl/dpd.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.8928572, "target_ns": 0.8928572},
    {"port": "clk_cfg", "period_ns": 1.7857143, "target_ns": 1.7857143},
    {"port": "clk_tx", "period_ns": 2.0345053, "target_ns": 2.0345053},
    {"port": "clk_obs", "period_ns": 2.0345053, "target_ns": 2.0345053},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false},
    {"port": "rst_tx_n", "active": "low", "sync": true},
    {"port": "rst_obs_n", "active": "low", "sync": true}
  ],
  "bench": {"top": "dpd_tb", "files": ["tb/dpd_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": ["fakeram7_256x32", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/dpd_func.sdc"]},
  "goal": {"figure": "bench_peak_beats_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["CORDIC16 reference design"]}
}
