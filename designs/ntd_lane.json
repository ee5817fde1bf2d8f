{
  "top": "ntd_lane",
  "files": ["rtl/ntd_lane*.v", "rtl/ntd_weight_memory.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ntd_tb",
    "files": ["rtl/ntd_bank.v", "rtl/ntd_dispatch.v", "rtl/ntd_fill.v", "rtl/ntd_hash.v", "rtl/ntd_merge.v", "rtl/ntd_register_port.v", "rtl/ntd_registers.v", "rtl/ntd_request_intake.v", "rtl/ntd_reset_sync.v", "rtl/ntd_scale_multiplier.v", "rtl/ntd_slot_tracker.v", "rtl/ntd_sync.v", "rtl/ntd_table_memory.v", "rtl/ntd_top.v", "tb/*.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "instance": "dut.u_lane0",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=fill", "+test=reset_core",
                 "+test=reset_cfg", "+test=reset_both +verilator+rand+reset+2 +verilator+seed+156", "+test=registers",
                 "+test=vectors", "+test=protocol", "+test=extremes", "+test=sparse"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ntd_model.py",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/ntd_lane/config.mk", "sdc": ["constraints/ntd_lane_func.sdc"]},
  "goal": {"figure": "texel_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A Generic Neuron VLSI Architecture"]}
}
