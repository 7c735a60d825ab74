{
  "top": "spc_top",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.475, "target_ns": 12.475},
    {"port": "ring_clk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "spc_tb",
    "files": ["model/spc_model_pkg.sv", "tb/spc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/spc_model_pkg.sv",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/spc_top/config.mk", "sdc": ["constraints/spc_top.sdc"]},
  "goal": {"figure": "bench_max_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
