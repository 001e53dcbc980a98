// Partition in scan test from a busy datapath, with one and with two lanes
module ldc_partition_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINES = 100;
  localparam int START_MIN = 20000;
  localparam int START_MAX = 120000;
  localparam int BURST_MIN = 250;
  localparam int BURST_MAX = 1250;

  logic clk = 1'b0;

  always #3.90625 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    if (errors < 20) $display("ERROR: cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic logic [7:0] pixel(int x, int y);
    int base;
    base = (((x >> 5) ^ (y >> 5)) & 1) ? 200 : 50;
    return 8'(base + ((x * 7 + y * 13) & 15));
  endfunction

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] value);
    crc = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++) begin
      crc = crc[0] ? ((crc >> 1) ^ 32'hedb88320) : (crc >> 1);
    end
    return crc;
  endfunction

  // xorshift32, seeded from the run seed, the lane count and the trial, so
  // that a trial can also be run alone
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = (state == 0) ? 32'h2545F491 : state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // vectors
  logic [7:0]  setup_address [$];
  logic [31:0] setup_data [$];
  logic [31:0] expected_header [$];
  logic [31:0] expected_crc [$];
  logic [31:0] expected_status;
  logic [31:0] expected_errors;

  function automatic bit read_pairs(input string name, input int kind);
    int file;
    int code;
    string comment;
    logic [31:0] first;
    logic [31:0] second;
    file = $fopen(name, "r");
    if (file == 0) return 1'b0;
    code = $fgets(comment, file);
    forever begin
      code = $fscanf(file, "%h %h", first, second);
      if (code != 2) break;
      case (kind)
        0: begin
          setup_address.push_back(first[7:0]);
          setup_data.push_back(second);
        end
        1: begin
          expected_header.push_back(first);
          expected_crc.push_back(second);
        end
        default: begin
          expected_status = first;
          expected_errors = second;
        end
      endcase
    end
    $fclose(file);
    return 1'b1;
  endfunction

  logic [31:0] seed;
  int          trials;
  int          only_trial;
  int          only_lanes;
  bit          done [2];
  int          checked [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_partition
    localparam int LANES = lane + 1;

    logic        rst_n = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;
    logic        cam_valid = 1'b0;
    logic        cam_ready;
    logic [15:0] cam_data = '0;
    logic        cam_sof = 1'b0;
    logic        cam_eol = 1'b0;
    logic        rect_valid;
    logic        rect_ready = 1'b1;
    logic [15:0] rect_data;
    logic        rect_last;
    logic        rect_flush;
    logic        cfg_req = 1'b0;
    logic        cfg_we = 1'b0;
    logic [7:0]  cfg_addr = '0;
    logic [31:0] cfg_wdata = '0;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;

    ldc_partition #(.LANES(LANES)) dut (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .scan_in   (scan_in),
      .scan_out  (scan_out),
      .cam_valid (cam_valid),
      .cam_ready (cam_ready),
      .cam_data  (cam_data),
      .cam_sof   (cam_sof),
      .cam_eol   (cam_eol),
      .rect_valid(rect_valid),
      .rect_ready(rect_ready),
      .rect_data (rect_data),
      .rect_last (rect_last),
      .rect_flush(rect_flush),
      .cfg_req   (cfg_req),
      .cfg_we    (cfg_we),
      .cfg_addr  (cfg_addr),
      .cfg_wdata (cfg_wdata),
      .cfg_ack   (cfg_ack),
      .cfg_rdata (cfg_rdata)
    );

    logic [31:0] state;

    function automatic int pick(int low, int high);
      state = next_random(state);
      return low + int'(state % 32'(high - low + 1));
    endfunction

    // segment checker, on from the reset that ends the test
    bit          checking = 1'b0;
    int          segments = 0;
    int          beat = 0;
    int          length = 0;
    logic [31:0] header;
    logic [31:0] crc;

    always @(posedge clk) begin
      if (checking && rect_valid && rect_ready) begin
        if (beat == 0) begin
          header[15:0] = rect_data;
          if (rect_last) fail($sformatf("lanes %0d: last on a header beat", LANES));
        end else if (beat == 1) begin
          header[31:16] = rect_data;
          length = int'(header[10:4]);
          crc = 32'hffffffff;
          if (rect_last) fail($sformatf("lanes %0d: last on a header beat", LANES));
        end else begin
          crc = crc_byte(crc, rect_data[7:0]);
          if (2 * (beat - 2) + 1 < length) crc = crc_byte(crc, rect_data[15:8]);
          else if (rect_data[15:8] != 8'd0) fail($sformatf("lanes %0d: byte past the segment end", LANES));
        end
        beat++;
        if (beat >= 3 && 2 * (beat - 2) >= length) begin
          crc = ~crc;
          if (!rect_last) fail($sformatf("lanes %0d: no last on the final beat", LANES));
          if (segments >= expected_header.size())
            fail($sformatf("lanes %0d: extra segment %08x", LANES, header));
          else if (header !== expected_header[segments] || crc !== expected_crc[segments])
            fail($sformatf("lanes %0d: segment %0d: %08x %08x expected %08x %08x", LANES, segments, header,
                           crc, expected_header[segments], expected_crc[segments]));
          segments++;
          beat = 0;
        end else if (rect_last) begin
          fail($sformatf("lanes %0d: early last", LANES));
          beat = 0;
        end
      end
    end

    // register access, acknowledged three cycles later
    task automatic access(input logic we, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] rdata);
      @(negedge clk);
      cfg_req = 1'b1;
      cfg_we = we;
      cfg_addr = address;
      cfg_wdata = data;
      @(negedge clk);
      cfg_req = 1'b0;
      repeat (2) @(negedge clk);
      if (!cfg_ack) fail($sformatf("lanes %0d: no cfg_ack", LANES));
      rdata = cfg_rdata;
    endtask

    task automatic load_registers();
      logic [31:0] unused;
      foreach (setup_address[i]) access(1'b1, setup_address[i], setup_data[i], unused);
    endtask

    // cameras: a frame of random pixels, stopped at the test, and the
    // test image once the test is over
    bit camera_stop;

    task automatic random_frame();
      for (int y = 0; y < 480; y++) begin
        for (int b = 0; b < 320; b++) begin
          @(negedge clk);
          if (camera_stop) return;
          cam_valid = 1'b1;
          cam_data = 16'(pick(0, 65535));
          cam_sof = (y == 0 && b == 0);
          cam_eol = (b == 319);
          while (!cam_ready && !camera_stop) @(negedge clk);
        end
      end
      @(negedge clk);
      cam_valid = 1'b0;
    endtask

    task automatic image_lines(int lines);
      for (int y = 0; y < lines; y++) begin
        for (int b = 0; b < 320; b++) begin
          @(negedge clk);
          cam_valid = 1'b1;
          cam_data = {pixel(2 * b + 1, y), pixel(2 * b, y)};
          cam_sof = (y == 0 && b == 0);
          cam_eol = (b == 319);
          while (!cam_ready) @(negedge clk);
        end
      end
      @(negedge clk);
      cam_valid = 1'b0;
    endtask

    task automatic trial(int number);
      int start;
      int bursts;
      int length;
      string lengths;
      logic [31:0] rdata;

      state = next_random(seed ^ (32'(LANES) << 24) ^ (32'(number) * 32'h9E3779B9));
      start = pick(START_MIN, START_MAX);
      bursts = pick(2, 4);

      // busy datapath
      @(negedge clk);
      rst_n = 1'b0;
      test_mode = 1'b0;
      scan_en = 1'b0;
      cam_valid = 1'b0;
      repeat (20) @(negedge clk);
      rst_n = 1'b1;
      repeat (10) @(negedge clk);
      load_registers();
      camera_stop = 1'b0;
      fork
        random_frame();
      join_none
      repeat (start) @(negedge clk);

      // shift bursts with capture cycles between them, scan_in random throughout
      camera_stop = 1'b1;
      test_mode = 1'b1;
      $display("lanes %0d trial %0d: test mode from cycle %0d, %0d cycles after the commit", LANES, number,
               cycle, start);
      lengths = "";
      for (int b = 0; b < bursts; b++) begin
        if (b > 0) begin
          scan_en = 1'b0;
          repeat (pick(1, 8)) begin
            scan_in = 16'(pick(0, 65535));
            @(negedge clk);
          end
        end
        length = pick(BURST_MIN, BURST_MAX);
        lengths = {lengths, $sformatf(" %0d", length)};
        scan_en = 1'b1;
        repeat (length) begin
          scan_in = 16'(pick(0, 65535));
          @(negedge clk);
        end
      end
      scan_en = 1'b0;
      repeat (pick(1, 8)) begin
        scan_in = 16'(pick(0, 65535));
        @(negedge clk);
      end

      // reset in test mode, released in functional mode
      rst_n = 1'b0;
      cam_valid = 1'b0;
      cam_sof = 1'b0;
      cam_eol = 1'b0;
      repeat (20) @(negedge clk);
      test_mode = 1'b0;
      scan_in = '0;
      repeat (4) @(negedge clk);
      segments = 0;
      beat = 0;
      checking = 1'b1;
      rst_n = 1'b1;
      $display("lanes %0d trial %0d: bursts of%s shift cycles, reset at cycle %0d", LANES, number, lengths,
               cycle);

      // the partition works again
      repeat (10) @(negedge clk);
      load_registers();
      access(1'b0, 8'h01, 32'd0, rdata);
      if (rdata !== 32'd1) fail($sformatf("lanes %0d trial %0d: STATUS %08x after commit", LANES, number, rdata));
      image_lines(LINES);
      for (int i = 0; i < 400000 && segments < expected_header.size(); i++) @(negedge clk);
      repeat (2000) @(negedge clk);
      checking = 1'b0;
      if (segments != expected_header.size())
        fail($sformatf("lanes %0d trial %0d: %0d segments, expected %0d", LANES, number, segments,
                       expected_header.size()));
      access(1'b0, 8'h01, 32'd0, rdata);
      if (rdata !== expected_status)
        fail($sformatf("lanes %0d trial %0d: STATUS %08x, expected %08x", LANES, number, rdata, expected_status));
      access(1'b0, 8'h02, 32'd0, rdata);
      if (rdata !== expected_errors)
        fail($sformatf("lanes %0d trial %0d: ERRORS %08x, expected %08x", LANES, number, rdata, expected_errors));
      checked[lane] += segments;
    endtask

    initial begin
      wait (trials > 0);
      if (only_lanes == 0 || only_lanes == LANES) begin
        for (int number = 0; number < trials; number++)
          if (only_trial < 0 || only_trial == number) trial(number);
        $display("lanes %0d: %0d segments checked after the tests", LANES, checked[lane]);
      end
      done[lane] = 1'b1;
    end
  end

  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) path = ".";
    if (!$value$plusargs("seed=%d", seed)) seed = 32'd1;
    if (!$value$plusargs("trial=%d", only_trial)) only_trial = -1;
    if (!$value$plusargs("lanes=%d", only_lanes)) only_lanes = 0;
    if (!read_pairs({path, "/regs.hex"}, 0)) fail($sformatf("no regs.hex in %s", path));
    if (!read_pairs({path, "/segments_cam0.hex"}, 1)) fail($sformatf("no segments_cam0.hex in %s", path));
    if (!read_pairs({path, "/status_cam0.hex"}, 2)) fail($sformatf("no status_cam0.hex in %s", path));
    if (expected_header.size() == 0) fail("no expected segment");
    if (errors != 0) begin
      $display("FAIL ldc_partition_scan: no vectors");
      $finish;
    end else begin
      $display("seed %0d, %0d segments expected after each test", seed, expected_header.size());

      // trials is set last, since it starts both benches
      if (!$value$plusargs("trials=%d", trials)) trials = 16;
      wait (done[0] && done[1]);

      if (checked[0] + checked[1] == 0) fail("no trial run");
      if (errors == 0) $display("PASS ldc_partition_scan");
      else $display("FAIL ldc_partition_scan: %0d errors", errors);
      $finish;
    end
  end

  initial begin
    #100ms;
    $display("FAIL ldc_partition_scan: watchdog");
    $finish;
  end

endmodule
