// Port skeleton: units are instantiated here as they land.
module mudstone_ldc (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        cam0_valid,
  output logic        cam0_ready,
  input  logic [15:0] cam0_data,
  input  logic        cam0_sof,
  input  logic        cam0_eol,
  input  logic        cam1_valid,
  output logic        cam1_ready,
  input  logic [15:0] cam1_data,
  input  logic        cam1_sof,
  input  logic        cam1_eol,
  input  logic        cam2_valid,
  output logic        cam2_ready,
  input  logic [15:0] cam2_data,
  input  logic        cam2_sof,
  input  logic        cam2_eol,
  input  logic        cam3_valid,
  output logic        cam3_ready,
  input  logic [15:0] cam3_data,
  input  logic        cam3_sof,
  input  logic        cam3_eol,

  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [63:0] pix_data,
  output logic        pix_header,
  output logic        pix_last,

  output logic        corner_valid,
  input  logic        corner_ready,
  output logic [31:0] corner_data,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        test_clk,
  input  logic        test_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

endmodule
