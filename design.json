{
  "top": "canby_minv",
  "files": [
    "rtl/minv_reset_sync.sv",
    "rtl/minv_clock_gate.sv",
    "rtl/minv_sram_sp_256x34.sv",
    "rtl/minv_sram_1r1w_128x64.sv",
    "rtl/minv_prefix_adder.sv",
    "rtl/minv_sample_pipe.sv",
    "rtl/minv_axil.sv",
    "rtl/minv_gram_in.sv",
    "rtl/minv_inv_out.sv",
    "rtl/minv_recip_seed.sv",
    "rtl/minv_recip_core.sv",
    "rtl/minv_recip.sv",
    "rtl/minv_multiplier.sv",
    "rtl/minv_mac_col.sv",
    "rtl/minv_addtree.sv",
    "rtl/minv_xbar.sv",
    "rtl/minv_seq.sv",
    "rtl/minv_out_pass.sv",
    "rtl/minv_engine.sv",
    "rtl/canby_minv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "canby_minv_tb",
    "files": [
      "tb/canby_minv_tb_sample.sv",
      "tb/canby_minv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=axi_meet",
      "+test=edges",
      "+test=nosigma",
      "+test=framing",
      "+test=status_phase",
      "+test=rbound",
      "+test=coupled",
      "+test=wideshift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/minv_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/canby_minv_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_inversion_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A matrix inversion algorithm based on a dynamically reconfigurable array"
    ]
  }
}
