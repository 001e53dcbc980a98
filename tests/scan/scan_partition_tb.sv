`timescale 1ns / 10ps
// Scan shift bench of the partition alone, clocked as its phase would be
module scan_partition_tb;

  `include "chain_map.svh"

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ldc_partition dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cam_valid  (1'b0),
    .cam_ready  (),
    .cam_data   (16'h0000),
    .cam_sof    (1'b0),
    .cam_eol    (1'b0),
    .rect_valid (),
    .rect_ready (1'b0),
    .rect_data  (),
    .rect_last  (),
    .rect_flush (),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (8'h00),
    .cfg_wdata  (32'h0000_0000),
    .cfg_ack    (),
    .cfg_rdata  ()
  );

  // The reset synchronizer releases two clocks after rst_n rises.
  task automatic apply_reset();
    #20 rst_n = 1'b1;
    repeat (2) begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
    #20;
  endtask

  task automatic start_burst();
    scan_en = 1'b1;
  endtask

  task automatic end_burst();
    scan_en = 1'b0;
  endtask

  // One 5 ns pulse in the 50 ns shift cycle, as phase 0
  task automatic shift_cycle(input logic [15:0] bits, output logic [15:0] strobed);
    scan_in = bits;
    #4 strobed = scan_out;
    #1 clk = 1'b1;
    #5 clk = 1'b0;
    #40;
  endtask

  task automatic capture_cycle();
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  endtask

  `include "scan_sequence.svh"

endmodule
