{
  "top": "frf",
  "files": [
    "rtl/frf_pkg.sv",
    "rtl/frf.sv",
    "rtl/frf_reset_sync.sv",
    "rtl/frf_sync.sv",
    "rtl/frf_clock_gate.sv",
    "rtl/frf_input.sv",
    "rtl/frf_lanes.sv",
    "rtl/frf_lane.sv",
    "rtl/frf_banks.sv",
    "rtl/frf_bank.sv",
    "rtl/frf_sram.sv",
    "rtl/frf_solver.sv",
    "rtl/frf_solver_output.sv",
    "rtl/frf_solver_response.sv",
    "rtl/frf_solver_reference.sv",
    "rtl/frf_solver_intake.sv",
    "rtl/frf_solver_det.sv",
    "rtl/frf_fp_from_int.sv",
    "rtl/frf_fp_mul.sv",
    "rtl/frf_fp_sum.sv",
    "rtl/frf_fp_div.sv",
    "rtl/frf_ahb.sv",
    "rtl/frf_cfg_cdc.sv",
    "rtl/frf_status_cdc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.5367,
      "target_ns": 9.5367
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frf_tb",
    "files": [
      "tb/frf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=backpressure",
      "+case=one_ref",
      "+case=full_scale",
      "+case=coherence",
      "+case=sequence",
      "+case=config",
      "+case=run_stop",
      "+case=resets",
      "+case=rates",
      "+case=random",
      "+case=reject"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/frf_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/frf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bin_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}