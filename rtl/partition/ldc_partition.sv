// One camera's rectifier, hardened once and placed four times.
// The walker sends face pixels through the ray lanes, fetch issue reads
// their 2x2 neighbourhoods from the line cache that the camera fill
// writes, and the filtered segments leave through the output queue. The
// soft reset clears everything here except the register file.
module ldc_partition
  import ldc_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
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

  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic soft_rst_n;
  logic datapath_rst_n;

  ldc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_out (core_rst_n)
  );

  // The soft reset comes from a register, so scan test takes the port reset.
  assign datapath_rst_n = test_mode ? core_rst_n : soft_rst_n;

  // registers
  face_config_t [FACES-1:0] face_config;
  face_config_t             faces [FACES];
  lens_config_t             lens_config;
  logic                     pending;
  logic                     copy_request;
  logic                     frame_active;
  logic                     frame_done;
  logic                     out_of_window;
  logic                     short_frame;
  logic                     short_line;
  logic                     long_line;
  logic                     long_frame;

  ldc_config u_config (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .datapath_rst_n (soft_rst_n),
    .rect_flush     (rect_flush),
    .face_config    (face_config),
    .lens_config    (lens_config),
    .pending        (pending),
    .copy_request   (copy_request),
    .frame_active   (frame_active),
    .frame_done     (frame_done),
    .out_of_window  (out_of_window),
    .short_frame    (short_frame),
    .short_line     (short_line),
    .long_line      (long_line),
    .long_frame     (long_frame)
  );

  always_comb begin
    for (int f = 0; f < FACES; f++) begin
      faces[f] = face_config[f];
    end
  end

  // camera fill
  logic        fill_valid;
  logic        fill_accept;
  logic [8:0]  fill_line;
  logic [6:0]  fill_word;
  logic [63:0] fill_data;
  logic        epoch_released;
  logic [8:0]  released_epoch;
  logic        frame_open;
  logic        frame_start;
  logic [9:0]  lines_ended;
  logic [23:0] line_missing;

  cam_fill u_fill (
    .clk            (clk),
    .rst_n          (datapath_rst_n),
    .cam_valid      (cam_valid),
    .cam_ready      (cam_ready),
    .cam_data       (cam_data),
    .cam_sof        (cam_sof),
    .cam_eol        (cam_eol),
    .padding        (lens_config.padding),
    .fill_valid     (fill_valid),
    .fill_accept    (fill_accept),
    .fill_line      (fill_line),
    .fill_word      (fill_word),
    .fill_data      (fill_data),
    .epoch_released (epoch_released),
    .released_epoch (released_epoch),
    .frame_open     (frame_open),
    .frame_start    (frame_start),
    .lines_ended    (lines_ended),
    .line_missing   (line_missing),
    .short_frame    (short_frame),
    .short_line     (short_line),
    .long_line      (long_line),
    .long_frame     (long_frame)
  );

  // walker
  logic                     advance;
  logic                     datapath_idle;
  logic                     credit;
  logic [LANES-1:0]         walk_valid;
  walk_token_t [LANES-1:0]  walk_token;
  logic [LANES-1:0]         probe_valid;
  coord_token_t [LANES-1:0] probe_token;

  face_walker #(
    .LANES (LANES)
  ) u_walker (
    .clk           (clk),
    .rst_n         (datapath_rst_n),
    .test_mode     (test_mode),
    .descending    (lens_config.descending),
    .pending       (pending),
    .copy_request  (copy_request),
    .datapath_idle (datapath_idle),
    .frame_start   (frame_start),
    .lines_ended   (lines_ended),
    .frame_open    (frame_open),
    .frame_active  (frame_active),
    .frame_done    (frame_done),
    .advance       (advance),
    .lane_valid    (walk_valid),
    .lane_token    (walk_token),
    .probe_valid   (probe_valid),
    .probe_token   (probe_token),
    .credit        (credit)
  );

  // lanes and coordinate queues
  logic [LANES-1:0]         lane_busy;
  logic [LANES-1:0]         coord_valid;
  coord_token_t [LANES-1:0] coord_token;
  logic [LANES-1:0]         head_valid;
  coord_token_t [LANES-1:0] head_token;
  logic [LANES-1:0]         pop;
  logic [LANES-1:0]         almost_full;
  logic [LANES-1:0]         queue_empty;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    ray_lane u_lane (
      .clk         (clk),
      .rst_n       (datapath_rst_n),
      .scan_en     (scan_en),
      .advance     (advance),
      .in_valid    (walk_valid[k]),
      .in_token    (walk_token[k]),
      .faces       (faces),
      .lens        (lens_config),
      .out_valid   (coord_valid[k]),
      .probe_valid (probe_valid[k]),
      .out_token   (coord_token[k]),
      .probe_token (probe_token[k]),
      .busy        (lane_busy[k])
    );

    ldc_coord_fifo u_queue (
      .clk         (clk),
      .rst_n       (datapath_rst_n),
      .scan_en     (scan_en),
      .push        (coord_valid[k]),
      .push_token  (coord_token[k]),
      .pop         (pop[k]),
      .head_valid  (head_valid[k]),
      .head_token  (head_token[k]),
      .almost_full (almost_full[k]),
      .empty       (queue_empty[k])
    );
  end

  assign advance = ~|almost_full;

  // fetch issue and cache
  logic                   fetch_busy;
  logic [3:0]             bank_enable;
  logic [3:0]             bank_write;
  logic [3:0][8:0]        bank_address;
  logic [63:0]            bank_write_data;
  logic [3:0][63:0]       read_data;
  logic                   filter_header;
  logic [31:0]            filter_data;
  logic [LANES-1:0]       filter_pixel;
  logic                   filter_pair_end;
  logic [LANES-1:0]       filter_pad;
  logic [LANES-1:0][9:0]  filter_tap;
  logic [LANES-1:0][11:0] filter_fraction;

  fetch_issue #(
    .LANES (LANES)
  ) u_fetch (
    .clk             (clk),
    .rst_n           (datapath_rst_n),
    .test_mode       (test_mode),
    .head_valid      (head_valid),
    .head_token      (head_token),
    .pop             (pop),
    .line_missing    (line_missing),
    .out_of_window   (out_of_window),
    .epoch_released  (epoch_released),
    .released_epoch  (released_epoch),
    .fill_valid      (fill_valid),
    .fill_line       (fill_line),
    .fill_word       (fill_word),
    .fill_data       (fill_data),
    .fill_accept     (fill_accept),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .filter_header   (filter_header),
    .filter_data     (filter_data),
    .filter_pixel    (filter_pixel),
    .filter_pair_end (filter_pair_end),
    .filter_pad      (filter_pad),
    .filter_tap      (filter_tap),
    .filter_fraction (filter_fraction),
    .busy            (fetch_busy)
  );

  line_cache u_cache (
    .clk          (clk),
    .scan_en      (scan_en),
    .bank_enable  (bank_enable),
    .bank_write   (bank_write),
    .bank_address (bank_address),
    .write_data   (bank_write_data),
    .read_data    (read_data)
  );

  // filter and output
  logic       filter_busy;
  logic       out_valid;
  logic       out_header;
  logic [31:0] out_data;
  logic [7:0] out_pixel0;
  logic [7:0] out_pixel1;
  logic [1:0] out_count;

  bilinear #(
    .LANES (LANES)
  ) u_filter (
    .clk             (clk),
    .rst_n           (datapath_rst_n),
    .filter_header   (filter_header),
    .filter_data     (filter_data),
    .filter_pixel    (filter_pixel),
    .filter_pair_end (filter_pair_end),
    .filter_pad      (filter_pad),
    .filter_tap      (filter_tap),
    .filter_fraction (filter_fraction),
    .read_data       (read_data),
    .padding         (lens_config.padding),
    .out_valid       (out_valid),
    .out_header      (out_header),
    .out_data        (out_data),
    .out_pixel0      (out_pixel0),
    .out_pixel1      (out_pixel1),
    .out_count       (out_count),
    .busy            (filter_busy)
  );

  // A pixel pair that leaves fetch issue without a conflict is filtered
  // four cycles later; the walker's schedule relies on it. Scan test
  // replaces the datapath's state, so the check holds outside test mode.
  logic pair_issued;

  if (LANES == 1) begin : g_issued_one
    assign pair_issued = pop[0] && head_token[0].kind == TOKEN_PIXEL && head_token[0].data[0];
  end else begin : g_issued_two
    assign pair_issued = (pop[0] && head_token[0].kind == TOKEN_PIXEL && (head_token[0].data[0] || pop[1]))
                         || (pop[1] && !pop[0]);
  end

  latency_four : assert property (@(posedge clk) disable iff (!datapath_rst_n || test_mode)
    $past(datapath_rst_n && !test_mode && pair_issued, 4) |-> out_valid && !out_header);

  assign datapath_idle = ~|lane_busy & (&queue_empty) & ~fetch_busy & ~filter_busy;

  rect_out u_output (
    .clk        (clk),
    .rst_n      (datapath_rst_n),
    .in_valid   (out_valid),
    .in_header  (out_header),
    .in_data    (out_data),
    .in_pixel0  (out_pixel0),
    .in_pixel1  (out_pixel1),
    .in_count   (out_count),
    .rect_valid (rect_valid),
    .rect_ready (rect_ready),
    .rect_data  (rect_data),
    .rect_last  (rect_last),
    .credit     (credit)
  );

endmodule
