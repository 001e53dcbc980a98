// Mudstone-LDC block: the four partitions and the top-level units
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

  // Clocks and resets
  logic [3:0] partition_clk;
  logic clk;
  logic rst_n;
  logic register_clk;
  logic register_rst_n;

  test_ctrl u_test_ctrl (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .test_clk      (test_clk),
    .test_rst_n    (test_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .partition_clk (partition_clk),
    .top_clk       (clk),
    .top_rst_n     (rst_n),
    .top_reg_clk   (register_clk),
    .top_reg_rst_n (register_rst_n)
  );

  // Partitions
  logic [3:0] cam_valid;
  logic [3:0] cam_ready;
  logic       port_ack;
  logic       arbiter_valid;
  logic       fifo_valid;
  logic [3:0][15:0] cam_data;
  logic [3:0] cam_sof;
  logic [3:0] cam_eol;
  logic [3:0] rect_valid;
  logic [3:0] rect_ready;
  logic [3:0][15:0] rect_data;
  logic [3:0] rect_last;
  logic [3:0] rect_flush;
  logic [3:0] cfg_req;
  logic cfg_we;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_ack;
  logic [3:0][31:0] cfg_rdata;
  logic [4:0][15:0] chain;

  assign cam_valid = {cam3_valid, cam2_valid, cam1_valid, cam0_valid};
  assign cam_data = {cam3_data, cam2_data, cam1_data, cam0_data};
  assign cam_sof = {cam3_sof, cam2_sof, cam1_sof, cam0_sof};
  assign cam_eol = {cam3_eol, cam2_eol, cam1_eol, cam0_eol};
  // no transfer at the functional ports in test mode
  assign cam0_ready = cam_ready[0] & ~test_mode;
  assign cam1_ready = cam_ready[1] & ~test_mode;
  assign cam2_ready = cam_ready[2] & ~test_mode;
  assign cam3_ready = cam_ready[3] & ~test_mode;

  // Scan chains run through partitions 3, 2, 1 and 0, and the flow puts the top's own segments in front
  assign chain[4] = scan_in;
  assign scan_out = chain[0];

  ldc_partition u_part0 (
    .clk        (partition_clk[0]),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (chain[1]),
    .scan_out   (chain[0]),
    .cam_valid  (cam_valid[0]),
    .cam_ready  (cam_ready[0]),
    .cam_data   (cam_data[0]),
    .cam_sof    (cam_sof[0]),
    .cam_eol    (cam_eol[0]),
    .rect_valid (rect_valid[0]),
    .rect_ready (rect_ready[0]),
    .rect_data  (rect_data[0]),
    .rect_last  (rect_last[0]),
    .rect_flush (rect_flush[0]),
    .cfg_req    (cfg_req[0]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[0]),
    .cfg_rdata  (cfg_rdata[0])
  );

  ldc_partition u_part1 (
    .clk        (partition_clk[1]),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (chain[2]),
    .scan_out   (chain[1]),
    .cam_valid  (cam_valid[1]),
    .cam_ready  (cam_ready[1]),
    .cam_data   (cam_data[1]),
    .cam_sof    (cam_sof[1]),
    .cam_eol    (cam_eol[1]),
    .rect_valid (rect_valid[1]),
    .rect_ready (rect_ready[1]),
    .rect_data  (rect_data[1]),
    .rect_last  (rect_last[1]),
    .rect_flush (rect_flush[1]),
    .cfg_req    (cfg_req[1]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[1]),
    .cfg_rdata  (cfg_rdata[1])
  );

  ldc_partition u_part2 (
    .clk        (partition_clk[2]),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (chain[3]),
    .scan_out   (chain[2]),
    .cam_valid  (cam_valid[2]),
    .cam_ready  (cam_ready[2]),
    .cam_data   (cam_data[2]),
    .cam_sof    (cam_sof[2]),
    .cam_eol    (cam_eol[2]),
    .rect_valid (rect_valid[2]),
    .rect_ready (rect_ready[2]),
    .rect_data  (rect_data[2]),
    .rect_last  (rect_last[2]),
    .rect_flush (rect_flush[2]),
    .cfg_req    (cfg_req[2]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[2]),
    .cfg_rdata  (cfg_rdata[2])
  );

  ldc_partition u_part3 (
    .clk        (partition_clk[3]),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (chain[4]),
    .scan_out   (chain[3]),
    .cam_valid  (cam_valid[3]),
    .cam_ready  (cam_ready[3]),
    .cam_data   (cam_data[3]),
    .cam_sof    (cam_sof[3]),
    .cam_eol    (cam_eol[3]),
    .rect_valid (rect_valid[3]),
    .rect_ready (rect_ready[3]),
    .rect_data  (rect_data[3]),
    .rect_last  (rect_last[3]),
    .rect_flush (rect_flush[3]),
    .cfg_req    (cfg_req[3]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[3]),
    .cfg_rdata  (cfg_rdata[3])
  );

  // Register port
  logic detect_enable;
  logic [7:0] fast_threshold;
  logic corner_sent;
  logic min_score_write;
  logic [11:0] min_score_data;
  logic [11:0] min_score;

  assign corner_sent = fifo_valid && corner_ready;

  reg_port u_reg_port (
    .reg_clk         (register_clk),
    .reg_rst_n       (register_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (port_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .corner_sent     (corner_sent),
    .detect_enable   (detect_enable),
    .fast_threshold  (fast_threshold),
    .min_score_write (min_score_write),
    .min_score_data  (min_score_data),
    .min_score       (min_score)
  );

  // Output arbiter and corner detector
  logic [3:0] pair_valid;
  logic [3:0][31:0] pair_pixels;
  logic [3:0][8:0] pair_column;
  logic [3:0][8:0] pair_row;
  logic [3:0] pair_frame_start;
  logic [3:0] pair_take;
  logic record_valid;
  logic [31:0] record_data;
  logic corners_held;

  out_arbiter u_out_arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .detect_enable    (detect_enable),
    .rect_valid       (rect_valid),
    .rect_ready       (rect_ready),
    .rect_data        (rect_data),
    .rect_last        (rect_last),
    .rect_flush       (rect_flush),
    .pair_valid       (pair_valid),
    .pair_pixels      (pair_pixels),
    .pair_column      (pair_column),
    .pair_row         (pair_row),
    .pair_frame_start (pair_frame_start),
    .pair_take        (pair_take),
    .pix_valid        (arbiter_valid),
    .pix_ready        (pix_ready),
    .pix_data         (pix_data),
    .pix_header       (pix_header),
    .pix_last         (pix_last)
  );

  fast9 u_fast9 (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .enable           (detect_enable),
    .threshold        (fast_threshold),
    .min_score_write  (min_score_write),
    .min_score_data   (min_score_data),
    .min_score        (min_score),
    .pair_valid       (pair_valid),
    .pair_pixels      (pair_pixels),
    .pair_column      (pair_column),
    .pair_row         (pair_row),
    .pair_frame_start (pair_frame_start),
    .pair_take        (pair_take),
    .hold             (corners_held),
    .record_valid     (record_valid),
    .record_data      (record_data)
  );

  corner_fifo u_corner_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .push         (record_valid),
    .push_data    (record_data),
    .almost_full  (corners_held),
    .corner_valid (fifo_valid),
    .corner_ready (corner_ready),
    .corner_data  (corner_data)
  );

  assign reg_ack = port_ack & ~test_mode;
  assign pix_valid = arbiter_valid & ~test_mode;
  assign corner_valid = fifo_valid & ~test_mode;

endmodule
