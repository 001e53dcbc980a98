// Top under a core reset while corner records wait at corner_, then checked
//
// Mudstone-LDC interface, section "Resets": while the core is in reset
// corner_valid (with camK_ready and pix_valid) stays low, and records in
// flight are lost. Each trial loads the registers, sends the test image on
// all four cameras and asserts core_rst_n alone while a record waits at the
// port: in trial 0 with corner_ready held low from the start and a full
// FIFO behind the waiting record, in trial 1 with corner_ready high and the
// reset asserted in a cycle in which corner_valid is high. corner_ready keeps
// its level through the reset and for QUIET_CYCLES after it, in which
// corner_valid must stay low and no record may be taken. The bench then
// loads the registers again, sends the first LINES lines of each camera's
// test image and checks every segment and corner record against the model
// (tests/unit/scan_vectors.py), CORNER_COUNT, and each partition's STATUS
// and ERRORS.
module mudstone_ldc_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mudstone_tb_pkg::*;

  localparam int QUIET_CYCLES = 2000;
  localparam int RECORD_TIMEOUT = 2000000;
  localparam int TRIALS = 2;

  `include "mudstone_ldc_bench.svh"

  // Ports quiet in a core reset, from its second core cycle (Mudstone-LDC
  // interface, section "Resets"), and corner_valid low in the window after
  // the reset, in which no record can have been made
  int core_reset_age = 0;
  bit quiet = 1'b0;
  int quiet_taken = 0;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) core_reset_age++;
    else core_reset_age = 0;
    if (core_reset_age >= 2) begin
      for (int k = 0; k < CAMERAS; k++)
        if (cam_ready[k] !== 1'b0) fail($sformatf("cam%0d_ready not low in the core reset", k));
      if (pix_valid !== 1'b0) fail("pix_valid not low in the core reset");
      if (corner_valid !== 1'b0) fail($sformatf("corner_valid %b in the core reset", corner_valid));
    end
    if (quiet && corner_valid !== 1'b0) begin
      fail($sformatf("corner_valid %b after the core reset, with no frame sent (corner_data %08x)",
                     corner_valid, corner_data));
      if (corner_ready === 1'b1) quiet_taken++;
    end
  end

  bit          corner_held = 1'b0;
  logic [31:0] corner_held_data;

  // A waiting record stays unchanged until it is taken, outside a reset
  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      corner_held = 1'b0;
    end else begin
      if (corner_held && (corner_valid !== 1'b1 || corner_data !== corner_held_data))
        fail($sformatf("waiting corner record %08x changed to %b %08x before it was taken", corner_held_data,
                       corner_valid, corner_data));
      corner_held = corner_valid === 1'b1 && corner_ready !== 1'b1;
      corner_held_data = corner_data;
    end
  end

  logic [31:0] seed;
  int          only_trial;

  // Trial 0: corner_ready low; trial 1: corner_ready high
  task automatic trial(int number);
    bit ready;
    int waited;
    int target;
    int seen;

    state = next_random(seed ^ (32'(number) * 32'h9E3779B9));
    ready = number != 0;

    // records flowing from a fresh start, then one waiting at the port
    checking = 1'b0;
    if (number != 0) begin
      core_reset();
      repeat (4) @(negedge reg_clk);
    end
    busy_segments = 0;
    busy_corners = 0;
    corner_ready = ready;
    load_registers();
    camera_stop = 1'b0;
    for (int k = 0; k < CAMERAS; k++) begin
      fork
        automatic int camera = k;
        image_lines(camera, LINES);
      join_none
    end
    if (!ready) begin
      // the first record, then more records in the FIFO behind it
      waited = 0;
      do begin
        @(negedge core_clk);
        waited++;
      end while (corner_valid !== 1'b1 && waited < RECORD_TIMEOUT);
      repeat (pick(0, 3000)) @(negedge core_clk);
    end else begin
      // a cycle in which corner_valid is high, after a random number of records
      target = pick(1, 400);
      waited = 0;
      seen = 0;
      do begin
        @(negedge core_clk);
        waited++;
        if (corner_valid === 1'b1) seen++;
      end while (seen < target && waited < RECORD_TIMEOUT);
    end
    if (corner_valid !== 1'b1) begin
      fail($sformatf("trial %0d: no corner record at the port after %0d cycles", number, waited));
      return;
    end

    // core reset alone, asserted while the record waits
    $display("trial %0d: core reset at cycle %0d with corner_ready %b, record %08x waiting, after %0d segments and %0d records",
             number, cycle, ready, corner_data, busy_segments, busy_corners);
    camera_stop = 1'b1;
    core_rst_n = 1'b0;
    cameras_idle();
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;

    // nothing is sent before a frame starts
    quiet = 1'b1;
    quiet_taken = 0;
    repeat (QUIET_CYCLES) @(negedge core_clk);
    quiet = 1'b0;
    if (quiet_taken != 0)
      fail($sformatf("trial %0d: %0d records taken in the %0d cycles after the core reset", number, quiet_taken,
                     QUIET_CYCLES));
    register_expect(12'h003, 32'd0, "CORNER_COUNT after the core reset");

    // the block works again
    for (int k = 0; k < CAMERAS; k++) begin
      segments[k] = 0;
      corners[k] = 0;
    end
    segment_open = 1'b0;
    corner_ready = 1'b1;
    checking = 1'b1;
    check_test_image(number);
  endtask

  string path;

  initial begin
    cameras_idle();
    if (!$value$plusargs("vectors=%s", path)) path = ".";
    if (!$value$plusargs("seed=%d", seed)) seed = 32'd1;
    if (!$value$plusargs("trial=%d", only_trial)) only_trial = -1;
    if (!load_vectors(path) || errors != 0) begin
      $display("FAIL mudstone_ldc_reset: no vectors");
      $finish;
    end else begin
      $display("seed %0d, %0d trials", seed, TRIALS);
      reset_all();
      register_expect(12'h000, ID_VALUE, "ID after reset");
      for (int number = 0; number < TRIALS; number++)
        if (only_trial < 0 || only_trial == number) trial(number);
      $display("%0d segments and %0d corners checked after the core resets", checked_segments, checked_corners);

      if (checked_corners == 0) fail("no corner record checked");
      if (errors == 0) $display("PASS mudstone_ldc_reset");
      else $display("FAIL mudstone_ldc_reset: %0d errors", errors);
      $finish;
    end
  end

  initial begin
    #100ms;
    $display("FAIL mudstone_ldc_reset: watchdog");
    $finish;
  end

endmodule
