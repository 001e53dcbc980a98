// Corner detector and corner FIFO against the records of model/detector.py, with MIN_SCORE set
`timescale 1ns / 1ps

module fast9_tb;

  localparam int SIZE = 328;
  localparam int FRAMES = 2;
  localparam int GROUPS = SIZE / 4;
  localparam int MAX_RECORDS = 20000;

  logic clk;
  logic rst_n;
  logic enable;
  logic [3:0] pair_valid;
  logic [3:0][31:0] pair_pixels;
  logic [3:0][8:0] pair_column;
  logic [3:0][8:0] pair_row;
  logic [3:0] pair_frame_start;
  logic [3:0] pair_take;
  logic hold;
  logic min_score_write;
  logic [11:0] min_score_data;
  logic [11:0] min_score;
  logic record_valid;
  logic [31:0] record_data;
  logic corner_valid;
  logic corner_ready;
  logic [31:0] corner_data;

  fast9 dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .enable           (enable),
    .threshold        (8'd20),
    .min_score_write  (min_score_write),
    .min_score_data   (min_score_data),
    .min_score        (min_score),
    .pair_valid       (pair_valid),
    .pair_pixels      (pair_pixels),
    .pair_column      (pair_column),
    .pair_row         (pair_row),
    .pair_frame_start (pair_frame_start),
    .pair_take        (pair_take),
    .hold             (hold),
    .record_valid     (record_valid),
    .record_data      (record_data)
  );

  corner_fifo fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .push         (record_valid),
    .push_data    (record_data),
    .almost_full  (hold),
    .corner_valid (corner_valid),
    .corner_ready (corner_ready),
    .corner_data  (corner_data)
  );

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  logic [7:0] faces [4][FRAMES][SIZE * SIZE];
  logic [31:0] expected [4][MAX_RECORDS];
  logic [7:0] face_file [SIZE * SIZE];
  logic [31:0] record_file [MAX_RECORDS];
  logic [11:0] min_score_file [1];
  logic [11:0] minimum;
  int expected_count [4];
  int received [4];
  int errors;
  int cycle;
  string directory;

  // Pair drivers: groups in raster order, with random gaps
  int group_index [4];
  int frame [4];
  bit taken [4];
  int seed;

  function automatic int random_below(int limit);
    seed = seed * 1103515245 + 12345;
    return int'((seed >>> 8) & 32'h7fffff) % limit;
  endfunction

  task automatic present(int c);
    int row;
    int column;
    int base;
    row = group_index[c] / GROUPS;
    column = (group_index[c] % GROUPS) * 4;
    base = row * SIZE + column;
    pair_valid[c] = 1'b1;
    pair_column[c] = 9'(column);
    pair_row[c] = 9'(row);
    pair_frame_start[c] = frame[c] == 0 && row == 0 && column < 64;
    for (int i = 0; i < 4; i++) begin
      pair_pixels[c][8 * i +: 8] = faces[c][frame[c]][base + i];
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < 4; c++) begin
        if (pair_take[c] && !pair_valid[c]) begin
          $display("ERROR camera %0d: pair taken while not offered", c);
          errors++;
        end
        if (pair_take[c]) begin
          taken[c] = 1'b1;
          group_index[c]++;
          if (group_index[c] == GROUPS * SIZE) begin
            group_index[c] = 0;
            frame[c]++;
          end
        end
      end
    end
  end

  always @(negedge clk) begin
    cycle++;
    for (int c = 0; c < 4; c++) begin
      if (taken[c] || !pair_valid[c]) begin
        taken[c] = 1'b0;
        pair_valid[c] = 1'b0;
        if (rst_n && frame[c] < FRAMES && random_below(8) < 5 + c) begin
          present(c);
        end
      end
    end
    // long stalls fill the FIFO and hold the detector
    corner_ready = (cycle % 40000) < 30000 ? random_below(4) != 0 : 1'b0;
  end

  // Records
  logic held;
  logic [31:0] held_data;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held && corner_data !== held_data) begin
        $display("ERROR corner record changed before it was taken");
        errors++;
      end
      held = corner_valid && !corner_ready;
      held_data = corner_data;
      if (corner_valid && corner_ready) begin
        int c;
        c = int'(corner_data[31:30]);
        if (received[c] >= expected_count[c]) begin
          $display("ERROR camera %0d: record %08h beyond the %0d expected", c, corner_data, expected_count[c]);
          errors++;
        end else if (corner_data !== expected[c][received[c]]) begin
          $display("ERROR camera %0d record %0d: %08h (x %0d y %0d score %0d), expected %08h (x %0d y %0d score %0d)",
                 c, received[c], corner_data, corner_data[20:12], corner_data[29:21], corner_data[11:0],
                 expected[c][received[c]], expected[c][received[c]][20:12],
                 expected[c][received[c]][29:21], expected[c][received[c]][11:0]);
          errors++;
        end
        received[c]++;
      end
    end
  end

  int held_cycles;

  always @(posedge clk) begin
    if (hold) begin
      held_cycles++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/fast9_vectors";
    end
    seed = 7;
    errors = 0;
    cycle = 0;
    held = 1'b0;
    held_cycles = 0;
    for (int c = 0; c < 4; c++) begin
      for (int f = 0; f < FRAMES; f++) begin
        $readmemh($sformatf("%s/face_c%0d_f%0d.hex", directory, c, f), face_file);
        faces[c][f] = face_file;
      end
      for (int i = 0; i < MAX_RECORDS; i++) begin
        record_file[i] = 32'hffffffff;
      end
      $readmemh($sformatf("%s/corners_c%0d.hex", directory, c), record_file);
      expected[c] = record_file;
      expected_count[c] = 0;
      while (expected[c][expected_count[c]] !== 32'hffffffff) begin
        expected_count[c]++;
      end
      received[c] = 0;
      group_index[c] = 0;
      frame[c] = 0;
      taken[c] = 1'b0;
    end
    min_score_file[0] = 'x;
    $readmemh($sformatf("%s/min_score.hex", directory), min_score_file);
    minimum = min_score_file[0];
    if ($isunknown(minimum)) begin
      $display("ERROR no MIN_SCORE in %s/min_score.hex", directory);
      errors++;
    end
    pair_valid = '0;
    pair_pixels = '0;
    pair_column = '0;
    pair_row = '0;
    pair_frame_start = '0;
    corner_ready = 1'b0;
    min_score_write = 1'b0;
    min_score_data = '0;
    enable = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // MIN_SCORE written as the register port writes it: data, then the strobe a
    // cycle later. The data changes after the strobe to show that only the strobe
    // loads it.
    @(negedge clk);
    if (min_score !== 12'd0) begin
      $display("ERROR MIN_SCORE %0d after reset", min_score);
      errors++;
    end
    min_score_data = minimum;
    @(negedge clk);
    min_score_write = 1'b1;
    @(negedge clk);
    min_score_write = 1'b0;
    @(negedge clk);
    min_score_data = ~minimum;
    @(negedge clk);
    if (min_score !== minimum) begin
      $display("ERROR MIN_SCORE %0d after writing %0d", min_score, minimum);
      errors++;
    end
    $display("MIN_SCORE %0d", minimum);
    @(posedge clk);
    enable = 1'b1;

    while (cycle < 3000000 && (frame[0] < FRAMES || frame[1] < FRAMES || frame[2] < FRAMES || frame[3] < FRAMES)) begin
      @(posedge clk);
    end
    // drain: the blank rows and the FIFO
    repeat (60000) @(posedge clk);

    for (int c = 0; c < 4; c++) begin
      $display("camera %0d: %0d of %0d records", c, received[c], expected_count[c]);
      if (frame[c] < FRAMES || received[c] != expected_count[c]) begin
        errors++;
      end
    end
    $display("%0d cycles, detector held for %0d", cycle, held_cycles);
    if (min_score !== minimum) begin
      $display("ERROR MIN_SCORE %0d at the end, written %0d", min_score, minimum);
      errors++;
    end
    if (held_cycles == 0) begin
      $display("the FIFO never held the detector");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS fast9");
    end else begin
      $display("FAIL fast9: %0d errors", errors);
    end
    $finish;
  end

endmodule
