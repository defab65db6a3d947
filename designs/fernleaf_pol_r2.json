{
  "top": "fernleaf_pol",
  "files": [
    "rtl/fp_sram_128x64.sv",
    "rtl/fp_clock_gate.sv",
    "rtl/fp_sync.sv",
    "rtl/fp_policer_age.sv",
    "rtl/fp_policer_bucket.sv",
    "rtl/fp_policer_cfg.sv",
    "rtl/fp_policer_loop.sv",
    "rtl/fp_policer_pipe.sv",
    "rtl/fp_policer_profiles.sv",
    "rtl/fp_policer_refill.sv",
    "rtl/fp_policer.sv",
    "rtl/fp_packer_crc16.sv",
    "build/c1/rtl/fp_packer_lane.sv",
    "rtl/fp_packer_regs.sv",
    "rtl/fp_packer.sv",
    "rtl/fp_top_apb_bridge.sv",
    "rtl/fp_top_cfg_master.sv",
    "rtl/fp_top_cfg_relay.sv",
    "rtl/fp_top_egress.sv",
    "rtl/fp_top_ingress.sv",
    "rtl/fp_top_packer_feed.sv",
    "rtl/fp_top_policer_feed.sv",
    "rtl/fp_top_reset.sv",
    "rtl/fp_top_stamp.sv",
    "rtl/fernleaf_pol.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fernleaf_pol_tb",
    "files": [
      "tb/fp_ref_model.sv",
      "tb/fernleaf_pol_tb.sv"
    ],
    "inc": [],
    "defines": [
      "FP_STEPPING_C1"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=hazard +seed=2",
      "+test=age +seed=3",
      "+test=apb +seed=4",
      "+test=timeout +seed=5",
      "+test=reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=preset +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=color3 +seed=8",
      "+test=burst +seed=9",
      "+test=handshake +seed=10 +clk_period_ns=2.5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/fp_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fp_policer",
    "fp_packer"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/fernleaf_pol_r2.tcl",
    "sdc": [
      "constraints/fernleaf_pol_b0_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
