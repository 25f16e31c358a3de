{
  "top": "nts",
  "files": [
    "rtl/nts_pkg.sv",
    "rtl/nts_clock_gate.sv",
    "rtl_b/nts_sram_latent.sv",
    "rtl_b/nts_sram_weight.sv",
    "rtl/nts_lane_fill.sv",
    "rtl/nts_lane_addr.sv",
    "rtl/nts_lane_gather.sv",
    "rtl/nts_lane_interp.sv",
    "rtl/nts_lane_mlp.sv",
    "rtl/nts_lane_requant.sv",
    "rtl_b/nts_lane.sv",
    "rtl/nts_reset.sv",
    "rtl_b/nts_query_in.sv",
    "rtl/nts_dispatch.sv",
    "rtl_b/nts_fill.sv",
    "rtl/nts_collect.sv",
    "rtl_b/nts_regs.sv",
    "rtl_b/nts.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nts_tb",
    "files": [
      "tb/nts_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=fills",
      "+test=errors",
      "+test=backpressure",
      "+test=enable",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "defines": [
      "NTS_ECO2",
      "NTS_ECO3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nts_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "nts_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/nts_b.toml",
    "sdc": [
      "constraints/nts_b_func.sdc"
    ]
  },
  "goal": {
    "figure": "texel_interval_times_columns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
