// Stand-in for the partition in the top's own scan run: each chain passes straight through
module ldc_partition (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        cam_valid,
  output logic        cam_ready,
  input  logic [15:0] cam_data,
  input  logic        cam_sof,
  input  logic        cam_eol,
  output logic        rect_valid,
  input  logic        rect_ready,
  output logic [15:0] rect_data,
  output logic        rect_last,
  output logic        rect_flush,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  assign scan_out = scan_in;
  assign cam_ready = 1'b0;
  assign rect_valid = 1'b0;
  assign rect_data = '0;
  assign rect_last = 1'b0;
  assign rect_flush = 1'b0;
  assign cfg_ack = 1'b0;
  assign cfg_rdata = '0;

endmodule
