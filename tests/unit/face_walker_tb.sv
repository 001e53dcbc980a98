// Unit testbench for face_walker: a lane stub returns known probe lines,
// and the segments are checked against the model's schedule.
module face_walker_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ldc_pkg::*;

  localparam int LANES = 2;
  localparam int LATENCY = 36;
  localparam int FRAMES = 2;
  localparam logic [4:0] ORDERS [FRAMES] = '{5'h00, 5'h15};

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      test_mode = 1'b0;
  logic [4:0]                descending = '0;
  logic                      pending = 1'b0;
  logic                      copy_request;
  logic                      datapath_idle;
  logic                      frame_start = 1'b0;
  logic [9:0]                lines_ended = '0;
  logic                      frame_open;
  logic                      frame_active;
  logic                      frame_done;
  logic                      advance = 1'b1;
  logic [LANES-1:0]          lane_valid;
  walk_token_t [LANES-1:0]   lane_token;
  logic [LANES-1:0]          probe_valid;
  coord_token_t [LANES-1:0]  probe_token;
  logic                      credit = 1'b0;

  face_walker #(.LANES(LANES)) dut (.*);

  always #4 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    if (errors < 20) $display("ERROR: cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic int stub_line(int face, int u, int v);
    int line;
    case (face)
      0: line = 70 + (v * 330) / 328 + ((u - 164) * (u - 164)) / 2000;
      1: line = 5 + (v * 120) / 168 + (u * 37) % 9;
      2: line = 470 - (v * 120) / 168 - (u * 23) % 7;
      3: line = 40 + (v * 400) / 328 + (u * u) / 600;
      default: line = (v * 520) / 328 + (u * 13) % 37 - 20;
    endcase
    if (line < 0) line = 0;
    if (line > 479) line = 479;
    return line;
  endfunction

  // lane stub, frozen while advance is low
  logic [LANES-1:0] stage_valid [LATENCY];
  walk_token_t      stage_token [LATENCY][LANES];
  logic             lanes_busy;

  always_comb begin
    lanes_busy = 1'b0;
    for (int i = 0; i < LATENCY; i++) lanes_busy |= |stage_valid[i];
    for (int k = 0; k < LANES; k++) begin
      walk_token_t last;
      last = stage_token[LATENCY - 1][k];
      probe_valid[k] = advance & stage_valid[LATENCY - 1][k] & (last.kind == TOKEN_PROBE);
      probe_token[k] = '0;
      probe_token[k].kind = last.kind;
      probe_token[k].y0 = 9'(stub_line(int'(last.face), int'(last.u), int'(last.v)));
      probe_token[k].epoch = last.epoch;
      probe_token[k].data = last.data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LATENCY; i++) stage_valid[i] <= '0;
    end else if (advance) begin
      stage_valid[0] <= lane_valid;
      for (int k = 0; k < LANES; k++) stage_token[0][k] <= lane_token[k];
      for (int i = 1; i < LATENCY; i++) begin
        stage_valid[i] <= stage_valid[i - 1];
        stage_token[i] <= stage_token[i - 1];
      end
    end
  end

  // output stub: beats reserved by headers come back as credits
  int outstanding = 0;
  int hold_credits = 0;

  assign datapath_idle = ~lanes_busy;

  // expected segments
  int file;
  logic [31:0] expected_header [$];
  int expected_epoch [$];

  // checker state
  int frame = -1;
  int segment = 0;
  int markers = 0;
  int pixels_left = 0;
  int pixel_index = 0;
  int pair_cycle = -1;
  walk_token_t current;
  int frames_done = 0;
  int copies = 0;
  bit copy_done = 1'b0;
  int started_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      // credits
      if (credit) outstanding--;
      if (copy_request) begin
        copies++;
        copy_done = 1'b1;
        if (outstanding != 0 || lanes_busy) fail("copy with a busy datapath");
        if (!pending) fail("copy request without pending");
      end
      if (frame_done) frames_done++;

      // tokens taken by the lanes
      if (advance) begin
        for (int k = 0; k < LANES; k++) begin
          if (lane_valid[k]) begin
            walk_token_t token;
            token = lane_token[k];
            if (ORDERS[frame] != 5'h00 && !copy_done) fail("token before the copy");
            if (k != 0 && (token.kind == TOKEN_HEADER || token.kind == TOKEN_MARKER))
              fail("header or marker on lane 1");
            case (token.kind)
              TOKEN_HEADER: begin
                if (pixels_left != 0) fail("header inside a segment");
                if (segment >= expected_header.size()) begin
                  fail("header past the expected end");
                end else begin
                  if (token.data !== expected_header[segment] || int'(token.epoch) != expected_epoch[segment]) begin
                    fail($sformatf("segment %0d: header %08x epoch %0d, expected %08x epoch %0d",
                                   segment, token.data, token.epoch, expected_header[segment],
                                   expected_epoch[segment]));
                  end
                  if (int'(lines_ended) <= int'(token.epoch)) fail("epoch started before its line ended");
                end
                current = token;
                pixels_left = int'(token.data[10:4]);
                pixel_index = 0;
                outstanding += 2;
                if (outstanding > OUTPUT_BEATS) fail("output credit overrun");
                segment++;
              end
              TOKEN_PIXEL: begin
                if (pixels_left == 0) begin
                  fail("pixel outside a segment");
                end else begin
                  if (token.u != current.u + 9'(pixel_index) || token.v != current.v
                      || token.face != current.face || token.epoch != current.epoch)
                    fail($sformatf("pixel %0d of segment %0d: u %0d v %0d", pixel_index, segment - 1,
                                   token.u, token.v));
                  if (token.data[0] != ((pixel_index % 2 == 1) || pixels_left == 1))
                    fail("pair end bit");
                  if (k != pixel_index % LANES) fail("pixel on the wrong lane");
                  if (k == 1 && pair_cycle != cycle) fail("pair split over cycles");
                  if (pixel_index % 2 == 0) begin
                    outstanding++;
                    if (outstanding > OUTPUT_BEATS) fail("output credit overrun");
                  end
                  pair_cycle = cycle;
                  pixel_index++;
                  pixels_left--;
                end
              end
              TOKEN_MARKER: begin
                if (pixels_left != 0) fail("marker inside a segment");
                if (int'(token.epoch) != markers % 480) fail($sformatf("marker %0d for epoch %0d", markers, token.epoch));
                if (segment < expected_epoch.size() && expected_epoch[segment] <= int'(token.epoch)
                    && segment < (frame + 1) * 16240)
                  fail("marker before its epoch's segments");
                if (int'(lines_ended) <= int'(token.epoch)) fail("marker before its line ended");
                markers++;
              end
              default: begin
              end
            endcase
          end
        end
      end
    end
  end

  // credit return with stalls
  always @(negedge clk) begin
    credit <= 1'b0;
    if (hold_credits > 0) begin
      hold_credits--;
    end else if ($urandom_range(0, 999) == 0) begin
      hold_credits = $urandom_range(50, 300);
    end else if (outstanding > 0 && $urandom_range(0, 3) != 0) begin
      credit <= 1'b1;
    end
    advance <= ($urandom_range(0, 9) != 0);
  end

  // camera lines arrive over time
  initial begin
    forever begin
      @(negedge clk);
      if (frame >= 0 && lines_ended < 480 && $urandom_range(0, 59) == 0) lines_ended <= lines_ended + 1;
    end
  end

  string path;

  initial begin
    logic [31:0] header;
    int epoch;
    int code;
    string comment;
    if (!$value$plusargs("segments=%s", path)) path = "segments.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL face_walker: cannot read %s", path);
      $finish;
    end
    code = $fgets(comment, file);
    forever begin
      code = $fscanf(file, "%h %h", header, epoch);
      if (code != 2) break;
      expected_header.push_back(header);
      expected_epoch.push_back(epoch);
    end
    $fclose(file);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int f = 0; f < FRAMES; f++) begin
      frame = f;
      copy_done = 1'b0;
      lines_ended = '0;
      if (ORDERS[f] != 5'h00) begin
        pending = 1'b1;
      end else begin
        descending = ORDERS[f];
      end
      @(negedge clk);
      frame_start = 1'b1;
      @(negedge clk);
      frame_start = 1'b0;
      for (int i = 0; i < 100 && !frame_active; i++) @(negedge clk);
      if (!frame_active) fail("frame not active after its start");
      while (frame_active) begin
        @(negedge clk);
        if (copy_done && pending) begin
          pending = 1'b0;
          descending = ORDERS[f];
        end
      end
      if (frame_open) fail("frame open after its end");
      repeat (20) @(negedge clk);
      if (markers != 480 * (f + 1)) fail($sformatf("%0d markers after frame %0d", markers, f));
      if (segment != (f + 1) * 16240) fail($sformatf("%0d segments after frame %0d", segment, f));
      if (frames_done != f + 1) fail("frame counter pulse");
    end

    if (copies != 1) fail($sformatf("%0d copies", copies));
    if (errors == 0) $display("PASS face_walker");
    else $display("FAIL face_walker: %0d errors", errors);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL face_walker: watchdog");
    $finish;
  end

endmodule
