// Top in scan test from a busy datapath and detector, then reset and checked
module mudstone_ldc_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mudstone_tb_pkg::*;

  localparam int START_MIN = 160000;
  localparam int START_MAX = 400000;
  localparam int BURST_MIN = 250;
  localparam int BURST_MAX = 1250;

  `include "mudstone_ldc_bench.svh"

  // ports stay quiet in test mode
  always @(posedge core_clk) begin
    if (test_mode === 1'b1) begin
      for (int k = 0; k < CAMERAS; k++)
        if (cam_ready[k] !== 1'b0) fail($sformatf("cam%0d_ready not low in test mode", k));
      if (pix_valid !== 1'b0) fail("pix_valid not low in test mode");
      if (corner_valid !== 1'b0) fail("corner_valid not low in test mode");
      if (reg_ack !== 1'b0) fail("reg_ack not low in test mode");
    end
  end

  // cameras: frames of random pixels, stopped at the test
  task automatic random_frame(int k);
    for (int y = 0; y < 480; y++) begin
      for (int b = 0; b < 320; b++) begin
        @(negedge core_clk);
        if (camera_stop) return;
        cam_valid[k] = 1'b1;
        cam_data[k] = 16'(pick(0, 65535));
        cam_sof[k] = (y == 0 && b == 0);
        cam_eol[k] = (b == 319);
        while (cam_ready[k] !== 1'b1 && !camera_stop) @(negedge core_clk);
      end
    end
    @(negedge core_clk);
    cam_valid[k] = 1'b0;
  endtask

  // Test protocol: test_mode changes while every clock is low, since the
  // clock muxes switch at once
  task automatic set_test_mode(bit value);
    do @(negedge test_clk);
    while (core_clk !== 1'b0 || reg_clk !== 1'b0);
    test_mode = value;
  endtask

  // whole shift cycles of five test_clk cycles, phase 0 first and the top
  // last, with scan_in applied and scan_out strobed once a cycle
  task automatic shift_burst(int shift_cycles);
    scan_en = 1'b1;
    for (int i = 0; i < shift_cycles; i++) begin
      scan_in = 16'(pick(0, 65535));
      repeat (5) @(negedge test_clk);
      if ($isunknown(scan_out)) fail($sformatf("scan_out unknown: %04x", scan_out));
    end
    scan_en = 1'b0;
  endtask

  task automatic capture_cycles(int count);
    repeat (count) @(negedge test_clk);
  endtask

  logic [31:0] seed;
  int          trials;
  int          only_trial;

  task automatic trial(int number);
    int start;
    int bursts;
    int length;
    string lengths;

    state = next_random(seed ^ (32'(number) * 32'h9E3779B9));
    start = pick(START_MIN, START_MAX);
    bursts = pick(2, 4);

    // busy datapath and detector
    checking = 1'b0;
    cameras_idle();
    reset_all();
    register_expect(12'h000, ID_VALUE, "ID after reset");
    load_registers();
    busy_segments = 0;
    busy_corners = 0;
    camera_stop = 1'b0;
    for (int k = 0; k < CAMERAS; k++) begin
      fork
        automatic int camera = k;
        random_frame(camera);
      join_none
    end
    repeat (start) @(negedge core_clk);

    // shift bursts with capture cycles between them
    camera_stop = 1'b1;
    set_test_mode(1'b1);
    $display("trial %0d: test mode at cycle %0d, %0d cycles after the setup, after %0d segments and %0d corners",
             number, cycle, start, busy_segments, busy_corners);
    lengths = "";
    for (int b = 0; b < bursts; b++) begin
      length = pick(BURST_MIN, BURST_MAX);
      lengths = {lengths, $sformatf(" %0d", length)};
      shift_burst(length);
      capture_cycles(pick(1, 8));
    end

    // resets asserted in test mode, released in functional mode
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_rst_n = 1'b0;
    scan_in = '0;
    cameras_idle();
    repeat (CORE_RESET_CYCLES) @(negedge test_clk);
    set_test_mode(1'b0);
    $display("trial %0d: bursts of%s shift cycles, out of test mode at cycle %0d", number, lengths, cycle);
    for (int k = 0; k < CAMERAS; k++) begin
      segments[k] = 0;
      corners[k] = 0;
    end
    segment_open = 1'b0;
    checking = 1'b1;
    reset_all();

    // the block works again
    register_expect(12'h000, ID_VALUE, "ID after the test");
    check_test_image(number);
  endtask

  string path;

  initial begin
    cameras_idle();
    if (!$value$plusargs("vectors=%s", path)) path = ".";
    if (!$value$plusargs("seed=%d", seed)) seed = 32'd1;
    if (!$value$plusargs("trials=%d", trials)) trials = 4;
    if (!$value$plusargs("trial=%d", only_trial)) only_trial = -1;
    if (!load_vectors(path) || errors != 0) begin
      $display("FAIL mudstone_ldc_scan: no vectors");
      $finish;
    end else begin
      $display("seed %0d, %0d trials", seed, trials);
      for (int number = 0; number < trials; number++)
        if (only_trial < 0 || only_trial == number) trial(number);
      $display("%0d segments and %0d corners checked after the tests", checked_segments, checked_corners);

      if (checked_segments == 0) fail("no trial run");
      if (errors == 0) $display("PASS mudstone_ldc_scan");
      else $display("FAIL mudstone_ldc_scan: %0d errors", errors);
      $finish;
    end
  end

  initial begin
    #200ms;
    $display("FAIL mudstone_ldc_scan: watchdog");
    $finish;
  end

endmodule
