{
  "top": "rxd_top",
  "files": [
    "rtl/rxd_pkg.sv",
    "rtl/rxd_frontend_pkg.sv",
    "rtl/rxd_schedule_pkg.sv",
    "rtl/rxd_sram_256x64.sv",
    "rtl/rxd_sram_256x16.sv",
    "rtl/rxd_clock_gate.sv",
    "rtl/rxd_sync.sv",
    "rtl/rxd_reset_sync.sv",
    "rtl/rxd_input.sv",
    "rtl/rxd_line_slice.sv",
    "rtl/rxd_line_buffer.sv",
    "rtl/rxd_outer_product.sv",
    "rtl/rxd_column_slice.sv",
    "rtl/rxd_column_sum.sv",
    "rtl/rxd_int_to_fp32.sv",
    "rtl/rxd_covariance.sv",
    "rtl/rxd_seed_table.sv",
    "rtl/rxd_fma.sv",
    "rtl/rxd_lane.sv",
    "rtl/rxd_solver.sv",
    "rtl/rxd_output.sv",
    "rtl/rxd_fifo_flush.sv",
    "rtl/rxd_async_fifo.sv",
    "rtl/rxd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "clk_mem",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxd_tb",
    "files": [
      "tb/rxd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short7",
      "+test=bubbles",
      "+test=stalls",
      "+test=reset_core",
      "+test=reset_mem",
      "+test=reset_both",
      "+test=singular",
      "+test=flags",
      "+test=flag_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxd_model",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rxd_func.sdc",
      "constraints/rxd_shift.sdc",
      "constraints/rxd_capture.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
