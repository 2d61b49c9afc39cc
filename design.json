{
  "top": "canby_minv",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "axi_clk", "period_ns": 1.886, "target_ns": 1.886}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "canby_minv_tb",
    "files": [],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": []
  },
  "spec": "doc/specification.rst",
  "model": "model/minv_model.py",
  "macros": ["fakeram7_256x34", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/canby_minv_func.sdc", "constraints/canby_minv_shift.sdc"]},
  "goal": {"figure": "bench_inversion_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A matrix inversion algorithm based on a dynamically reconfigurable array"]}
}
