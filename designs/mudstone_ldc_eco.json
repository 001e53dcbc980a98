{
  "top": "mudstone_ldc",
  "files": [
    "build/eco/source/rtl/common/ldc_clock_gate.sv",
    "build/eco/source/rtl/common/ldc_clock_mux.sv",
    "build/eco/source/rtl/common/ldc_reset_sync.sv",
    "build/eco/source/rtl/common/ldc_sram_256x32.sv",
    "build/eco/source/rtl/common/ldc_sram_512x64.sv",
    "build/eco/source/rtl/common/ldc_sync.sv",
    "build/eco/source/rtl/partition/ldc_pkg.sv",
    "build/eco/source/rtl/partition/ldc_cordic_pkg.sv",
    "build/eco/source/rtl/partition/bilinear.sv",
    "build/eco/source/rtl/partition/cam_fill.sv",
    "build/eco/source/rtl/partition/face_walker.sv",
    "build/eco/source/rtl/partition/fetch_issue.sv",
    "build/eco/source/rtl/partition/ldc_config.sv",
    "build/eco/source/rtl/partition/ldc_coord_fifo.sv",
    "build/eco/source/rtl/partition/ldc_cordic_rotate.sv",
    "build/eco/source/rtl/partition/ldc_cordic_vector.sv",
    "build/eco/source/rtl/partition/ldc_error_counter.sv",
    "build/eco/source/rtl/partition/ldc_lens_poly.sv",
    "build/eco/source/rtl/partition/ldc_partition.sv",
    "build/eco/source/rtl/partition/ldc_ray.sv",
    "build/eco/source/rtl/partition/line_cache.sv",
    "build/eco/source/rtl/partition/ray_lane.sv",
    "build/eco/source/rtl/partition/rect_out.sv",
    "build/eco/source/rtl/top/corner_fifo.sv",
    "build/eco/source/rtl/top/fast9.sv",
    "build/eco/source/rtl/top/fast9_point.sv",
    "build/eco/source/rtl/top/out_arbiter.sv",
    "build/eco/source/rtl/top/out_segment_buffer.sv",
    "build/eco/source/rtl/top/reg_port.sv",
    "build/eco/source/rtl/top/test_ctrl.sv",
    "build/eco/source/rtl/top/mudstone_ldc.sv"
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
      "build/eco/source/tb/mudstone_tb_pkg.sv",
      "build/eco/source/tb/mudstone_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases/workload",
      "build/eco/source/tests/cases/backpressure",
      "build/eco/source/tests/cases/geometry",
      "build/eco/source/tests/cases/frames",
      "build/eco/source/tests/cases/descending",
      "build/eco/source/tests/cases/extremes",
      "build/eco/source/tests/cases/fast9rate"
    ],
    "plusargs": [
      "+test=workload +cases=build/eco/source/tests/cases",
      "+test=backpressure +seed=2 +cases=build/eco/source/tests/cases",
      "+test=geometry +cases=build/eco/source/tests/cases",
      "+test=frames +cases=build/eco/source/tests/cases",
      "+test=descending +cases=build/eco/source/tests/cases",
      "+test=extremes +cases=build/eco/source/tests/cases",
      "+test=fast9rate +cases=build/eco/source/tests/cases",
      "+test=registers +cases=build/eco/source/tests/cases",
      "+test=shift +cases=build/eco/source/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/source/model/detector.py",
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
