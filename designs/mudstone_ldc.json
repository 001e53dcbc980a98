{
  "top": "mudstone_ldc",
  "files": [
    "rtl/common/ldc_clock_gate.sv",
    "rtl/common/ldc_clock_mux.sv",
    "rtl/common/ldc_reset_sync.sv",
    "rtl/common/ldc_sram_256x32.sv",
    "rtl/common/ldc_sram_512x64.sv",
    "rtl/common/ldc_sync.sv",
    "rtl/partition/ldc_pkg.sv",
    "rtl/partition/ldc_cordic_pkg.sv",
    "rtl/partition/bilinear.sv",
    "rtl/partition/cam_fill.sv",
    "rtl/partition/face_walker.sv",
    "rtl/partition/fetch_issue.sv",
    "rtl/partition/ldc_config.sv",
    "rtl/partition/ldc_coord_fifo.sv",
    "rtl/partition/ldc_cordic_rotate.sv",
    "rtl/partition/ldc_cordic_vector.sv",
    "rtl/partition/ldc_error_counter.sv",
    "rtl/partition/ldc_lens_poly.sv",
    "rtl/partition/ldc_partition.sv",
    "rtl/partition/ldc_ray.sv",
    "rtl/partition/line_cache.sv",
    "rtl/partition/ray_lane.sv",
    "rtl/partition/rect_out.sv",
    "rtl/top/corner_fifo.sv",
    "rtl/top/fast9.sv",
    "rtl/top/fast9_point.sv",
    "rtl/top/out_arbiter.sv",
    "rtl/top/out_segment_buffer.sv",
    "rtl/top/reg_port.sv",
    "rtl/top/test_ctrl.sv",
    "rtl/top/mudstone_ldc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "test_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mudstone_tb",
    "files": [
      "tb/mudstone_tb_pkg.sv",
      "tb/mudstone_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload",
      "tests/cases/backpressure",
      "tests/cases/geometry",
      "tests/cases/frames",
      "tests/cases/descending",
      "tests/cases/extremes",
      "tests/cases/fast9rate",
      "tests/cases/peak"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=geometry",
      "+test=frames",
      "+test=descending",
      "+test=extremes",
      "+test=fast9rate",
      "+test=peak",
      "+test=registers",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/detector.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "ldc_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mudstone_ldc/func.sdc"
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
