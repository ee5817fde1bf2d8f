{
  "top": "ntd_top",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "cfg_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ntd_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=fill", "+test=reset_core",
                 "+test=reset_cfg", "+test=reset_both +verilator+rand+reset+2 +verilator+seed+156", "+test=registers",
                 "+test=vectors", "+test=protocol", "+test=extremes", "+test=sparse"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ntd_model.py",
  "macros": ["fakeram7_256x256", "fakeram7_64x256", "ntd_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/ntd_top/config.mk", "sdc": ["constraints/ntd_top_func.sdc"]},
  "goal": {"figure": "texel_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A Generic Neuron VLSI Architecture"]}
}
