// Unit testbench for rect_out: random segments under credit, random ready
module rect_out_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ldc_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_header = 1'b0;
  logic [31:0] in_data = '0;
  logic [7:0]  in_pixel0 = '0;
  logic [7:0]  in_pixel1 = '0;
  logic [1:0]  in_count = '0;
  logic        rect_valid;
  logic        rect_ready = 1'b0;
  logic [15:0] rect_data;
  logic        rect_last;
  logic        credit;

  rect_out dut (.*);

  always #4 clk = ~clk;

  int errors = 0;
  int credits = OUTPUT_BEATS;
  logic [16:0] expected [$];
  int received = 0;
  int segments_sent = 0;
  int segments_received = 0;
  logic        held_valid = 1'b0;
  logic [16:0] held_beat;

  task automatic fail(input string message);
    if (errors < 20) $display("ERROR: %s", message);
    errors++;
  endtask

  // port side: every beat in order, held while not taken
  always @(posedge clk) begin
    if (credit) credits++;
    if (rst_n) begin
      if (held_valid && !(rect_valid && {rect_last, rect_data} == held_beat))
        fail("beat changed before it was taken");
      held_valid = rect_valid && !rect_ready;
      held_beat = {rect_last, rect_data};
      if (rect_valid && rect_ready) begin
        if (expected.size() == 0) begin
          fail("unexpected beat");
        end else begin
          logic [16:0] beat;
          beat = expected.pop_front();
          if ({rect_last, rect_data} !== beat)
            fail($sformatf("beat %0d: %05x expected %05x", received, {rect_last, rect_data}, beat));
        end
        received++;
        if (rect_last) segments_received++;
      end
    end else if (rect_valid) begin
      fail("rect_valid in reset");
    end
  end

  bit stop_ready = 1'b0;

  always @(negedge clk) begin
    if (stop_ready) rect_ready <= 1'b0;
    else case ((received / 500) % 3)
      0: rect_ready <= 1'b1;
      1: rect_ready <= ($urandom_range(0, 1) == 1);
      default: rect_ready <= ($urandom_range(0, 9) == 0);
    endcase
  end

  task automatic segment(input int length);
    logic [31:0] header;
    int beats = 2 + (length + 1) / 2;
    while (credits < beats) @(negedge clk);
    credits -= beats;
    header = {3'($urandom), 9'($urandom), 9'($urandom), 7'(length), 2'($urandom), 2'd0};
    expected.push_back({1'b0, header[15:0]});
    expected.push_back({1'b0, header[31:16]});
    in_valid = 1'b1;
    in_header = 1'b1;
    in_data = header;
    @(negedge clk);
    for (int i = 0; i < length; i += 2) begin
      logic [7:0] low = 8'($urandom);
      logic [7:0] high = 8'($urandom);
      while ($urandom_range(0, 3) == 0) begin
        in_valid = 1'b0;
        in_data = $urandom;
        @(negedge clk);
      end
      in_valid = 1'b1;
      in_header = 1'b0;
      in_data = $urandom;
      in_pixel0 = low;
      in_pixel1 = high;
      in_count = (i + 1 < length) ? 2'd2 : 2'd1;
      expected.push_back({i + 2 >= length, (i + 1 < length) ? high : 8'd0, low});
      @(negedge clk);
    end
    in_valid = 1'b0;
    segments_sent++;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int n = 0; n < 400; n++) begin
      case ($urandom_range(0, 3))
        0: segment(64);
        1: segment(8);
        2: segment(16);
        default: segment($urandom_range(1, 64));
      endcase
    end
    repeat (3000) @(negedge clk);
    if (segments_received != segments_sent || expected.size() != 0)
      fail($sformatf("%0d of %0d segments, %0d beats left", segments_received, segments_sent, expected.size()));
    if (credits != OUTPUT_BEATS) fail($sformatf("%0d credits back", credits));

    // reset with beats queued
    stop_ready = 1'b1;
    segment(64);
    repeat (5) @(negedge clk);
    rst_n = 1'b0;
    expected.delete();
    credits = OUTPUT_BEATS;
    held_valid = 1'b0;
    stop_ready = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    segment(8);
    repeat (200) @(negedge clk);
    if (expected.size() != 0) fail("beats lost after reset");

    if (errors == 0) $display("PASS rect_out");
    else $display("FAIL rect_out: %0d errors", errors);
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL rect_out: watchdog");
    $finish;
  end

endmodule
