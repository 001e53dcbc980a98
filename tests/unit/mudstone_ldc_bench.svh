// Shared part of the top's unit benches mudstone_ldc_scan and
// mudstone_ldc_reset: clocks, ports, the register port master, the vectors
// of tests/unit/scan_vectors.py, the segment and corner checkers, the
// cameras, the resets and the check of the test image after a reset.
// Included inside each bench's module, after its import of mudstone_tb_pkg.

  // run.sh writes the vectors for this many lines of each camera
  localparam int LINES = 360;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam int TEST_RESET_CYCLES = 4;
  localparam int REGISTER_TIMEOUT = 400;
  localparam int TEST_IMAGE_TIMEOUT = 2000000;

  // clocks, with reg_clk and test_clk at odd offsets from core_clk
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic test_clk = 1'b0;

  always #3.90625 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #10 reg_clk = ~reg_clk;
  end

  initial begin
    #1.7;
    forever #5 test_clk = ~test_clk;
  end

  int cycle = 0;
  int errors = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    if (errors < 20) $display("ERROR: cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // ports
  logic        core_rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        test_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        cam_valid [CAMERAS];
  logic        cam_ready [CAMERAS];
  logic [15:0] cam_data [CAMERAS];
  logic        cam_sof [CAMERAS];
  logic        cam_eol [CAMERAS];
  logic        pix_valid;
  logic        pix_ready = 1'b1;
  logic [63:0] pix_data;
  logic        pix_header;
  logic        pix_last;
  logic        corner_valid;
  logic        corner_ready = 1'b1;
  logic [31:0] corner_data;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  mudstone_ldc dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cam0_valid   (cam_valid[0]),
    .cam0_ready   (cam_ready[0]),
    .cam0_data    (cam_data[0]),
    .cam0_sof     (cam_sof[0]),
    .cam0_eol     (cam_eol[0]),
    .cam1_valid   (cam_valid[1]),
    .cam1_ready   (cam_ready[1]),
    .cam1_data    (cam_data[1]),
    .cam1_sof     (cam_sof[1]),
    .cam1_eol     (cam_eol[1]),
    .cam2_valid   (cam_valid[2]),
    .cam2_ready   (cam_ready[2]),
    .cam2_data    (cam_data[2]),
    .cam2_sof     (cam_sof[2]),
    .cam2_eol     (cam_eol[2]),
    .cam3_valid   (cam_valid[3]),
    .cam3_ready   (cam_ready[3]),
    .cam3_data    (cam_data[3]),
    .cam3_sof     (cam_sof[3]),
    .cam3_eol     (cam_eol[3]),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .pix_data     (pix_data),
    .pix_header   (pix_header),
    .pix_last     (pix_last),
    .corner_valid (corner_valid),
    .corner_ready (corner_ready),
    .corner_data  (corner_data),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_clk     (test_clk),
    .test_rst_n   (test_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  logic [31:0] state;

  function automatic int pick(int low, int high);
    state = next_random(state);
    return low + int'(state % 32'(high - low + 1));
  endfunction

  // vectors
  logic [11:0] setup_address [$];
  logic [31:0] setup_data [$];
  logic [31:0] expected_header [CAMERAS][$];
  logic [31:0] expected_crc [CAMERAS][$];
  logic [31:0] expected_corner [CAMERAS][$];
  logic [31:0] expected_status [CAMERAS];
  logic [31:0] expected_errors [CAMERAS];

  function automatic bit read_words(input string name, input int camera, input int kind);
    int file;
    int code;
    string comment;
    logic [31:0] first;
    logic [31:0] second;
    file = $fopen(name, "r");
    if (file == 0) return 1'b0;
    code = $fgets(comment, file);
    forever begin
      if (kind == 2) code = $fscanf(file, "%h", first) + 1;
      else code = $fscanf(file, "%h %h", first, second);
      if (code != 2) break;
      case (kind)
        0: begin
          setup_address.push_back(first[11:0]);
          setup_data.push_back(second);
        end
        1: begin
          expected_header[camera].push_back(first);
          expected_crc[camera].push_back(second);
        end
        2: expected_corner[camera].push_back(first);
        default: begin
          expected_status[camera] = first;
          expected_errors[camera] = second;
        end
      endcase
    end
    $fclose(file);
    return 1'b1;
  endfunction

  // every vector file of the set in PATH; false if one is missing or empty
  function automatic bit load_vectors(input string path);
    bit found = 1'b1;
    if (!read_words({path, "/regs.hex"}, 0, 0)) begin
      fail($sformatf("no regs.hex in %s", path));
      found = 1'b0;
    end
    for (int k = 0; k < CAMERAS; k++) begin
      if (!read_words($sformatf("%s/segments_cam%0d.hex", path, k), k, 1)) begin
        fail($sformatf("no segments_cam%0d.hex in %s", k, path));
        found = 1'b0;
      end
      if (!read_words($sformatf("%s/corners_cam%0d.hex", path, k), k, 2)) begin
        fail($sformatf("no corners_cam%0d.hex in %s", k, path));
        found = 1'b0;
      end
      if (!read_words($sformatf("%s/status_cam%0d.hex", path, k), k, 3)) begin
        fail($sformatf("no status_cam%0d.hex in %s", k, path));
        found = 1'b0;
      end
      if (expected_header[k].size() == 0 || expected_corner[k].size() == 0) begin
        fail($sformatf("camera %0d: no expected segment or corner", k));
        found = 1'b0;
      end
    end
    return found;
  endfunction

  // register port master, four-phase on reg_clk
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] rdata);
    int waited;
    rdata = '0;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
    if (reg_ack !== 1'b1) fail($sformatf("register access of %03x not acknowledged", address));
    rdata = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REGISTER_TIMEOUT);
  endtask

  task automatic register_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    register_access(1'b0, address, 32'd0, data);
    if (data !== expected) fail($sformatf("%s: register %03x reads %08x, expected %08x", what, address, data,
                                          expected));
  endtask

  task automatic load_registers();
    logic [31:0] unused;
    foreach (setup_address[i]) register_access(1'b1, setup_address[i], setup_data[i], unused);
  endtask

  // segment and corner checkers, on while checking is set; otherwise they
  // only count the traffic
  bit          checking = 1'b0;
  bit          segment_open = 1'b0;
  int          segment_camera;
  logic [31:0] segment_header;
  int          segment_length;
  int          segment_bytes;
  logic [31:0] segment_crc;
  int          segments [CAMERAS];
  int          corners [CAMERAS];
  int          busy_segments;
  int          busy_corners;

  function automatic void segment_done();
    int k;
    int index;
    k = segment_camera;
    index = segments[k];
    if (index >= expected_header[k].size())
      fail($sformatf("camera %0d: extra segment %08x", k, segment_header));
    else if (segment_header !== expected_header[k][index] || ~segment_crc !== expected_crc[k][index])
      fail($sformatf("camera %0d segment %0d: %08x %08x expected %08x %08x", k, index, segment_header,
                     ~segment_crc, expected_header[k][index], expected_crc[k][index]));
    segments[k]++;
  endfunction

  always @(posedge core_clk) begin
    if (pix_valid === 1'b1 && pix_ready === 1'b1 && !checking) begin
      if (pix_header) busy_segments++;
    end else if (pix_valid === 1'b1 && pix_ready === 1'b1) begin
      if (!segment_open) begin
        if (pix_header !== 1'b1 || pix_last !== 1'b0)
          fail("pix_ beat outside a segment");
        else if (pix_data[63:34] !== '0 || pix_data[1:0] !== '0)
          fail($sformatf("header beat %016x has reserved bits set", pix_data));
        else begin
          segment_camera = int'(pix_data[33:32]);
          segment_header = pix_data[31:0];
          segment_length = int'(pix_data[10:4]);
          segment_bytes = 0;
          segment_crc = 32'hFFFFFFFF;
          segment_open = 1'b1;
        end
      end else begin
        if (pix_header !== 1'b0) fail("header beat inside a segment");
        for (int j = 0; j < 8; j++) begin
          if (segment_bytes < segment_length) segment_crc = crc32_byte(segment_crc, pix_data[8 * j +: 8]);
          else if (pix_data[8 * j +: 8] !== 8'd0) fail("nonzero byte past the segment end");
          segment_bytes++;
        end
        if (pix_last !== (segment_bytes >= segment_length))
          fail($sformatf("pix_last %b with %0d of %0d pixels", pix_last, segment_bytes, segment_length));
        if (segment_bytes >= segment_length) begin
          segment_open = 1'b0;
          segment_done();
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (corner_valid === 1'b1 && corner_ready === 1'b1) begin
      if (!checking) begin
        busy_corners++;
      end else begin
        automatic int k = int'(corner_data[31:30]);
        automatic int index = corners[k];
        if (index >= expected_corner[k].size())
          fail($sformatf("camera %0d: extra corner %08x", k, corner_data));
        else if (corner_data !== expected_corner[k][index])
          fail($sformatf("camera %0d corner %0d: %08x expected %08x", k, index, corner_data,
                         expected_corner[k][index]));
        corners[k]++;
      end
    end
  end

  // cameras: the first lines of the test image, stopped by camera_stop
  bit camera_stop = 1'b0;

  task automatic image_lines(int k, int lines);
    for (int y = 0; y < lines; y++) begin
      for (int b = 0; b < 320; b++) begin
        @(negedge core_clk);
        if (camera_stop) return;
        cam_valid[k] = 1'b1;
        cam_data[k] = {image_pixel(k, 0, 2 * b + 1, y), image_pixel(k, 0, 2 * b, y)};
        cam_sof[k] = (y == 0 && b == 0);
        cam_eol[k] = (b == 319);
        while (cam_ready[k] !== 1'b1 && !camera_stop) @(negedge core_clk);
      end
    end
    @(negedge core_clk);
    cam_valid[k] = 1'b0;
  endtask

  function automatic void cameras_idle();
    for (int k = 0; k < CAMERAS; k++) begin
      cam_valid[k] = 1'b0;
      cam_data[k] = '0;
      cam_sof[k] = 1'b0;
      cam_eol[k] = 1'b0;
    end
  endfunction

  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic reset_all();
    fork
      core_reset();
      begin
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (REG_RESET_CYCLES) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
      begin
        @(negedge test_clk);
        test_rst_n = 1'b0;
        repeat (TEST_RESET_CYCLES) @(negedge test_clk);
        test_rst_n = 1'b1;
      end
    join
    repeat (4) @(negedge reg_clk);
  endtask

  int checked_segments = 0;
  int checked_corners = 0;

  // After a reset, with the checkers on and their counts cleared: loads the
  // registers, sends the first LINES lines of each camera's test image and
  // checks every segment and corner record, CORNER_COUNT, and each
  // partition's STATUS and ERRORS
  task automatic check_test_image(int number);
    int expected_segments;
    int expected_corners;
    int seen;
    int waited;
    int total_corners;

    load_registers();
    for (int k = 0; k < CAMERAS; k++)
      register_expect(12'(((k + 1) << 8) | 8'h01), 32'd1, "STATUS after commit");
    camera_stop = 1'b0;
    for (int k = 0; k < CAMERAS; k++) begin
      fork
        automatic int camera = k;
        image_lines(camera, LINES);
      join_none
    end
    expected_segments = 0;
    expected_corners = 0;
    for (int k = 0; k < CAMERAS; k++) begin
      expected_segments += expected_header[k].size();
      expected_corners += expected_corner[k].size();
    end
    waited = 0;
    do begin
      repeat (1000) @(negedge core_clk);
      waited += 1000;
      seen = 0;
      for (int k = 0; k < CAMERAS; k++) seen += segments[k] + corners[k];
    end while (seen < expected_segments + expected_corners && waited < TEST_IMAGE_TIMEOUT);
    repeat (2000) @(negedge core_clk);

    total_corners = 0;
    for (int k = 0; k < CAMERAS; k++) begin
      if (segments[k] != expected_header[k].size())
        fail($sformatf("trial %0d camera %0d: %0d segments, expected %0d", number, k, segments[k],
                       expected_header[k].size()));
      if (corners[k] != expected_corner[k].size())
        fail($sformatf("trial %0d camera %0d: %0d corners, expected %0d", number, k, corners[k],
                       expected_corner[k].size()));
      checked_segments += segments[k];
      checked_corners += corners[k];
      total_corners += corners[k];
    end
    checking = 1'b0;
    register_expect(12'h003, 32'(total_corners), "CORNER_COUNT");
    for (int k = 0; k < CAMERAS; k++) begin
      register_expect(12'(((k + 1) << 8) | 8'h01), expected_status[k], $sformatf("camera %0d STATUS", k));
      register_expect(12'(((k + 1) << 8) | 8'h02), expected_errors[k], $sformatf("camera %0d ERRORS", k));
    end
    $display("trial %0d: %0d segments and %0d corners checked by cycle %0d", number, expected_segments,
             total_corners, cycle);
  endtask
