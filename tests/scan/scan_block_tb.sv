`timescale 1ns / 10ps
// Scan shift bench of the top, with the partitions' netlists or stand-ins
module scan_block_tb;

  `include "chain_map.svh"

  logic test_clk = 1'b0;
  logic test_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  mudstone_ldc dut (
    .core_clk     (1'b0),
    .core_rst_n   (core_rst_n),
    .cam0_valid   (1'b0),
    .cam0_ready   (),
    .cam0_data    (16'h0000),
    .cam0_sof     (1'b0),
    .cam0_eol     (1'b0),
    .cam1_valid   (1'b0),
    .cam1_ready   (),
    .cam1_data    (16'h0000),
    .cam1_sof     (1'b0),
    .cam1_eol     (1'b0),
    .cam2_valid   (1'b0),
    .cam2_ready   (),
    .cam2_data    (16'h0000),
    .cam2_sof     (1'b0),
    .cam2_eol     (1'b0),
    .cam3_valid   (1'b0),
    .cam3_ready   (),
    .cam3_data    (16'h0000),
    .cam3_sof     (1'b0),
    .cam3_eol     (1'b0),
    .pix_valid    (),
    .pix_ready    (1'b0),
    .pix_data     (),
    .pix_header   (),
    .pix_last     (),
    .corner_valid (),
    .corner_ready (1'b0),
    .corner_data  (),
    .reg_clk      (1'b0),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (12'h000),
    .reg_wdata    (32'h0000_0000),
    .reg_ack      (),
    .reg_rdata    (),
    .test_clk     (test_clk),
    .test_rst_n   (test_rst_n),
    .test_mode    (1'b1),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // The reset synchronizers release two clocks after their resets rise,
  // and with scan_en low every group sees test_clk.
  task automatic apply_reset();
    #20;
    test_rst_n = 1'b1;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (2) begin
      #5 test_clk = 1'b1;
      #5 test_clk = 1'b0;
    end
    #20;
  endtask

  task automatic start_burst();
    scan_en = 1'b1;
  endtask

  task automatic end_burst();
    scan_en = 1'b0;
  endtask

  // Five test clock cycles, in which the test controller pulses phases 0 to 4
  task automatic shift_cycle(input logic [15:0] bits, output logic [15:0] strobed);
    scan_in = bits;
    #4 strobed = scan_out;
    #1 test_clk = 1'b1;
    #5 test_clk = 1'b0;
    repeat (4) begin
      #5 test_clk = 1'b1;
      #5 test_clk = 1'b0;
    end
  endtask

  // Every group sees the test clock
  task automatic capture_cycle();
    #5 test_clk = 1'b1;
    #5 test_clk = 1'b0;
  endtask

  `include "scan_sequence.svh"

endmodule
