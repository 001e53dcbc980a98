// Top-level testbench of mudstone_ldc
`timescale 1ns / 1ps

module mudstone_tb;

  import mudstone_tb_pkg::*;

  localparam int LINE_STALL_LIMIT = 100000;
  localparam int FRAME_START_LIMIT = LINE_PERIOD;
  localparam int PEAK_CAMERA = 0;
  localparam int PEAK_FIRST = 300;
  localparam int PEAK_LAST = 1800;
  localparam real PEAK_BOUND = 0.95;
  localparam int IDLE_LIMIT = 200000;
  localparam int ERROR_LIMIT = 20;
  localparam int REGISTER_TIMEOUT = 400;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam int TEST_RESET_CYCLES = 4;
  localparam int CAPTURE_REQUEST_CYCLES = 24;
  localparam int CAPTURE_IDLE_CYCLES = 16;

  // clocks
  real core_period;
  logic core_clk;
  logic reg_clk;
  logic test_clk;

  // resets and test controls
  logic core_rst_n;
  logic reg_rst_n;
  logic test_rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // cameras
  logic cam_valid [CAMERAS];
  logic cam_ready [CAMERAS];
  logic [15:0] cam_data [CAMERAS];
  logic cam_sof [CAMERAS];
  logic cam_eol [CAMERAS];

  // outputs
  logic pix_valid;
  logic pix_ready;
  logic [63:0] pix_data;
  logic pix_header;
  logic pix_last;
  logic corner_valid;
  logic corner_ready;
  logic [31:0] corner_data;

  // register port
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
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

  // run settings
  string test_name;
  string case_root;  // +cases=DIR, default tests/cases
  string case_dir;   // +case=DIR, default the root's folder of the test
  int max_cycles;
  logic [31:0] random_state;
  bit paced;
  bit random_ready;
  bit random_corner_ready;

  // run state
  int errors;
  int unsigned cycle;
  int unsigned last_activity;
  bit monitors_on;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopped after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string describe_header(logic [31:0] header);
    return $sformatf("%08h (face %0d row %0d column %0d length %0d%s%s)", header, header[31:29],
                     header[28:20], header[19:11], header[10:4], header[3] ? " start" : "",
                     header[2] ? " end" : "");
  endfunction

  // long waits as one delay, which costs far less simulation time than
  // waking on every clock edge
  task automatic wait_cycles(int count);
    #(core_period * count);
    @(posedge core_clk);
  endtask

  function automatic logic [31:0] random_word();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  // clocks: reg_clk and test_clk start at odd offsets from core_clk
  initial begin
    core_clk = 1'b0;
    core_period = 7.8125;
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 1'b0;
    #3.3;
    forever #10 reg_clk = ~reg_clk;
  end

  // test_clk stops low after the power-on reset in runs that do not use it,
  // as in functional operation
  bit test_clock_running;

  initial begin
    test_clk = 1'b0;
    test_clock_running = 1'b1;
    #1.7;
    forever begin
      #5;
      if (test_clock_running || test_clk)
        test_clk = ~test_clk;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // watchdog
  always @(posedge core_clk) begin
    if (cycle > max_cycles) begin
      fail($sformatf("run exceeded %0d core cycles", max_cycles));
      $display("BENCH FAIL");
      $finish;
    end
    if (camera_run && cycle - last_activity > IDLE_LIMIT) begin
      report_outputs();
      fail($sformatf("no traffic for %0d core cycles", IDLE_LIMIT));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------
  // Case files

  logic [31:0] file_words[$];
  int line_frame [CAMERAS][$];
  int line_number [CAMERAS][$];
  int line_pixels [CAMERAS][$];
  logic [31:0] expect_header [CAMERAS][$];
  logic [31:0] expect_crc [CAMERAS][$];
  logic [31:0] expect_corner [CAMERAS][$];
  logic [11:0] setup_address[$];
  logic [31:0] setup_data[$];
  int update_camera[$];
  int update_line[$];
  bit update_done[$];
  logic [11:0] update_address[$];
  logic [31:0] update_data[$];
  int first_checked [CAMERAS];
  logic [31:0] summary_status [CAMERAS];
  logic [31:0] summary_errors [CAMERAS];
  logic [31:0] summary_frames [CAMERAS];

  // One hex record per line, comment lines skipped; 0 when the file is missing.
  // Fields are split by hand, since simulators differ in what $sscanf returns
  // for a line shorter than its format.
  function automatic bit read_hex_file(string name, int columns);
    int fd;
    int count;
    string text;
    string token;
    logic [31:0] value;
    file_words.delete();
    fd = $fopen(name, "r");
    if (fd == 0)
      return 1'b0;
    while (!$feof(fd)) begin
      text = "";
      if ($fgets(text, fd) == 0)
        break;
      if (text.len() >= 2 && text.substr(0, 1) == "//")
        continue;
      count = 0;
      token = "";
      for (int i = 0; i <= text.len(); i++) begin
        if (i == text.len() || text[i] == " " || text[i] == "\t" || text[i] == "\n" || text[i] == "\r") begin
          if (token.len() > 0) begin
            if ($sscanf(token, "%h", value) != 1)
              fail($sformatf("%s: '%s' is not hexadecimal", name, token));
            file_words.push_back(value);
            count++;
          end
          token = "";
        end else begin
          token = {token, text.substr(i, i)};
        end
      end
      if (count > 0 && columns > 0 && count != columns)
        fail($sformatf("%s: expected %0d fields in line '%s'", name, columns, text));
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic void require_file(string name, int columns);
    if (!read_hex_file(name, columns))
      fail($sformatf("missing case file %s", name));
  endfunction

  function automatic int line_index(int camera, int frame, int line);
    for (int i = 0; i < line_frame[camera].size(); i++)
      if (line_frame[camera][i] == frame && line_number[camera][i] == line)
        return i;
    return -1;
  endfunction

  function automatic void load_case();
    int frames_sent;
    int frames_expected;
    int last_lines;
    require_file({case_dir, "/regs.hex"}, 2);
    for (int i = 0; i < file_words.size(); i += 2) begin
      setup_address.push_back(file_words[i][11:0]);
      setup_data.push_back(file_words[i + 1]);
    end

    for (int k = 0; k < CAMERAS; k++) begin
      require_file($sformatf("%s/cam%0d_lines.hex", case_dir, k), 3);
      frames_sent = 0;
      for (int i = 0; i < file_words.size(); i += 3) begin
        if (i == 0 || file_words[i] != file_words[i - 3])
          frames_sent++;
        line_frame[k].push_back(int'(file_words[i]));
        line_number[k].push_back(int'(file_words[i + 1]));
        line_pixels[k].push_back(int'(file_words[i + 2]));
      end

      require_file($sformatf("%s/expected_cam%0d.hex", case_dir, k), 2);
      frames_expected = 0;
      for (int i = 0; i < file_words.size(); i += 2) begin
        expect_header[k].push_back(file_words[i]);
        expect_crc[k].push_back(file_words[i + 1]);
        if (file_words[i][3])
          frames_expected++;
      end

      require_file($sformatf("%s/corners_cam%0d.hex", case_dir, k), 1);
      foreach (file_words[i])
        expect_corner[k].push_back(file_words[i]);

      // The checked frames are the last ones sent to each camera. An open last
      // frame whose epochs bring no segment has no frame start in the file, so
      // it is counted when the file is empty or ends with a frame end.
      last_lines = 0;
      foreach (line_frame[k][i])
        if (line_frame[k][i] == line_frame[k][line_frame[k].size() - 1])
          last_lines++;
      if (frames_sent > 0 && last_lines < HEIGHT &&
          (expect_header[k].size() == 0 || expect_header[k][expect_header[k].size() - 1][2]))
        frames_expected++;
      first_checked[k] = frames_sent > frames_expected ? frames_sent - frames_expected : 0;
      if (frames_sent > 0)
        first_checked[k] += line_frame[k][0];
      $display("camera %0d: %0d lines, %0d frames sent, %0d checked from frame %0d, %0d segments, %0d corners",
               k, line_frame[k].size(), frames_sent, frames_expected, first_checked[k],
               expect_header[k].size(), expect_corner[k].size());
    end

    // expected STATUS, ERRORS and FRAMES of each camera after the run
    require_file({case_dir, "/summary.hex"}, 0);
    if (file_words.size() == 2 + 6 * CAMERAS)
      for (int k = 0; k < CAMERAS; k++) begin
        summary_status[k] = file_words[2 + 6 * k + 3];
        summary_errors[k] = file_words[2 + 6 * k + 4];
        summary_frames[k] = file_words[2 + 6 * k + 5];
      end
    else
      fail($sformatf("%s/summary.hex holds %0d words", case_dir, file_words.size()));

    if (read_hex_file({case_dir, "/updates.hex"}, 5)) begin
      for (int i = 0; i < file_words.size(); i += 5) begin
        int camera;
        int index;
        camera = int'(file_words[i]);
        index = line_index(camera, int'(file_words[i + 1]), int'(file_words[i + 2]));
        if (camera >= CAMERAS || index < 0) begin
          fail($sformatf("updates.hex: camera %0d sends no line %0d of frame %0d", camera,
                         file_words[i + 2], file_words[i + 1]));
          continue;
        end
        update_camera.push_back(camera);
        update_line.push_back(index);
        update_done.push_back(1'b0);
        update_address.push_back(file_words[i + 3][11:0]);
        update_data.push_back(file_words[i + 4]);
      end
    end
  endfunction

  // ---------------------------------------------------------------
  // Register port master

  bit register_busy;
  bit register_abort;
  int register_acks;
  bit ack_before;
  bit req_before;
  logic [31:0] register_model [logic [11:0]];

  // Four-phase access, started at a falling reg_clk edge. A register-port
  // reset sets register_abort, and the access then ends without an answer.
  task automatic register_access(input bit write, input logic [11:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data,
                                 output bit answered, input bit now = 1'b0);
    int waited;
    int acks_at_start;
    answered = 1'b0;
    read_data = 32'd0;
    if (!now)
      @(negedge reg_clk);
    while (register_busy || reg_rst_n !== 1'b1)
      @(negedge reg_clk);
    register_busy = 1'b1;
    register_abort = 1'b0;
    acks_at_start = register_acks;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && !register_abort && waited < REGISTER_TIMEOUT);
    if (register_abort) begin
      register_busy = 1'b0;
      return;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register %s of %03h not acknowledged", write ? "write" : "read", address));
      reg_req = 1'b0;
      register_busy = 1'b0;
      return;
    end
    read_data = reg_rdata;
    answered = 1'b1;

    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && !register_abort && waited < REGISTER_TIMEOUT);
    if (!register_abort && reg_ack !== 1'b0)
      fail($sformatf("reg_ack stays high after an access of %03h", address));
    if (!register_abort && register_acks != acks_at_start + 1)
      fail($sformatf("access of %03h acknowledged %0d times", address, register_acks - acks_at_start));
    register_busy = 1'b0;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit answered;
    register_access(1'b1, address, data, unused, answered);
    if (answered && is_shadow(address))
      register_model[address] = readback_value(address, data);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    bit answered;
    register_access(1'b0, address, 32'd0, data, answered);
  endtask

  task automatic register_expect(input logic [11:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // acknowledge counting and the handshake rules
  int reg_reset_age;
  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1)
      reg_reset_age++;
    else
      reg_reset_age = 0;
    if (reg_reset_age >= 2 && reg_ack !== 1'b0)
      fail("reg_ack not low during the register-port reset");
    if (monitors_on && reg_reset_age == 0) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack unknown");
      if (reg_ack === 1'b1 && !ack_before) begin
        register_acks++;
        if (!req_before)
          fail("reg_ack raised without reg_req");
      end
      if (test_mode === 1'b1 && reg_ack !== 1'b0)
        fail("reg_ack high in test mode");
    end
    ack_before = reg_ack === 1'b1;
    req_before = reg_req === 1'b1;
  end

  // ---------------------------------------------------------------
  // Resets

  task automatic core_reset_pulse();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_begins();
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // The master holds reg_req low for the whole reset, and an access in
  // progress ends without an answer.
  task automatic reg_reset_pulse();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    register_abort = 1'b1;
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic test_reset_pulse();
    @(negedge test_clk);
    test_rst_n = 1'b0;
    repeat (TEST_RESET_CYCLES) @(negedge test_clk);
    test_rst_n = 1'b1;
  endtask

  // ports stay quiet while the logic behind them is in reset or in test mode
  int core_reset_age;
  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1)
      core_reset_age++;
    else
      core_reset_age = 0;
    if (core_reset_age >= 2 || (monitors_on && test_mode === 1'b1)) begin
      for (int k = 0; k < CAMERAS; k++)
        if (cam_ready[k] !== 1'b0)
          fail($sformatf("cam%0d_ready not low %s", k, core_reset_age >= 2 ? "in reset" : "in test mode"));
      if (pix_valid !== 1'b0)
        fail($sformatf("pix_valid not low %s", core_reset_age >= 2 ? "in reset" : "in test mode"));
      if (corner_valid !== 1'b0)
        fail($sformatf("corner_valid not low %s", core_reset_age >= 2 ? "in reset" : "in test mode"));
    end
  end

  // ---------------------------------------------------------------
  // Cameras

  bit camera_run;
  bit camera_hold [CAMERAS];
  int camera_line [CAMERAS];
  int camera_beat [CAMERAS];
  bit camera_presented [CAMERAS];
  bit camera_taken [CAMERAS];
  int camera_abort [CAMERAS];
  int camera_abort_frame [CAMERAS];
  int camera_origin [CAMERAS];
  int camera_line_start [CAMERAS];
  bit camera_stall_reported [CAMERAS];
  int camera_sofs [CAMERAS];
  int camera_junk [CAMERAS];
  int update_next [CAMERAS];
  int rendered [CAMERAS][$];

  // lateness of paced lines behind their schedule, which shows the walker's backlog
  int line_scheduled [CAMERAS];
  int frame_start_cycle [CAMERAS][2];
  longint frame_pixels [CAMERAS];
  int line_late [CAMERAS];
  int most_late [CAMERAS][2];
  int most_late_line [CAMERAS][2];
  int late_lines [CAMERAS];

  // framing errors as the fill should count them
  int error_short_frames [CAMERAS];
  int error_short_lines [CAMERAS];
  int error_long_lines [CAMERAS];
  int error_long_frames [CAMERAS];
  int frame_lines [CAMERAS];
  bit camera_dropping [CAMERAS];
  bit camera_reset [CAMERAS];
  bit window_unknown [CAMERAS];

  function automatic bit frame_starts(int k, int index);
    return index == 0 || line_frame[k][index] != line_frame[k][index - 1];
  endfunction

  function automatic int line_beats(int k, int index);
    return (line_pixels[k][index] + 1) / 2;
  endfunction

  // Line y of the camera's frame f is due at f * FRAME_PERIOD + y * FRAME_PERIOD / FRAME_LINES
  // after the camera's origin, so the lines of a frame are followed by the blank lines.
  function automatic int line_due(int k, int index);
    longint position;
    position = longint'(line_frame[k][index] - line_frame[k][0]) * FRAME_LINES + line_number[k][index];
    return camera_origin[k] + int'(position * FRAME_PERIOD / FRAME_LINES);
  endfunction

  function automatic bit camera_finished(int k);
    return camera_line[k] >= line_frame[k].size() && camera_junk[k] == 0;
  endfunction

  function automatic void count_line(int k, int index);
    if (camera_dropping[k])
      return;
    if (frame_lines[k] < HEIGHT) begin
      if (line_pixels[k][index] < WIDTH)
        error_short_lines[k]++;
      else if (line_pixels[k][index] > WIDTH)
        error_long_lines[k]++;
    end else if (frame_lines[k] == HEIGHT) begin
      error_long_frames[k]++;
    end
    frame_lines[k]++;
  endfunction

  function automatic void line_done(int k);
    count_line(k, camera_line[k]);
    camera_line[k]++;
    if (camera_abort[k] > 0) begin
      camera_abort[k]--;
      if (camera_abort[k] == 0) begin
        while (camera_line[k] < line_frame[k].size() &&
               line_frame[k][camera_line[k]] == camera_abort_frame[k])
          camera_line[k]++;
      end
    end
  endfunction

  function automatic void beat_taken(int k);
    camera_presented[k] = 1'b0;
    last_activity = cycle;
    if (camera_junk[k] > 0) begin
      camera_junk[k]--;
      return;
    end
    if (cam_sof[k]) begin
      if (!camera_dropping[k] && frame_lines[k] > 0 && frame_lines[k] < HEIGHT)
        error_short_frames[k]++;
      camera_dropping[k] = 1'b0;
      frame_lines[k] = 0;
      if (camera_sofs[k] < 2)
        frame_start_cycle[k][camera_sofs[k]] = int'(cycle);
      // a camera cannot hold its frame start for longer than a line
      if (paced && camera_sofs[k] > 0 && int'(cycle) - line_scheduled[k] > FRAME_START_LIMIT)
        fail($sformatf("camera %0d: frame %0d started %0d cycles after it was due, the limit is %0d", k,
                       line_frame[k][camera_line[k]], int'(cycle) - line_scheduled[k], FRAME_START_LIMIT));
      camera_sofs[k]++;
      rendered[k].push_back(line_frame[k][camera_line[k]]);
    end
    if (paced && camera_beat[k] == 0) begin
      automatic int half = line_number[k][camera_line[k]] < HEIGHT / 2 ? 0 : 1;
      line_late[k] = int'(cycle) - line_scheduled[k];
      if (line_late[k] > most_late[k][half]) begin
        most_late[k][half] = line_late[k];
        most_late_line[k][half] = line_number[k][camera_line[k]];
      end
      if (line_late[k] >= LINE_PERIOD)
        late_lines[k]++;
    end
    camera_beat[k]++;
    if (camera_beat[k] == line_beats(k, camera_line[k])) begin
      camera_beat[k] = 0;
      line_done(k);
    end
  endfunction

  function automatic bit may_start_line(int k);
    int index;
    index = camera_line[k];
    if (frame_starts(k, index) && camera_hold[k])
      return 1'b0;
    if (update_next[k] < index)
      return 1'b0;
    if (paced && int'(cycle) < line_due(k, index))
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void camera_step(int k);
    int index;
    int x;
    int frame;
    if (camera_taken[k])
      beat_taken(k);
    camera_taken[k] = 1'b0;

    if (!camera_presented[k]) begin
      cam_valid[k] = 1'b0;
      cam_sof[k] = 1'b0;
      cam_eol[k] = 1'b0;
      if (!camera_run)
        return;
      if (camera_junk[k] > 0) begin
        // data ahead of the first start of frame, to be dropped
        cam_data[k] = 16'(random_word());
        cam_eol[k] = camera_junk[k] == 1;
      end else begin
        if (camera_finished(k))
          return;
        index = camera_line[k];
        if (camera_beat[k] == 0) begin
          if (!may_start_line(k))
            return;
          camera_line_start[k] = int'(cycle);
          camera_stall_reported[k] = 1'b0;
          line_scheduled[k] = line_due(k, index);
        end
        frame = line_frame[k][index];
        x = 2 * camera_beat[k];
        cam_data[k] = {image_pixel(k, frame, x + 1, line_number[k][index]),
                       image_pixel(k, frame, x, line_number[k][index])};
        cam_sof[k] = camera_beat[k] == 0 && frame_starts(k, index);
        cam_eol[k] = camera_beat[k] == line_beats(k, index) - 1;
      end
      cam_valid[k] = 1'b1;
      camera_presented[k] = 1'b1;
    end

    // the first line of a frame may wait for the walker to finish the last one
    if (camera_presented[k] && camera_junk[k] == 0 && !camera_stall_reported[k] &&
        !frame_starts(k, camera_line[k]) && int'(cycle) - camera_line_start[k] > LINE_STALL_LIMIT) begin
      fail($sformatf("camera %0d: line %0d of frame %0d stalled for %0d cycles", k,
                     line_number[k][camera_line[k]], line_frame[k][camera_line[k]],
                     LINE_STALL_LIMIT));
      camera_stall_reported[k] = 1'b1;
    end
  endfunction

  always @(posedge core_clk)
    for (int k = 0; k < CAMERAS; k++)
      camera_taken[k] = cam_valid[k] === 1'b1 && cam_ready[k] === 1'b1;

  always @(negedge core_clk)
    for (int k = 0; k < CAMERAS; k++)
      camera_step(k);

  // A reset cuts off the frame in progress: the camera finishes its line,
  // sends two more, and goes on with the next frame.
  function automatic void camera_cut(int k);
    if (camera_line[k] >= line_frame[k].size())
      return;
    camera_abort_frame[k] = line_frame[k][camera_line[k]];
    camera_abort[k] = 3;
  endfunction

  // ---------------------------------------------------------------
  // Segment checker on pix_

  bit segment_open;
  int segment_camera;
  logic [31:0] segment_header;
  int segment_length;
  int segment_beats;
  int segment_bytes;
  logic [31:0] segment_crc;
  bit pix_held;
  logic [65:0] pix_held_beat;

  int expect_index [CAMERAS];
  int current_frame [CAMERAS];
  bit in_frame [CAMERAS];
  bit resync [CAMERAS];
  int stale_allowed [CAMERAS];
  int frames_finished [CAMERAS];
  int segments_seen [CAMERAS];
  int last_segment_cycle [CAMERAS];
  int first_pixel_cycle [CAMERAS];
  int last_pixel_cycle [CAMERAS];
  bit front_start_seen [CAMERAS];
  int front_row [CAMERAS];

  // detector rate: a camera's front-face segment is open at the detector
  // from the cycle after its camera's previous segment left pix_ until its
  // header beat appears
  int buffer_free_cycle [CAMERAS];
  int front_open_start [$];
  int front_header_cycle [$];
  int front_length [$];

  // partition peak: header cycles of one camera's front-face segments on pix_
  int peak_header_cycle [$];
  int peak_length [$];

  function automatic void segment_done();
    int k;
    int index;
    logic [31:0] crc;
    k = segment_camera;
    crc = ~segment_crc;
    segments_seen[k]++;
    last_segment_cycle[k] = int'(cycle);
    if (segment_header[31:29] == 3'd0) begin
      last_front_cycle = int'(cycle);
      front_row[k] = int'(segment_header[28:20]);
      if (segment_header[19:11] == 9'd0)
        front_start_seen[k] = 1'b1;
    end

    if (segment_header[3]) begin
      if (in_frame[k])
        fail($sformatf("camera %0d: frame start %s inside a frame", k, describe_header(segment_header)));
      if (rendered[k].size() == 0) begin
        fail($sformatf("camera %0d: frame start %s with no frame sent", k, describe_header(segment_header)));
        current_frame[k] = -1;
      end else begin
        current_frame[k] = rendered[k].pop_front();
      end
      in_frame[k] = 1'b1;
      resync[k] = 1'b0;
      if (current_frame[k] >= first_checked[k])
        corner_ignore[k] = 1'b0;
    end else if (resync[k]) begin
      if (stale_allowed[k] == 0)
        fail($sformatf("camera %0d: segment %s after a reset, ahead of a frame start", k,
                       describe_header(segment_header)));
      else
        stale_allowed[k]--;
      return;
    end else if (!in_frame[k]) begin
      fail($sformatf("camera %0d: segment %s outside a frame", k, describe_header(segment_header)));
      return;
    end

    if (current_frame[k] == line_frame[k][0])
      frame_pixels[k] += segment_length;

    if (current_frame[k] >= first_checked[k]) begin
      index = expect_index[k];
      if (index >= expect_header[k].size()) begin
        fail($sformatf("camera %0d: segment %s beyond the %0d expected", k,
                       describe_header(segment_header), expect_header[k].size()));
      end else begin
        if (segment_header !== expect_header[k][index])
          fail($sformatf("camera %0d segment %0d: header %s, expected %s", k, index,
                         describe_header(segment_header), describe_header(expect_header[k][index])));
        else if (crc !== expect_crc[k][index])
          fail($sformatf("camera %0d segment %0d %s: pixel CRC %08h, expected %08h", k, index,
                         describe_header(segment_header), crc, expect_crc[k][index]));
        expect_index[k]++;
      end
    end

    if (segment_header[2]) begin
      in_frame[k] = 1'b0;
      frames_finished[k]++;
    end
  endfunction

  function automatic void pix_beat();
    last_activity = cycle;
    if (!segment_open) begin
      if (pix_header !== 1'b1) begin
        fail("pixel beat on pix_ outside a segment");
        return;
      end
      if (pix_last !== 1'b0)
        fail("pix_last set on a header beat");
      if (pix_data[63:34] !== 30'd0 || pix_data[1:0] !== 2'd0)
        fail($sformatf("header beat %016h has reserved bits set", pix_data));
      segment_header = pix_data[31:0];
      segment_camera = int'(pix_data[33:32]);
      segment_length = int'(pix_data[10:4]);
      if (segment_length == 0 || segment_length > 64 || pix_data[31:29] > 3'd4) begin
        fail($sformatf("camera %0d: malformed header %s", segment_camera, describe_header(pix_data[31:0])));
        return;
      end
      segment_beats = (segment_length + 7) / 8;
      segment_bytes = 0;
      segment_crc = 32'hFFFFFFFF;
      segment_open = 1'b1;
      if (pix_data[31:29] == 3'd0) begin
        front_open_start.push_back(buffer_free_cycle[segment_camera]);
        front_header_cycle.push_back(int'(cycle));
        front_length.push_back(segment_length);
        if (segment_camera == PEAK_CAMERA) begin
          peak_header_cycle.push_back(int'(cycle));
          peak_length.push_back(segment_length);
        end
      end
      return;
    end

    if (pix_header !== 1'b0)
      fail($sformatf("camera %0d: header beat inside segment %s", segment_camera,
                     describe_header(segment_header)));
    for (int j = 0; j < 8; j++) begin
      if (segment_bytes < segment_length)
        segment_crc = crc32_byte(segment_crc, pix_data[8 * j +: 8]);
      else if (pix_data[8 * j +: 8] !== 8'd0)
        fail($sformatf("camera %0d: nonzero byte past the end of segment %s", segment_camera,
                       describe_header(segment_header)));
      segment_bytes++;
    end
    if (first_pixel_cycle[segment_camera] < 0)
      first_pixel_cycle[segment_camera] = int'(cycle);
    last_pixel_cycle[segment_camera] = int'(cycle);
    segment_beats--;
    if (pix_last !== (segment_beats == 0))
      fail($sformatf("camera %0d: pix_last %b on beat %0d of segment %s", segment_camera, pix_last,
                     (segment_length + 7) / 8 - segment_beats, describe_header(segment_header)));
    if (segment_beats == 0) begin
      segment_open = 1'b0;
      buffer_free_cycle[segment_camera] = int'(cycle) + 1;
      segment_done();
    end
  endfunction

  always @(posedge core_clk) begin
    if (!monitors_on || core_rst_n !== 1'b1) begin
      segment_open = 1'b0;
      pix_held = 1'b0;
    end else begin
      if (pix_valid !== 1'b0 && pix_valid !== 1'b1)
        fail("pix_valid unknown");
      if (pix_held && (pix_valid !== 1'b1 || {pix_header, pix_last, pix_data} !== pix_held_beat))
        fail("pix_ beat changed before it was taken");
      pix_held = pix_valid === 1'b1 && pix_ready !== 1'b1;
      pix_held_beat = {pix_header, pix_last, pix_data};
      if (pix_valid === 1'b1 && pix_ready === 1'b1)
        pix_beat();
    end
  end

  // ---------------------------------------------------------------
  // Corner checker

  int corner_index [CAMERAS];
  bit corner_ignore [CAMERAS];
  int corners_ignored [CAMERAS];
  int corners_since_reset;
  bit corner_held;
  logic [31:0] corner_held_data;

  function automatic void corner_record();
    int k;
    int index;
    k = int'(corner_data[31:30]);
    last_activity = cycle;
    corners_since_reset++;
    if (corner_ignore[k]) begin
      corners_ignored[k]++;
      return;
    end
    index = corner_index[k];
    if (index >= expect_corner[k].size()) begin
      fail($sformatf("camera %0d: corner %08h (x %0d y %0d score %0d) beyond the %0d expected", k,
                     corner_data, corner_data[20:12], corner_data[29:21], corner_data[11:0],
                     expect_corner[k].size()));
      return;
    end
    if (corner_data !== expect_corner[k][index])
      fail($sformatf("camera %0d corner %0d: %08h (x %0d y %0d score %0d), expected %08h (x %0d y %0d score %0d)",
                     k, index, corner_data, corner_data[20:12], corner_data[29:21], corner_data[11:0],
                     expect_corner[k][index], expect_corner[k][index][20:12],
                     expect_corner[k][index][29:21], expect_corner[k][index][11:0]));
    corner_index[k]++;
  endfunction

  always @(posedge core_clk) begin
    if (!monitors_on || core_rst_n !== 1'b1) begin
      corner_held = 1'b0;
    end else begin
      if (corner_valid !== 1'b0 && corner_valid !== 1'b1)
        fail("corner_valid unknown");
      if (corner_held && (corner_valid !== 1'b1 || corner_data !== corner_held_data))
        fail("corner record changed before it was taken");
      corner_held = corner_valid === 1'b1 && corner_ready !== 1'b1;
      corner_held_data = corner_data;
      if (corner_valid === 1'b1 && corner_ready === 1'b1)
        corner_record();
    end
  end

  // ---------------------------------------------------------------
  // Output ready

  int ready_phase_end;
  int pix_ready_level;
  int corner_ready_level;

  // Ready is high with a probability that changes every few hundred
  // cycles, long stalls included.
  function automatic int pick_level();
    logic [31:0] value;
    value = random_word() % 10;
    if (value < 4) return 16;
    if (value < 6) return 12;
    if (value < 8) return 8;
    if (value < 9) return 2;
    return 0;
  endfunction

  always @(negedge core_clk) begin
    if (random_ready || random_corner_ready) begin
      if (int'(cycle) >= ready_phase_end) begin
        ready_phase_end = int'(cycle) + 64 + int'(random_word() % 960);
        pix_ready_level = pick_level();
        corner_ready_level = pick_level();
      end
      if (random_ready)
        pix_ready = (random_word() % 16) < pix_ready_level;
      corner_ready = (random_word() % 16) < corner_ready_level;
    end
  end

  // Holds corner_ready low from the first record until no front-face
  // segment has left for 4,000 cycles, which shows that the corner FIFO is
  // full and the detector holds the partition links. It then counts the
  // records that follow until none comes for 32 cycles. The FIFO gives a
  // record at most every third cycle, so only this count shows how full it was.
  int corner_drain;
  int last_front_cycle;

  task automatic corner_stall();
    int count;
    int quiet;
    int held;
    int released;
    int full_drained;
    while (corners_since_reset == 0)
      wait_cycles(16);
    @(negedge core_clk);
    corner_ready = 1'b0;
    held = 0;
    while (held < 200000 && int'(cycle) - last_front_cycle < 4000) begin
      wait_cycles(500);
      held += 500;
    end
    @(negedge core_clk);
    corner_ready = 1'b1;
    released = int'(cycle);
    full_drained = 0;
    count = corners_since_reset;
    corner_drain = count;
    quiet = 0;
    while (quiet < 32) begin
      @(posedge core_clk);
      quiet = corners_since_reset == count ? quiet + 1 : 0;
      count = corners_since_reset;
      if (full_drained == 0 && count - corner_drain >= 256)
        full_drained = int'(cycle) - released;
    end
    corner_drain = count - corner_drain;
    $display("%0d corner records drained after corner_ready was low for %0d cycles, the first 256 in %0d cycles",
             corner_drain, held, full_drained);
    random_corner_ready = 1'b1;
  endtask

  // Holds corner_ready low from a late front-face row of one camera until no
  // front-face segment has left for 1,000 cycles, so that the corner FIFO is full
  // before the camera's last row reaches the detector. corner_ready is then high
  // one cycle in sixteen until the camera's last record, which keeps the FIFO
  // full: every step of the last rows and of the blank rows waits for a record
  // to leave, and the steps start at irregular cycles rather than four apart.
  int slow_drain_cycles;

  task automatic slow_corner_drain(int k, int row);
    int held;
    int released;
    while (front_row[k] < row)
      wait_cycles(64);
    @(negedge core_clk);
    random_corner_ready = 1'b0;
    corner_ready = 1'b0;
    held = 0;
    while (held < 200000 && int'(cycle) - last_front_cycle < 1000) begin
      wait_cycles(100);
      held += 100;
    end
    if (front_row[k] >= 327)
      fail($sformatf("camera %0d: the last front-face row left before the corner FIFO held the detector", k));
    released = int'(cycle);
    while (corner_index[k] < expect_corner[k].size() && int'(cycle) - released < 200000) begin
      @(negedge core_clk);
      corner_ready = random_word() % 16 == 0;
    end
    slow_drain_cycles = int'(cycle) - released;
    $display("camera %0d: corner_ready low for %0d cycles from front-face row %0d, then high one cycle in sixteen for %0d cycles",
             k, held, row, slow_drain_cycles);
    random_corner_ready = 1'b1;
  endtask

  // ---------------------------------------------------------------
  // Register setup and updates

  task automatic apply_setup();
    for (int i = 0; i < setup_address.size(); i++)
      register_write(setup_address[i], setup_data[i]);
  endtask

  int commit_sofs [CAMERAS];
  bit commit_armed [CAMERAS];

  function automatic void note_write(logic [11:0] address, logic [31:0] data);
    int k;
    if (address[11:8] == 4'd0 || address[11:8] > 4'd4)
      return;
    k = int'(address[11:8]) - 1;
    if (address[7:0] == 8'h00 && data[0]) begin
      commit_armed[k] = 1'b1;
      commit_sofs[k] = camera_sofs[k];
    end else if (is_shadow(address)) begin
      commit_armed[k] = 1'b0;
    end
  endfunction

  task automatic poll_pending(int k, int sofs_at_commit);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      register_read(12'(((k + 1) << 8) | 8'h01), status);
      polls++;
      if (!status[0]) begin
        $display("camera %0d: PENDING seen high in %0d polls", k, polls - 1);
        if (camera_sofs[k] <= sofs_at_commit)
          fail($sformatf("camera %0d: PENDING cleared with no frame start after COMMIT", k));
        $display("camera %0d: PENDING cleared after frame start %0d", k, camera_sofs[k]);
        return;
      end
      wait_cycles(2000);
    end
  endtask

  // A camera holds after a line that triggers updates until they are written.
  function automatic void refresh_update_next();
    for (int k = 0; k < CAMERAS; k++)
      update_next[k] = 1 << 30;
    for (int i = 0; i < update_camera.size(); i++)
      if (!update_done[i] && update_line[i] < update_next[update_camera[i]])
        update_next[update_camera[i]] = update_line[i];
  endfunction

  task automatic apply_updates();
    for (int i = 0; i < update_camera.size(); i++) begin
      int k;
      logic [11:0] address;
      k = update_camera[i];
      address = update_address[i];
      while (camera_line[k] <= update_line[i])
        wait_cycles(16);
      register_write(address, update_data[i]);
      note_write(address, update_data[i]);
      if (address[11:8] != 4'd0 && address[11:8] <= 4'd4 && address[7:0] == 8'h00 && update_data[i][0]) begin
        automatic int target = int'(address[11:8]) - 1;
        automatic int sofs = camera_sofs[target];
        fork
          poll_pending(target, sofs);
        join_none
      end
      update_done[i] = 1'b1;
      refresh_update_next();
    end
  endtask

  // ---------------------------------------------------------------
  // End-of-run checks

  function automatic bit outputs_complete();
    if (segment_open)
      return 1'b0;
    for (int k = 0; k < CAMERAS; k++) begin
      if (!camera_finished(k))
        return 1'b0;
      if (expect_index[k] < expect_header[k].size())
        return 1'b0;
      if (corner_index[k] < expect_corner[k].size())
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_for_outputs();
    while (!outputs_complete())
      wait_cycles(256);
    // anything further is reported by the checkers
    wait_cycles(2000);
  endtask

  function automatic logic [31:0] error_word(int k);
    return {8'(error_long_frames[k] > 255 ? 255 : error_long_frames[k]),
            8'(error_long_lines[k] > 255 ? 255 : error_long_lines[k]),
            8'(error_short_lines[k] > 255 ? 255 : error_short_lines[k]),
            8'(error_short_frames[k] > 255 ? 255 : error_short_frames[k])};
  endfunction

  task automatic check_registers_after_run();
    logic [31:0] status;
    logic [31:0] count;
    foreach (register_model[address])
      register_expect(address, register_model[address], "readback");
    register_expect(12'h000, ID_VALUE, "ID");
    register_read(12'h003, count);
    if (count !== 32'(corners_since_reset))
      fail($sformatf("CORNER_COUNT %0d, %0d records sent", count, corners_since_reset));
    for (int k = 0; k < CAMERAS; k++) begin
      logic [11:0] base;
      bit pending;
      bit in_progress;
      base = 12'((k + 1) << 8);
      register_expect(base | 12'h003, 32'(frames_finished[k]), $sformatf("camera %0d FRAMES", k));
      register_expect(base | 12'h002, error_word(k), $sformatf("camera %0d ERRORS", k));
      // OUT_OF_WINDOW may have been set by a frame that a core reset cut short
      register_read(base | 12'h001, status);
      pending = commit_armed[k] && camera_sofs[k] == commit_sofs[k];
      in_progress = in_frame[k] || rendered[k].size() > 0;
      if (window_unknown[k])
        status[1] = summary_status[k][1];
      if (status !== {29'd0, in_progress, summary_status[k][1], pending})
        fail($sformatf("camera %0d STATUS %08h, expected %08h", k, status,
                       {29'd0, in_progress, summary_status[k][1], pending}));

      // without resets the bench's own bookkeeping must agree with the model
      if (!camera_reset[k] && (summary_errors[k] !== error_word(k) ||
                            summary_frames[k] !== 32'(frames_finished[k])))
        fail($sformatf("camera %0d: case summary gives ERRORS %08h and FRAMES %0d, the testbench %08h and %0d",
                       k, summary_errors[k], summary_frames[k], error_word(k), frames_finished[k]));
    end
  endtask

  task automatic report_outputs();
    for (int k = 0; k < CAMERAS; k++)
      $display("camera %0d: %0d segments seen up to cycle %0d, %0d of %0d checked, %0d of %0d corners checked, %0d ignored",
               k, segments_seen[k], last_segment_cycle[k], expect_index[k], expect_header[k].size(),
               corner_index[k], expect_corner[k].size(), corners_ignored[k]);
  endtask

  // ---------------------------------------------------------------
  // Runs

  task automatic start_cameras(bit junk);
    for (int k = 0; k < CAMERAS; k++) begin
      camera_origin[k] = int'(cycle) + 400 * k;
      camera_line_start[k] = int'(cycle);
      camera_junk[k] = junk ? 3 : 0;
    end
    last_activity = cycle;
    camera_run = 1'b1;
  endtask

  bit events_done;

  task automatic run_functional();
    apply_setup();
    foreach (setup_address[i])
      note_write(setup_address[i], setup_data[i]);
    fork
      apply_updates();
    join_none
    start_cameras(test_name != "workload");
    events_done = 1'b0;
    fork
      begin
        case (test_name)
          "backpressure": begin
            core_reset_in_traffic(60);
            port_resets_in_traffic();
          end
          "geometry": begin
            corner_stall();
            slow_corner_drain(0, 318);
          end
          "frames": begin
            soft_reset_partition(2, 120);
            hold_frame_end(2, 3, 2000);
          end
          default: ;
        endcase
        events_done = 1'b1;
      end
    join_none
    wait_for_outputs();
    // the closing reads must not meet a reset of the run's own sequence
    if (!events_done)
      fail("the expected output ended before the run's resets and stalls");
    report_outputs();
    check_registers_after_run();
    if (test_name == "workload")
      report_throughput();
    if (test_name == "fast9rate")
      report_detector_rate();
    if (test_name == "peak")
      report_peak();
    if (test_name == "geometry" && corner_drain < 200)
      fail($sformatf("the corner FIFO held only %0d records after the stall", corner_drain));
    // counters clear on a write, OUT_OF_WINDOW on a write of 1
    if (test_name == "frames")
      for (int k = 0; k < CAMERAS; k++) begin
        logic [11:0] base;
        logic [31:0] status;
        base = 12'((k + 1) << 8);
        register_write(base | 12'h002, 32'hFFFFFFFF);
        register_expect(base | 12'h002, 32'd0, $sformatf("camera %0d ERRORS after clearing", k));
        register_read(base | 12'h001, status);
        register_write(base | 12'h001, 32'h2);
        register_expect(base | 12'h001, status & ~32'h2,
                        $sformatf("camera %0d STATUS after clearing OUT_OF_WINDOW", k));
      end
  endtask

  // Face pixels of each camera's first frame over the cycles between its
  // first two frame starts. The second start waits for the walker to finish
  // the first frame, so this is the rate that the partition sustains.
  task automatic report_throughput();
    real lowest;
    real rate;
    int frame_cycles;
    lowest = 1.0e9;
    for (int k = 0; k < CAMERAS; k++) begin
      if (camera_sofs[k] < 2) begin
        fail($sformatf("camera %0d: no second frame start, so no frame time", k));
        lowest = 0.0;
        continue;
      end
      frame_cycles = frame_start_cycle[k][1] - frame_start_cycle[k][0];
      rate = real'(frame_pixels[k]) / real'(frame_cycles);
      $display("camera %0d: %0d face pixels in frame %0d, frame starts %0d cycles apart (%0d due), %.4f per cycle",
               k, frame_pixels[k], line_frame[k][0], frame_cycles, FRAME_PERIOD, rate);
      $display("camera %0d: pixel beats in cycles %0d to %0d", k, first_pixel_cycle[k], last_pixel_cycle[k]);
      for (int half = 0; half < 2; half++)
        $display("camera %0d: in the %s half, line %0d most behind the camera's pace, by %0d cycles (%.2f lines)",
                 k, half == 0 ? "upper" : "lower", most_late_line[k][half], most_late[k][half],
                 real'(most_late[k][half]) / real'(LINE_PERIOD));
      $display("camera %0d: %0d lines a line period or more late, the last line %0d cycles late", k,
               late_lines[k], line_late[k]);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE face_px_per_cycle %.4f", lowest);
  endtask

  // Front-face pixels per cycle in which some front-face segment is open at
  // the detector, from the first front-face header on pix_ to the last. The
  // open time also holds the partition's own delay and the wait for a grant,
  // so the figure is a lower bound on the detector's rate.
  task automatic report_detector_rate();
    int first;
    int last;
    int start;
    int waiting;
    longint pixels;
    bit open_cycle[];
    if (front_header_cycle.size() < 2) begin
      fail("too few front-face segments to measure the detector");
      return;
    end
    first = front_header_cycle[0];
    last = front_header_cycle[front_header_cycle.size() - 1];
    open_cycle = new[last - first];
    pixels = 0;
    foreach (front_header_cycle[i]) begin
      if (front_header_cycle[i] == first)
        continue;
      pixels += front_length[i];
      start = front_open_start[i] > first ? front_open_start[i] : first;
      for (int c = start; c < front_header_cycle[i]; c++)
        open_cycle[c - first] = 1'b1;
    end
    waiting = 0;
    foreach (open_cycle[c])
      if (open_cycle[c])
        waiting++;
    $display("%0d front-face pixels in %0d cycles with a front-face segment open, cycles %0d to %0d",
             pixels, waiting, first, last);
    if (waiting == 0)
      fail("no cycle with a front-face segment open");
    else
      $display("FIGURE fast9_px_per_cycle %.4f", real'(pixels) / real'(waiting));
  endtask

  // Pixels of front-face segments PEAK_FIRST to PEAK_LAST - 1 of one camera
  // over the cycles from the header beat of the first to that of segment
  // PEAK_LAST. The case makes every front-face row ready in the first epochs,
  // so the walker emits the face back to back at its peak.
  task automatic report_peak();
    longint pixels;
    int cycles;
    real rate;
    if (peak_header_cycle.size() <= PEAK_LAST) begin
      fail($sformatf("camera %0d: %0d front-face segments, too few to measure the peak", PEAK_CAMERA,
                     peak_header_cycle.size()));
      return;
    end
    pixels = 0;
    for (int i = PEAK_FIRST; i < PEAK_LAST; i++)
      pixels += peak_length[i];
    cycles = peak_header_cycle[PEAK_LAST] - peak_header_cycle[PEAK_FIRST];
    rate = real'(pixels) / real'(cycles);
    $display("camera %0d: %0d pixels of front-face segments %0d to %0d in cycles %0d to %0d", PEAK_CAMERA,
             pixels, PEAK_FIRST, PEAK_LAST - 1, peak_header_cycle[PEAK_FIRST], peak_header_cycle[PEAK_LAST]);
    $display("FIGURE peak_px_per_cycle %.4f", rate);
    if (rate < PEAK_BOUND)
      fail($sformatf("camera %0d: %.4f face pixels per cycle at the peak, the bound is %.2f", PEAK_CAMERA,
                     rate, PEAK_BOUND));
  endtask

  // register-port and test-controller resets in mid-traffic, each with an
  // access in the first cycle after it
  task automatic port_resets_in_traffic();
    logic [31:0] data;
    bit answered;
    wait_cycles(10000);
    fork
      register_access(1'b1, 12'h002, register_model[12'h002], data, answered);
      begin
        repeat (3) @(negedge reg_clk);
        reg_reset_pulse();
        register_access(1'b0, 12'h000, 32'd0, data, answered, 1'b1);
        if (data !== ID_VALUE)
          fail($sformatf("ID reads %08h after a register-port reset", data));
      end
    join
    wait_cycles(10000);
    fork
      register_access(1'b0, 12'h102, 32'd0, data, answered);
      test_reset_pulse();
    join
    register_expect(12'h000, ID_VALUE, "ID after a test-controller reset");
    wait_cycles(10000);
    fork
      reg_reset_pulse();
      test_reset_pulse();
    join
    register_access(1'b0, 12'h000, 32'd0, data, answered, 1'b1);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %08h after both port resets", data));
  endtask

  function automatic void core_reset_begins();
    for (int k = 0; k < CAMERAS; k++) begin
      rendered[k].delete();
      resync[k] = 1'b1;
      stale_allowed[k] = 0;
      in_frame[k] = 1'b0;
      corner_ignore[k] = 1'b1;
      frames_finished[k] = 0;
      error_short_frames[k] = 0;
      error_short_lines[k] = 0;
      error_long_lines[k] = 0;
      error_long_frames[k] = 0;
      frame_lines[k] = 0;
      camera_dropping[k] = 1'b1;
      camera_reset[k] = 1'b1;
      window_unknown[k] = 1'b1;
      commit_armed[k] = 1'b0;
    end
    corners_since_reset = 0;
    register_model.delete();
  endfunction

  // Core reset in mid-frame: a register read is in flight and the cameras
  // keep a beat on their ports through the reset.
  task automatic core_reset_in_traffic(int after_line);
    logic [31:0] data;
    bit answered;
    int trigger;
    trigger = line_index(0, line_frame[0][0], after_line);
    while (camera_line[0] <= trigger)
      wait_cycles(16);
    for (int k = 0; k < CAMERAS; k++) begin
      camera_hold[k] = 1'b1;
      camera_cut(k);
    end
    fork
      begin
        register_access(1'b0, 12'h000, 32'd0, data, answered);
        if (data !== ID_VALUE)
          fail($sformatf("ID read across a core reset returns %08h", data));
      end
      begin
        repeat (2) @(negedge reg_clk);
        core_reset_pulse();
      end
    join
    apply_setup();
    foreach (setup_address[i])
      note_write(setup_address[i], setup_data[i]);
    for (int k = 0; k < CAMERAS; k++)
      camera_hold[k] = 1'b0;
  endtask

  // pix_ready low while the last segments of a camera's first checked frame
  // are in flight and a COMMIT waits for the next frame start. They stay in
  // the partition's output queue, so PENDING must hold through the stall
  // even if the walker reaches that frame start.
  task automatic hold_frame_end(int k, int left, int cycles);
    logic [31:0] status;
    int last;
    last = -1;
    foreach (expect_header[k][i])
      if (last < 0 && expect_header[k][i][2])
        last = i;
    if (last < left) begin
      fail($sformatf("camera %0d: no frame end %0d segments into the expected output", k, left));
      return;
    end
    wait (expect_index[k] >= last + 1 - left);
    @(negedge core_clk);
    pix_ready = 1'b0;
    wait_cycles(cycles / 2);
    register_read(12'(((k + 1) << 8) | 8'h01), status);
    if (!status[0] || !status[2])
      fail($sformatf("camera %0d: STATUS %08h while its last segments wait, expected PENDING and a frame in progress",
                     k, status));
    wait_cycles(cycles / 2);
    @(negedge core_clk);
    pix_ready = 1'b1;
  endtask

  // Soft reset of one partition as a front-face segment of it that starts a
  // row leaves pix_, so that the partition is in the middle of that row.
  task automatic soft_reset_partition(int k, int after_line);
    logic [11:0] base;
    logic [31:0] data;
    bit answered;
    base = 12'((k + 1) << 8);
    while (camera_line[k] <= after_line)
      wait_cycles(16);
    front_start_seen[k] = 1'b0;
    while (!front_start_seen[k])
      @(posedge core_clk);
    camera_hold[k] = 1'b1;
    camera_cut(k);
    register_access(1'b1, base, 32'h2, data, answered);
    rendered[k].delete();
    resync[k] = 1'b1;
    stale_allowed[k] = 2;
    in_frame[k] = 1'b0;
    corner_ignore[k] = 1'b1;
    camera_dropping[k] = 1'b1;
    camera_reset[k] = 1'b1;
    register_access(1'b0, base | 12'h004, 32'd0, data, answered);
    if (data !== register_model[base | 12'h004])
      fail($sformatf("camera %0d: CENTRE reads %08h during soft reset", k, data));
    wait_cycles(32);
    camera_hold[k] = 1'b0;
  endtask

  // ---------------------------------------------------------------
  // Register map run

  function automatic logic [31:0] pattern(logic [11:0] address, int round);
    return next_random({20'(round + 1), address}) ^ {address, 8'h5A, address};
  endfunction

  task automatic check_map_defaults();
    register_expect(12'h000, ID_VALUE, "ID");
    register_expect(12'h001, 32'd0, "CONTROL reset value");
    register_expect(12'h002, 32'd20, "FAST_THRESHOLD reset value");
    register_expect(12'h003, 32'd0, "CORNER_COUNT reset value");
    register_expect(12'h004, 32'd0, "MIN_SCORE reset value");
    for (int k = 0; k < CAMERAS; k++) begin
      logic [11:0] base;
      base = 12'((k + 1) << 8);
      register_expect(base | 12'h000, 32'd0, "partition CONTROL read");
      register_expect(base | 12'h001, 32'd0, "STATUS reset value");
      register_expect(base | 12'h002, 32'd0, "ERRORS reset value");
      register_expect(base | 12'h003, 32'd0, "FRAMES reset value");
      for (int a = 0; a < 256; a++)
        if (is_shadow(base | 12'(a)))
          register_expect(base | 12'(a), 32'd0, "shadow reset value");
    end
  endtask

  // every writable register gets its own pattern, so that address aliasing shows
  task automatic check_map_patterns(int round);
    logic [11:0] address;
    for (int block = 0; block <= CAMERAS; block++)
      for (int a = 0; a < 256; a++) begin
        address = 12'((block << 8) | a);
        if (is_shadow(address))
          register_write(address, round == 0 ? 32'hFFFFFFFF : pattern(address, round));
      end
    for (int block = 0; block <= CAMERAS; block++)
      for (int a = 0; a < 256; a++) begin
        address = 12'((block << 8) | a);
        if (is_shadow(address))
          register_expect(address, register_model[address], $sformatf("pattern %0d", round));
      end
  endtask

  task automatic check_unlisted();
    logic [11:0] addresses[$];
    addresses = '{12'h005, 12'h006, 12'h00C, 12'h00F, 12'h010, 12'h014, 12'h080, 12'h084, 12'h0FF,
                  12'h109, 12'h10F, 12'h119, 12'h11F, 12'h129, 12'h15F, 12'h160, 12'h1FF,
                  12'h209, 12'h260, 12'h339, 12'h460, 12'h4FF,
                  12'h500, 12'h501, 12'h502, 12'h504, 12'h510, 12'h601, 12'h804, 12'hF02, 12'hFFF};
    foreach (addresses[i])
      register_write(addresses[i], 32'hFFFFFFFF);
    foreach (addresses[i])
      register_expect(addresses[i], 32'd0, "unlisted address");
    // read-only registers ignore writes
    register_write(12'h000, 32'h0);
    register_write(12'h003, 32'hFFFFFFFF);
    register_expect(12'h000, ID_VALUE, "ID after a write");
    register_expect(12'h003, 32'd0, "CORNER_COUNT after a write");
    for (int k = 0; k < CAMERAS; k++) begin
      logic [11:0] base;
      base = 12'((k + 1) << 8);
      register_write(base | 12'h003, 32'hFFFFFFFF);
      register_expect(base | 12'h003, 32'd0, "FRAMES after a write");
      register_write(base | 12'h001, 32'hFFFFFFFF);
      register_expect(base | 12'h001, 32'd0, "STATUS after a write");
      register_write(base | 12'h002, 32'hFFFFFFFF);
      register_expect(base | 12'h002, 32'd0, "ERRORS after a write");
    end
    // registers of the other blocks keep their values
    foreach (register_model[address])
      register_expect(address, register_model[address], "after writes to unlisted addresses");
  endtask

  task automatic check_commit_and_soft_reset();
    logic [11:0] unlisted[$];
    unlisted = '{12'h009, 12'h00F, 12'h019, 12'h039, 12'h05F, 12'h060, 12'h0FF};
    for (int k = 0; k < CAMERAS; k++) begin
      logic [11:0] base;
      base = 12'((k + 1) << 8);
      register_write(base, 32'h1);
      register_expect(base | 12'h001, 32'h1, "STATUS after COMMIT");
      register_expect(base | 12'h000, 32'h0, "partition CONTROL read");
      register_write(base | 12'h008, 32'h15);
      register_expect(base | 12'h001, 32'h0, "STATUS after a shadow write cancels COMMIT");
      register_write(base, 32'h1);
      register_expect(base | 12'h001, 32'h1, "STATUS after a second COMMIT");
      // unlisted addresses leave PENDING set
      foreach (unlisted[i])
        register_write(base | unlisted[i], 32'hFFFFFFFF);
      register_expect(base | 12'h001, 32'h1, "STATUS after writes to unlisted addresses");
      register_write(base | 12'h001, 32'h1);
      register_expect(base | 12'h001, 32'h1, "STATUS after writing PENDING");
      register_write(base, 32'h2);
      register_expect(base | 12'h001, 32'h1, "STATUS after SOFT_RESET");
    end
    foreach (register_model[address])
      register_expect(address, register_model[address], "after SOFT_RESET");
  endtask

  // Resets at every offset across a register transfer. Each access that
  // survives is answered once, and the next access works.
  task automatic reset_sweep();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] minimum;
    bit answered;
    for (int offset = 0; offset < 14; offset++) begin
      // MIN_SCORE is a core register: the register-port reset keeps it
      minimum = 32'h0000_0A50 ^ 32'(offset);
      register_write(12'h004, minimum);

      // register-port reset alone, during a write
      previous = register_model[12'h002];
      written = 32'(offset + 40);
      fork
        register_access(1'b1, 12'h002, written, data, answered);
        begin
          repeat (offset + 1) @(negedge reg_clk);
          reg_reset_pulse();
          register_access(1'b0, 12'h000, 32'd0, data, answered, 1'b1);
          if (data !== ID_VALUE)
            fail($sformatf("ID reads %08h after a register-port reset at offset %0d", data, offset));
        end
      join
      register_read(12'h002, data);
      if (data !== previous && data !== written)
        fail($sformatf("FAST_THRESHOLD %08h after an abandoned write of %08h over %08h", data, written, previous));
      register_model[12'h002] = data;
      register_expect(12'h004, minimum, "MIN_SCORE after a register-port reset");

      // core reset alone, during a read or a write
      fork
        begin
          if (offset % 2 == 0) begin
            register_access(1'b0, 12'h000, 32'd0, data, answered);
            if (!answered || data !== ID_VALUE)
              fail($sformatf("ID read across a core reset at offset %0d returns %08h", offset, data));
          end else begin
            register_access(1'b1, 12'h002, 32'(offset + 60), data, answered);
            if (!answered)
              fail($sformatf("write across a core reset at offset %0d not answered", offset));
          end
        end
        begin
          @(negedge reg_clk);
          repeat (offset * 3) @(negedge core_clk);
          core_reset_pulse();
        end
      join
      register_read(12'h002, data);
      if (data !== 32'd20 && !(offset % 2 == 1 && data === 32'(offset + 60)))
        fail($sformatf("FAST_THRESHOLD %08h after a core reset at offset %0d", data, offset));
      register_expect(12'h101, 32'd0, "STATUS after a core reset");
      register_expect(12'h104, 32'd0, "CENTRE after a core reset");
      register_expect(12'h004, 32'd0, "MIN_SCORE after a core reset");
      register_model.delete();
      register_model[12'h002] = data;
      register_model[12'h004] = 32'd0;

      // core reset alone, during a MIN_SCORE write: carried out after the
      // reset, or made before it and cleared
      written = 32'hFFFF_F7C0 + 32'(offset);
      fork
        begin
          register_access(1'b1, 12'h004, written, data, answered);
          if (!answered)
            fail($sformatf("MIN_SCORE write across a core reset at offset %0d not answered", offset));
        end
        begin
          @(negedge reg_clk);
          repeat (offset * 3) @(negedge core_clk);
          core_reset_pulse();
        end
      join
      register_read(12'h004, data);
      if (data !== 32'd0 && data !== (written & 32'hFFF))
        fail($sformatf("MIN_SCORE %08h after a core reset at offset %0d during a write of %08h",
                       data, offset, written));
      register_expect(12'h002, 32'd20, "FAST_THRESHOLD after a core reset during a MIN_SCORE write");
      register_model.delete();
      register_model[12'h002] = 32'd20;
      register_model[12'h004] = data;

      // both together, during a write
      register_write(12'h004, minimum);
      fork
        register_access(1'b1, 12'h104, 32'h12345678, data, answered);
        begin
          repeat (offset + 1) @(negedge reg_clk);
          fork
            core_reset_pulse();
            reg_reset_pulse();
            test_reset_pulse();
          join
          register_access(1'b0, 12'h000, 32'd0, data, answered, 1'b1);
          if (data !== ID_VALUE)
            fail($sformatf("ID reads %08h after resets together at offset %0d", data, offset));
        end
      join
      register_expect(12'h002, 32'd20, "FAST_THRESHOLD after resets together");
      register_expect(12'h004, 32'd0, "MIN_SCORE after resets together");
      register_read(12'h104, data);
      if (data !== 32'd0 && data !== 32'h12345678)
        fail($sformatf("CENTRE %08h after resets together", data));
      register_model[12'h002] = 32'd20;
      register_model[12'h004] = 32'd0;

      // test-controller reset alone, during a write
      register_write(12'h004, minimum);
      fork
        register_write(12'h105, 32'(offset));
        begin
          repeat (offset + 1) @(negedge reg_clk);
          test_reset_pulse();
        end
      join
      register_expect(12'h105, 32'(offset), "K12 written across a test-controller reset");
      register_expect(12'h004, minimum, "MIN_SCORE after a test-controller reset");
    end
  endtask

  // The clock muxes switch only while all three clocks are low, so that no
  // group sees a short pulse.
  task automatic set_test_mode(bit value);
    do
      @(negedge test_clk);
    while (core_clk !== 1'b0 || reg_clk !== 1'b0);
    test_mode = value;
  endtask

  // One access with both sides of the register port on test_clk. reg_ack
  // stays low at the port, so the master holds the request for a fixed time.
  task automatic capture_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge test_clk);
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    repeat (CAPTURE_REQUEST_CYCLES) @(negedge test_clk);
    reg_req = 1'b0;
    repeat (CAPTURE_IDLE_CYCLES) @(negedge test_clk);
    if (is_shadow(address))
      register_model[address] = readback_value(address, data);
  endtask

  // Registers loaded in capture keep their values once test_mode falls.
  task automatic check_capture_access();
    while (register_busy)
      @(negedge reg_clk);
    register_busy = 1'b1;
    set_test_mode(1'b1);
    repeat (4) @(negedge test_clk);
    capture_write(12'h002, 32'h0000005C);
    capture_write(12'h004, 32'hFFFF_F5A3);
    capture_write(12'h104, 32'h2D41_1F07);
    capture_write(12'h408, 32'h0000_0015);
    set_test_mode(1'b0);
    register_busy = 1'b0;
    repeat (4) @(negedge reg_clk);
    register_expect(12'h002, 32'h0000005C, "FAST_THRESHOLD written in capture");
    register_expect(12'h004, 32'h0000_05A3, "MIN_SCORE written in capture");
    register_expect(12'h104, 32'h2D41_1F07, "CENTRE of partition 0 written in capture");
    register_expect(12'h408, 32'h0000_0015, "ORDER of partition 3 written in capture");
    foreach (register_model[address])
      register_expect(address, register_model[address], "after the capture writes");
  endtask

  task automatic run_registers();
    check_map_defaults();
    check_map_patterns(0);
    check_map_patterns(1);
    check_unlisted();
    check_commit_and_soft_reset();
    check_capture_access();
    reset_sweep();
  endtask

  // ---------------------------------------------------------------
  // Scan shift run: whole five-phase shift cycles of random scan data

  task automatic run_shift();
    int shift_cycles;
    shift_cycles = 600;
    pix_ready = 1'b1;
    corner_ready = 1'b1;
    // one beat waits on every camera port, to be refused throughout
    for (int k = 0; k < CAMERAS; k++) begin
      cam_valid[k] = 1'b1;
      cam_data[k] = 16'(random_word());
    end
    @(negedge test_clk);
    scan_en = 1'b1;
    for (int i = 0; i < shift_cycles; i++) begin
      scan_in = 16'(random_word());
      repeat (5) begin
        @(negedge test_clk);
        if (i > 50 && (^scan_out === 1'bx))
          fail($sformatf("scan_out unknown: %04h", scan_out));
      end
    end
    scan_en = 1'b0;
    repeat (4) @(negedge test_clk);
    $display("shifted %0d cycles", shift_cycles);
  endtask

  // ---------------------------------------------------------------
  // Main sequence

  task automatic power_on_reset();
    logic [31:0] data;
    bit answered;
    // The resets fall after time zero, so that every asynchronous clear
    // sees its edge whatever state the registers start in.
    #0.5;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (TEST_RESET_CYCLES) @(negedge test_clk);
        test_rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        monitors_on = 1'b1;
        if (!test_mode) begin
          register_access(1'b0, 12'h000, 32'd0, data, answered, 1'b1);
          if (data !== ID_VALUE)
            fail($sformatf("ID reads %08h after power-on reset", data));
        end
      end
    join
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    // every bench variable is set here, since a netlist run fills the rest at random
    errors = 0;
    cycle = 0;
    last_activity = 0;
    monitors_on = 1'b0;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    test_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    pix_ready = 1'b1;
    corner_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 12'd0;
    reg_wdata = 32'd0;
    register_busy = 1'b0;
    register_abort = 1'b0;
    register_acks = 0;
    ack_before = 1'b0;
    req_before = 1'b0;
    reg_reset_age = 0;
    core_reset_age = 0;
    camera_run = 1'b0;
    segment_open = 1'b0;
    pix_held = 1'b0;
    corner_held = 1'b0;
    corners_since_reset = 0;
    corner_drain = 0;
    slow_drain_cycles = 0;
    last_front_cycle = 0;
    paced = 1'b0;
    random_ready = 1'b0;
    random_corner_ready = 1'b0;
    ready_phase_end = 0;
    pix_ready_level = 16;
    corner_ready_level = 16;
    for (int k = 0; k < CAMERAS; k++) begin
      cam_valid[k] = 1'b0;
      cam_data[k] = 16'd0;
      cam_sof[k] = 1'b0;
      cam_eol[k] = 1'b0;
      camera_hold[k] = 1'b0;
      camera_line[k] = 0;
      camera_beat[k] = 0;
      camera_presented[k] = 1'b0;
      camera_taken[k] = 1'b0;
      camera_abort[k] = 0;
      camera_abort_frame[k] = -1;
      camera_origin[k] = 0;
      frame_start_cycle[k] = '{0, 0};
      frame_pixels[k] = 0;
      camera_line_start[k] = 0;
      line_scheduled[k] = 0;
      line_late[k] = 0;
      most_late[k] = '{0, 0};
      most_late_line[k] = '{0, 0};
      late_lines[k] = 0;
      camera_stall_reported[k] = 1'b0;
      camera_sofs[k] = 0;
      camera_junk[k] = 0;
      update_next[k] = 1 << 30;
      error_short_frames[k] = 0;
      error_short_lines[k] = 0;
      error_long_lines[k] = 0;
      error_long_frames[k] = 0;
      frame_lines[k] = 0;
      camera_dropping[k] = 1'b0;
      camera_reset[k] = 1'b0;
      window_unknown[k] = 1'b0;
      expect_index[k] = 0;
      current_frame[k] = -1;
      in_frame[k] = 1'b0;
      resync[k] = 1'b0;
      stale_allowed[k] = 0;
      frames_finished[k] = 0;
      segments_seen[k] = 0;
      last_segment_cycle[k] = 0;
      first_pixel_cycle[k] = -1;
      last_pixel_cycle[k] = -1;
      buffer_free_cycle[k] = 0;
      front_start_seen[k] = 1'b0;
      front_row[k] = -1;
      corner_index[k] = 0;
      corner_ignore[k] = 1'b0;
      corners_ignored[k] = 0;
      commit_sofs[k] = 0;
      commit_armed[k] = 1'b0;
      first_checked[k] = 0;
      summary_status[k] = 32'd0;
      summary_errors[k] = 32'd0;
      summary_frames[k] = 32'd0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = {case_root, "/", test_name};
    if (!$value$plusargs("seed=%d", random_state))
      random_state = 32'd1;
    random_state = next_random(random_state ^ 32'h9E3779B9);
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 3000000;
    $display("test %s, case %s, core clock %.4f ns", test_name, case_dir, core_period);

    case (test_name)
      "workload": paced = 1'b1;
      "backpressure": random_ready = 1'b1;
      "shift": test_mode = 1'b1;
      default: ;
    endcase

    if (test_name != "shift" && test_name != "registers")
      load_case();
    refresh_update_next();
    for (int k = 0; k < CAMERAS; k++)
      corner_ignore[k] = first_checked[k] > (line_frame[k].size() > 0 ? line_frame[k][0] : 0);

    power_on_reset();
    if (test_name != "shift" && test_name != "registers" && test_name != "backpressure")
      test_clock_running = 1'b0;
    case (test_name)
      "shift": run_shift();
      "registers": run_registers();
      default: run_functional();
    endcase
    finish_run();
  end

endmodule
