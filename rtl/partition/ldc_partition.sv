// Port skeleton: units are instantiated here as they land.
module ldc_partition #(
  parameter int LANES = 2
) (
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

endmodule
