// Unit testbench for ldc_config
module ldc_config_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ldc_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        datapath_rst_n;
  logic        rect_flush;
  face_config_t [FACES-1:0] face_config;
  lens_config_t lens_config;
  logic        pending;
  logic        copy_request = 1'b0;
  logic        frame_active = 1'b0;
  logic        frame_done = 1'b0;
  logic        out_of_window = 1'b0;
  logic        short_frame = 1'b0;
  logic        short_line = 1'b0;
  logic        long_line = 1'b0;
  logic        long_frame = 1'b0;

  ldc_config dut (.*);

  always #4 clk = ~clk;

  int errors = 0;
  int cycle = 0;
  int request_cycle = -100;

  always @(posedge clk) cycle <= cycle + 1;

  // acknowledge exactly three cycles after every request
  always @(posedge clk) begin
    if (cfg_req) request_cycle <= cycle;
    if (rst_n && cfg_ack !== (cycle == request_cycle + 3)) begin
      $display("ERROR: cfg_ack %b in cycle %0d, request in %0d", cfg_ack, cycle, request_cycle);
      errors++;
    end
  end

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      $display("ERROR: %s: got %08x expected %08x", what, got, expected);
      errors++;
    end
  endtask

  // one access; copy_at gives a cycle offset for copy_request (1 is the access cycle)
  task automatic access(input logic we, input logic [7:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, input int copy_at = -1);
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = data;
    for (int i = 1; i <= 3; i++) begin
      @(negedge clk);
      cfg_req = 1'b0;
      cfg_we = 1'b0;
      cfg_addr = $urandom;
      cfg_wdata = $urandom;
      copy_request = (i == copy_at);
    end
    copy_request = 1'b0;
    rdata = cfg_rdata;
    if (!cfg_ack) begin
      $display("ERROR: no acknowledge for %02x", addr);
      errors++;
    end
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data, input int copy_at = -1);
    logic [31:0] rdata;
    access(1'b1, addr, data, rdata, copy_at);
    check("write read data", rdata, 32'd0);
  endtask

  task automatic read_check(input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    access(1'b0, addr, 32'd0, rdata);
    check($sformatf("read %02x", addr), rdata, expected);
  endtask

  task automatic pulse_copy();
    @(negedge clk);
    copy_request = 1'b1;
    @(negedge clk);
    copy_request = 1'b0;
  endtask

  task automatic pulse(ref logic signal, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      signal = 1'b1;
      @(negedge clk);
      signal = 1'b0;
    end
  endtask

  logic [31:0] face_data [5][9];
  logic [31:0] rdata;
  int flush_cycles;
  int reset_cycles;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // reset values
    check("datapath reset released", {31'd0, datapath_rst_n}, 32'd1);
    read_check(8'h00, 32'd0);
    read_check(8'h01, 32'd0);
    read_check(8'h02, 32'd0);
    read_check(8'h03, 32'd0);
    read_check(8'h04, 32'd0);
    read_check(8'h58, 32'd0);

    // shadow writes read back sign extended
    for (int f = 0; f < 5; f++) begin
      for (int j = 0; j < 9; j++) begin
        face_data[f][j] = $urandom;
        write(8'h10 + 8'(16 * f + j), face_data[f][j]);
      end
    end
    write(8'h04, 32'h3bdf4fe0);
    write(8'h05, 32'hff804c65);
    write(8'h06, 32'h80017fff);
    write(8'h07, 32'hab103c00);
    write(8'h08, 32'hffffffe5);
    for (int f = 0; f < 5; f++) begin
      for (int j = 0; j < 9; j++) begin
        if (j < 3)
          read_check(8'h10 + 8'(16 * f + j), {{6{face_data[f][j][25]}}, face_data[f][j][25:0]});
        else
          read_check(8'h10 + 8'(16 * f + j), {{16{face_data[f][j][15]}}, face_data[f][j][15:0]});
      end
    end
    read_check(8'h04, 32'h3bdf4fe0);
    read_check(8'h05, 32'hff804c65);
    read_check(8'h06, 32'h80017fff);
    read_check(8'h07, 32'h00103c00);
    read_check(8'h08, 32'h00000005);
    read_check(8'h19, 32'd0);
    read_check(8'h5f, 32'd0);
    read_check(8'h60, 32'd0);
    read_check(8'h09, 32'd0);

    // nothing reaches the active set without a commit
    check("active untouched", lens_config.centre_x, 32'd0);
    pulse_copy();
    check("copy without commit", lens_config.k1, 32'd0);

    // commit then copy
    write(8'h00, 32'd1);
    check("pending after commit", {31'd0, pending}, 32'd1);
    read_check(8'h01, 32'd1);
    pulse_copy();
    check("pending after copy", {31'd0, pending}, 32'd0);
    check("active centre x", lens_config.centre_x, 32'h4fe0);
    check("active centre y", lens_config.centre_y, 32'h3bdf);
    check("active k1", {lens_config.k1}, 32'h4c65);
    check("active k2", {lens_config.k2}, 32'hff80);
    check("active k3", {lens_config.k3}, 32'h7fff);
    check("active k4", {lens_config.k4}, 32'h8001);
    check("active radius", lens_config.radius_max, 32'h3c00);
    check("active padding", lens_config.padding, 32'h10);
    check("active order", lens_config.descending, 32'h05);
    for (int f = 0; f < 5; f++) begin
      check("origin x", {face_config[f].origin_x}, face_data[f][0] & 32'h3ffffff);
      check("origin y", {face_config[f].origin_y}, face_data[f][1] & 32'h3ffffff);
      check("origin z", {face_config[f].origin_z}, face_data[f][2] & 32'h3ffffff);
      check("column x", {face_config[f].column_x}, face_data[f][3] & 32'hffff);
      check("column y", {face_config[f].column_y}, face_data[f][4] & 32'hffff);
      check("column z", {face_config[f].column_z}, face_data[f][5] & 32'hffff);
      check("row x", {face_config[f].row_x}, face_data[f][6] & 32'hffff);
      check("row y", {face_config[f].row_y}, face_data[f][7] & 32'hffff);
      check("row z", {face_config[f].row_z}, face_data[f][8] & 32'hffff);
    end

    // a shadow write cancels a commit
    write(8'h04, 32'h11112222);
    write(8'h00, 32'd1);
    write(8'h05, 32'h33334444);
    check("cancelled", {31'd0, pending}, 32'd0);
    pulse_copy();
    check("no copy after cancel", lens_config.centre_x, 32'h4fe0);

    // a face write cancels too
    write(8'h00, 32'd1);
    write(8'h35, 32'h00001234);
    check("cancelled by face", {31'd0, pending}, 32'd0);

    // a write in the copy cycle wins
    write(8'h00, 32'd1);
    write(8'h06, 32'h55556666, 1);
    check("copy-cycle write clears", {31'd0, pending}, 32'd0);
    check("copy skipped", lens_config.centre_x, 32'h4fe0);
    read_check(8'h06, 32'h55556666);

    // a non-shadow write in the copy cycle does not stop the copy
    write(8'h00, 32'd1);
    write(8'h02, 32'd0, 1);
    check("copy with errors write", {31'd0, pending}, 32'd0);
    check("copied centre", lens_config.centre_x, 32'h2222);
    check("copied k3", {lens_config.k3}, 32'h6666);
    check("copied face", {face_config[2].column_z}, 32'h1234);

    // copy the cycle after the write lands
    write(8'h00, 32'd1);
    write(8'h07, 32'h00200100, 2);
    check("late copy not armed", {31'd0, pending}, 32'd0);
    check("late copy skipped", lens_config.padding, 32'h10);

    // soft reset: 16 cycles, registers kept
    write(8'h00, 32'd1);
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = 8'h00;
    cfg_wdata = 32'd2;
    @(negedge clk);
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    flush_cycles = 0;
    reset_cycles = 0;
    repeat (24) begin
      @(negedge clk);
      if (rect_flush) flush_cycles++;
      if (!datapath_rst_n) reset_cycles++;
      if (rect_flush === datapath_rst_n) begin
        $display("ERROR: flush and datapath reset disagree");
        errors++;
      end
    end
    check("flush length", flush_cycles, 16);
    check("datapath reset length", reset_cycles, 16);
    check("pending kept", {31'd0, pending}, 32'd1);
    read_check(8'h07, 32'h00200100);

    // commit and soft reset together, then a copy
    write(8'h00, 32'd3);
    repeat (20) @(negedge clk);
    check("pending with soft reset", {31'd0, pending}, 32'd1);
    pulse_copy();
    check("copy after soft reset", lens_config.padding, 32'h20);

    // error counters saturate and clear on write
    pulse(short_frame, 3);
    pulse(short_line, 255);
    pulse(short_line, 3);
    pulse(long_line, 1);
    pulse(long_frame, 2);
    read_check(8'h02, 32'h0201ff03);
    write(8'h02, 32'd0);
    read_check(8'h02, 32'd0);

    // a write to ERRORS in the cycle of an increment loses it
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = 8'h02;
    @(negedge clk);
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    long_line = 1'b1;
    @(negedge clk);
    long_line = 1'b0;
    repeat (3) @(negedge clk);
    read_check(8'h02, 32'd0);

    // sticky window bit, write one to clear
    pulse(out_of_window, 1);
    read_check(8'h01, 32'd2);
    write(8'h01, 32'd0);
    read_check(8'h01, 32'd2);
    write(8'h01, 32'd2);
    read_check(8'h01, 32'd0);

    // a set in the clearing cycle keeps the bit
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = 8'h01;
    cfg_wdata = 32'd2;
    @(negedge clk);
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    out_of_window = 1'b1;
    @(negedge clk);
    out_of_window = 1'b0;
    repeat (3) @(negedge clk);
    read_check(8'h01, 32'd2);
    write(8'h01, 32'd2);

    // frame in progress and frame counter
    frame_active = 1'b1;
    read_check(8'h01, 32'd4);
    frame_active = 1'b0;
    pulse(frame_done, 5);
    read_check(8'h03, 32'd5);
    write(8'h03, 32'd0);
    read_check(8'h03, 32'd5);

    // core reset clears everything
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    check("datapath reset with core reset", {31'd0, datapath_rst_n}, 32'd0);
    rst_n = 1'b1;
    @(negedge clk);
    read_check(8'h03, 32'd0);
    read_check(8'h06, 32'd0);
    check("active cleared", lens_config.padding, 32'd0);

    repeat (4) @(negedge clk);
    if (errors == 0) $display("PASS ldc_config");
    else $display("FAIL ldc_config: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL ldc_config: watchdog");
    $finish;
  end

endmodule
