// Output arbiter: segment order per camera, round robin, flush mid-segment, back-pressure
`timescale 1ns / 1ps

module out_arbiter_tb;

  logic clk;
  logic rst_n;
  logic test_mode = 1'b0;
  logic detect_enable;
  logic [3:0] rect_valid;
  logic [3:0] rect_ready;
  logic [3:0][15:0] rect_data;
  logic [3:0] rect_last;
  logic [3:0] rect_flush;
  logic [3:0] pair_valid;
  logic [3:0][31:0] pair_pixels;
  logic [3:0][8:0] pair_column;
  logic [3:0][8:0] pair_row;
  logic [3:0] pair_frame_start;
  logic [3:0] pair_take;
  logic pix_valid;
  logic pix_ready;
  logic [63:0] pix_data;
  logic pix_header;
  logic pix_last;

  out_arbiter dut (.*);

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  int errors;
  int cycle;
  int seed;

  function automatic int random_below(int limit);
    seed = seed * 1103515245 + 12345;
    return int'((seed >>> 8) & 32'h7fffff) % limit;
  endfunction

  task automatic fail(string message);
    if (errors < 20) begin
      $display("ERROR %0d: %s", cycle, message);
    end
    errors++;
  endtask

  // A front-face pixel carries its own place, so a pair can be checked alone
  function automatic logic [7:0] front_pixel(int camera, int row, int column);
    return 8'(column * 7 + row * 3 + camera * 11);
  endfunction

  // Segments as sent: header, then the pixels
  typedef struct {
    logic [31:0] header;
    logic [7:0] pixels [64];
    bit optional;
  } segment_t;

  segment_t sent [4][$];
  segment_t sending [4];
  logic [15:0] beats [4][$];
  int beat_index [4];
  int front_row [4];
  int front_column [4];
  bit sending_front [4];
  bit busy [4];
  int flushing [4];
  int flush_chance;
  int gap_chance;
  int segments_sent [4];
  int segments_flushed [4];

  function automatic void new_segment(int k, bit front, int length_choice);
    int column;
    int length;
    int row;
    logic [2:0] face;
    if (front) begin
      face = 3'd0;
      column = front_column[k];
      length = column == 320 ? 8 : 64;
      row = front_row[k];
      front_column[k] = column == 320 ? 0 : column + 64;
      if (column == 320) begin
        front_row[k] = (front_row[k] + 1) % 328;
      end
    end else begin
      face = 3'(1 + random_below(4));
      column = random_below(320);
      length = length_choice > 0 ? length_choice : 1 + random_below(64);
      row = random_below(328);
    end
    sending[k].header = {face, 9'(row), 9'(column), 7'(length), 1'(front && row == 0 && column == 0), 1'b0, 2'b00};
    sending[k].optional = 1'b0;
    for (int i = 0; i < 64; i++) begin
      if (i >= length) begin
        sending[k].pixels[i] = 8'd0;
      end else if (front) begin
        sending[k].pixels[i] = front_pixel(k, row, column + i);
      end else begin
        sending[k].pixels[i] = 8'(random_below(256));
      end
    end
    beats[k].delete();
    beats[k].push_back(sending[k].header[15:0]);
    beats[k].push_back(sending[k].header[31:16]);
    for (int i = 0; i < length; i += 2) begin
      beats[k].push_back({sending[k].pixels[i + 1], sending[k].pixels[i]});
    end
    beat_index[k] = 0;
    sending_front[k] = front;
    busy[k] = 1'b1;
  endfunction

  // Link drivers
  bit directed;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 4; k++) begin
        if (rect_valid[k] && rect_ready[k]) begin
          if (rect_last[k]) begin
            sent[k].push_back(sending[k]);
            segments_sent[k]++;
            busy[k] = 1'b0;
          end
          beat_index[k]++;
        end
      end
    end
  end

  always @(negedge clk) begin
    cycle++;
    for (int k = 0; k < 4; k++) begin
      if (flushing[k] > 0) begin
        flushing[k]--;
        rect_flush[k] = flushing[k] > 0;
        rect_valid[k] = 1'b0;
      end else if (!directed) begin
        if (busy[k] && beat_index[k] > 0 && random_below(1000) < flush_chance) begin
          // flush mid-segment: what the top has taken of this link may be dropped
          busy[k] = 1'b0;
          segments_flushed[k]++;
          for (int i = 0; i < sent[k].size(); i++) begin
            sent[k][i].optional = 1'b1;
          end
          flushing[k] = 17;
          rect_flush[k] = 1'b1;
          rect_valid[k] = 1'b0;
        end else begin
          if (!busy[k]) begin
            new_segment(k, random_below(2) == 0, 0);
          end
          rect_valid[k] = random_below(100) >= gap_chance;
          rect_data[k] = beats[k][beat_index[k]];
          rect_last[k] = beat_index[k] == beats[k].size() - 1;
        end
      end else if (busy[k]) begin
        rect_valid[k] = 1'b1;
        rect_data[k] = beats[k][beat_index[k]];
        rect_last[k] = beat_index[k] == beats[k].size() - 1;
      end else begin
        rect_valid[k] = 1'b0;
      end
    end
  end

  // Detector stand-in: takes offered pairs at random and checks them
  int pairs_taken;

  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) begin
      pair_take[k] = pair_valid[k] && random_below(3) == 0;
    end
  end

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst_n && pair_take[k]) begin
        pairs_taken++;
        if (!detect_enable) begin
          fail($sformatf("camera %0d: pair offered with the detector off", k));
        end
        if (pair_column[k][1:0] != 2'd0) begin
          fail($sformatf("camera %0d: pair at column %0d", k, pair_column[k]));
        end
        for (int i = 0; i < 4; i++) begin
          if (pair_pixels[k][8 * i +: 8] !== front_pixel(k, int'(pair_row[k]), int'(pair_column[k]) + i)) begin
            fail($sformatf("camera %0d: pair row %0d column %0d pixel %0d is %02h", k, pair_row[k],
                           pair_column[k], i, pair_pixels[k][8 * i +: 8]));
          end
        end
      end
    end
  end

  // Output checker
  int ready_chance;
  bit held;
  logic [66:0] held_beat;
  bit in_segment;
  int out_camera;
  int out_length;
  int out_beat;
  segment_t expect_segment;
  int granted [$];
  int received [4];

  always @(negedge clk) begin
    pix_ready = random_below(100) < ready_chance;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (held && {pix_valid, pix_header, pix_last, pix_data} !== held_beat) begin
        fail("pix_ beat changed before it was taken");
      end
      held = pix_valid && !pix_ready;
      held_beat = {pix_valid, pix_header, pix_last, pix_data};
      if (pix_valid && pix_ready) begin
        if (pix_header) begin
          if (in_segment) begin
            fail("header inside a segment");
          end
          out_camera = int'(pix_data[33:32]);
          granted.push_back(out_camera);
          if (pix_data[63:34] != '0) begin
            fail("header beat bits 63:34 not zero");
          end
          while (sent[out_camera].size() > 0 && sent[out_camera][0].optional
                 && sent[out_camera][0].header != pix_data[31:0]) begin
            void'(sent[out_camera].pop_front());
          end
          if (sent[out_camera].size() == 0) begin
            fail($sformatf("camera %0d: segment %08h not sent", out_camera, pix_data[31:0]));
            expect_segment.header = pix_data[31:0];
          end else begin
            expect_segment = sent[out_camera].pop_front();
            if (expect_segment.header != pix_data[31:0]) begin
              fail($sformatf("camera %0d: header %08h, expected %08h", out_camera, pix_data[31:0],
                             expect_segment.header));
            end
          end
          out_length = int'(pix_data[10:4]);
          out_beat = 0;
          in_segment = 1'b1;
        end else begin
          if (!in_segment) begin
            fail("pixel beat outside a segment");
          end
          for (int j = 0; j < 8; j++) begin
            if (pix_data[8 * j +: 8] !== expect_segment.pixels[8 * out_beat + j]) begin
              fail($sformatf("camera %0d %08h beat %0d pixel %0d: %02h, expected %02h", out_camera,
                             expect_segment.header, out_beat, j, pix_data[8 * j +: 8],
                             expect_segment.pixels[8 * out_beat + j]));
            end
          end
          out_beat++;
          if (pix_last != (8 * out_beat >= out_length)) begin
            fail($sformatf("camera %0d: pix_last %0d on beat %0d of a %0d-pixel segment", out_camera,
                           pix_last, out_beat, out_length));
          end
          if (pix_last) begin
            in_segment = 1'b0;
            received[out_camera]++;
          end
        end
      end
    end
  end

  initial begin
    seed = 3;
    errors = 0;
    cycle = 0;
    pairs_taken = 0;
    held = 1'b0;
    in_segment = 1'b0;
    rect_valid = '0;
    rect_data = '0;
    rect_last = '0;
    rect_flush = '0;
    pair_take = '0;
    flush_chance = 0;
    gap_chance = 0;
    for (int k = 0; k < 4; k++) begin
      busy[k] = 1'b0;
      flushing[k] = 0;
      front_row[k] = 0;
      front_column[k] = 0;
      segments_sent[k] = 0;
      segments_flushed[k] = 0;
      received[k] = 0;
    end
    detect_enable = 1'b0;
    ready_chance = 0;
    directed = 1'b1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Round robin: four segments complete together, then two more
    @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      new_segment(k, 1'b0, 24);
    end
    repeat (40) @(posedge clk);
    @(negedge clk);
    new_segment(0, 1'b0, 16);
    new_segment(2, 1'b0, 16);
    repeat (30) @(posedge clk);
    ready_chance = 100;
    repeat (60) @(posedge clk);
    if (granted.size() != 6 || granted[0] != 0 || granted[1] != 1 || granted[2] != 2 || granted[3] != 3
        || granted[4] != 0 || granted[5] != 2) begin
      fail($sformatf("grant order %p, expected 0 1 2 3 0 2", granted));
    end

    // Random traffic, back-pressure and flushes
    @(negedge clk);
    directed = 1'b0;
    detect_enable = 1'b1;
    flush_chance = 3;
    gap_chance = 20;
    for (int phase = 0; phase < 6; phase++) begin
      @(negedge clk);
      ready_chance = phase == 2 ? 100 : 30 + 12 * phase;
      detect_enable = phase != 3;
      repeat (8000) @(posedge clk);
    end
    flush_chance = 0;
    ready_chance = 100;
    repeat (2000) @(posedge clk);

    for (int k = 0; k < 4; k++) begin
      $display("camera %0d: %0d segments sent, %0d received, %0d flushes", k, segments_sent[k], received[k],
               segments_flushed[k]);
      if (received[k] < segments_sent[k] / 2 || segments_flushed[k] == 0) begin
        fail($sformatf("camera %0d: too little traffic", k));
      end
    end
    $display("%0d pairs taken", pairs_taken);
    if (pairs_taken == 0) begin
      fail("no pair taken");
    end
    if (errors == 0) begin
      $display("PASS out_arbiter");
    end else begin
      $display("FAIL out_arbiter: %0d errors", errors);
    end
    $finish;
  end

endmodule
