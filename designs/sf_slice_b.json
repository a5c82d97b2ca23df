{
  "top": "sf_slice",
  "files": [
    "build/rev_b/rtl/sf_pkg.sv",
    "build/rev_b/rtl/sf_clock_gate.sv",
    "build/rev_b/rtl/sf_sync.sv",
    "build/rev_b/rtl/sf_reset_sync.sv",
    "build/rev_b/rtl/sf_sram_256x128.sv",
    "build/rev_b/rtl/sf_sram_256x32.sv",
    "build/rev_b/rtl/sf_bank*.sv",
    "build/rev_b/rtl/sf_fe_*.sv",
    "build/rev_b/rtl/sf_frontend.sv",
    "build/rev_b/rtl/sf_event_counter.sv",
    "build/rev_b/rtl/sf_lane_retime.sv",
    "build/rev_b/rtl/sf_pipe_stage.sv",
    "build/rev_b/rtl/sf_csr.sv",
    "build/rev_b/rtl/sf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_csr",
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
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sf_slice_tb",
    "files": [
      "build/rev_b/tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=latency",
      "+test=directed",
      "+test=resets",
      "+test=csr",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=stress +seed=3",
      "+test=parking",
      "+test=parking_traffic",
      "+test=credits,backinv_rate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/rev_b/tb/sf_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "sf_bank",
    "sf_frontend"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sf_slice/config.mk",
    "sdc": [
      "constraints/sf_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
