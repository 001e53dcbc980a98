{
  "top": "ldc_partition",
  "files": [
    "rtl/common/ldc_clock_gate.sv",
    "rtl/common/ldc_reset_sync.sv",
    "rtl/common/ldc_sram_512x64.sv",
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
    "rtl/partition/rect_out.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mudstone_tb",
    "files": [
      "rtl/common/ldc_clock_mux.sv",
      "rtl/common/ldc_sram_256x32.sv",
      "rtl/common/ldc_sync.sv",
      "rtl/top/corner_fifo.sv",
      "rtl/top/fast9.sv",
      "rtl/top/fast9_point.sv",
      "rtl/top/out_arbiter.sv",
      "rtl/top/out_segment_buffer.sv",
      "rtl/top/reg_port.sv",
      "rtl/top/test_ctrl.sv",
      "rtl/top/mudstone_ldc.sv",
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
      "tests/cases/peak"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=geometry",
      "+test=frames",
      "+test=descending",
      "+test=extremes",
      "+test=peak",
      "+test=registers",
      "+test=shift"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/specification.rst",
  "model": "model/partition.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ldc_partition/func.sdc"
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
