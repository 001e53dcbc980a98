// FAST-9 corner detector with 3x3 suppression over the four cameras' front faces.
// Each step handles a group of four columns of one camera: the line-delay word is
// read with the group's two beats, the new line written in the next cycle and the
// score row read and rewritten in the third, while two score units take the four
// centres. Steps follow the cycle table of the specification's corner detector.
module fast9 (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [7:0]       threshold,

  input  logic [3:0]       pair_valid,
  input  logic [3:0][31:0] pair_pixels,
  input  logic [3:0][8:0]  pair_column,
  input  logic [3:0][8:0]  pair_row,
  input  logic [3:0]       pair_frame_start,
  output logic [3:0]       pair_take,

  input  logic             hold,
  output logic             record_valid,
  output logic [31:0]      record_data
);

  // Camera phases: taking pairs, the step that closes a row, the blank row 328
  localparam logic [1:0] FOLLOW = 2'd0;
  localparam logic [1:0] CLOSE = 2'd1;
  localparam logic [1:0] BLANK = 2'd2;

  localparam logic [8:0] IDLE_ROW = 9'd511;
  localparam logic [8:0] LAST_ROW = 9'd327;
  localparam logic [8:0] BLANK_ROW = 9'd328;
  localparam logic [6:0] LAST_GROUP = 7'd81;
  localparam logic [6:0] CLOSE_GROUP = 7'd82;
  localparam logic [8:0] SCORE_BASE = 9'd328;

  localparam int CIRCLE_X [16] = '{0, 1, 2, 3, 3, 3, 2, 1, 0, -1, -2, -3, -3, -3, -2, -1};
  localparam int CIRCLE_Y [16] = '{-3, -3, -2, -1, 0, 1, 2, 3, 3, 3, 2, 1, 0, -1, -2, -3};

  // Column history: window columns 0 and 1 keep only the rows a centre reaches
  function automatic int history_index(int column, int row);
    if (column == 0) begin
      return row - 2;
    end
    if (column == 1) begin
      return row + 2;
    end
    return 8 + (column - 2) * 7 + row;
  endfunction

  // Camera state
  logic [3:0][8:0] row;
  logic [3:0][2:0] slot;
  logic [3:0][1:0] phase;
  logic [3:0][6:0] blank_group;
  logic [3:0][2:0] cool;
  logic [3:0] pending_valid;
  logic [3:0][6:0] pending_group;
  logic [3:0][51:0] pending_word;
  logic [3:0][1:0][11:0] score_left;
  logic [3:0][35:0][7:0] history;

  // Step of each camera, worked out for all four at once
  logic [3:0][6:0] camera_group;
  logic [3:0][8:0] camera_row;
  logic [3:0][2:0] camera_slot;
  logic [3:0][8:0] after_row;
  logic [3:0][1:0] after_phase;
  logic [3:0][6:0] after_blank;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic first;
      logic restart;
      first = pair_column[c] == 9'd0;
      restart = pair_frame_start[c] || pair_row[c] == 9'd0;
      camera_group[c] = pair_column[c][8:2];
      camera_row[c] = row[c];
      camera_slot[c] = slot[c];
      after_phase[c] = phase[c];
      after_blank[c] = blank_group[c];
      case (phase[c])
        FOLLOW: begin
          if (first && restart) begin
            camera_row[c] = '0;
            camera_slot[c] = '0;
          end else if (first) begin
            camera_row[c] = row[c] == IDLE_ROW ? IDLE_ROW : row[c] + 9'd1;
            camera_slot[c] = slot[c] == 3'd5 ? 3'd0 : slot[c] + 3'd1;
          end
          if (camera_group[c] == LAST_GROUP) begin
            after_phase[c] = CLOSE;
          end
        end
        CLOSE: begin
          camera_group[c] = CLOSE_GROUP;
          after_phase[c] = row[c] == LAST_ROW ? BLANK : FOLLOW;
          after_blank[c] = '0;
        end
        default: begin
          camera_group[c] = blank_group[c];
          after_blank[c] = blank_group[c] + 7'd1;
          if (blank_group[c] == LAST_GROUP) begin
            after_phase[c] = CLOSE;
          end
        end
      endcase
      after_row[c] = phase[c] == CLOSE && row[c] == LAST_ROW ? BLANK_ROW : camera_row[c];
    end
  end

  // Step choice
  // The round robin picks the camera for the next cycle, so that a step starts
  // from registers. A camera is wanted from the cycle after its offer is seen,
  // and an offer withdrawn by a flush only costs that cycle.
  logic [3:0] want;
  logic [1:0] gap;
  logic [1:0] last_camera;
  logic [1:0] next_last;
  logic [1:0] pick;
  logic [3:0] choice;
  logic [1:0] next_pick;
  logic found;
  logic next_found;
  logic go;
  logic pairs;
  logic [6:0] group;
  logic [8:0] step_row;
  logic [2:0] step_slot;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      want[c] = !(go && pick == 2'(c)) && cool[c] <= 3'd1 && (phase[c] != FOLLOW || pair_valid[c]);
    end
    next_last = go ? pick : last_camera;
    next_pick = next_last;
    next_found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!next_found && want[2'(next_last + 2'(step))]) begin
        next_pick = 2'(next_last + 2'(step));
        next_found = 1'b1;
      end
    end
  end

  assign pairs = phase[pick] == FOLLOW;
  assign go = enable && !hold && gap == 2'd0 && found && (!pairs || pair_valid[pick]);

  // Wide selections take the one-hot copy of the choice
  logic [3:0][8:0] camera_address;
  logic [8:0] step_address;
  logic [31:0] step_pixels;
  logic [35:0][7:0] step_history;

  always_comb begin
    group = '0;
    step_row = '0;
    step_slot = '0;
    step_address = '0;
    step_pixels = '0;
    step_history = '0;
    for (int c = 0; c < 4; c++) begin
      camera_address[c] = 9'(c * 82) + 9'(camera_group[c]);
      if (choice[c]) begin
        group = group | camera_group[c];
        step_row = step_row | camera_row[c];
        step_slot = step_slot | camera_slot[c];
        step_address = step_address | camera_address[c];
        step_pixels = step_pixels | pair_pixels[c];
        step_history = step_history | history[c];
      end
    end
  end

  always_comb begin
    pair_take = '0;
    pair_take[pick] = go && pairs;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= {4{IDLE_ROW}};
      slot <= '0;
      phase <= {4{FOLLOW}};
      blank_group <= '0;
      cool <= '0;
      gap <= '0;
      last_camera <= '0;
      pick <= '0;
      choice <= '0;
      found <= 1'b0;
    end else begin
      last_camera <= next_last;
      pick <= next_pick;
      choice <= 4'(1 << next_pick);
      found <= next_found;
      for (int c = 0; c < 4; c++) begin
        if (go && pick == 2'(c)) begin
          cool[c] <= 3'd4;
        end else if (cool[c] != 3'd0) begin
          cool[c] <= cool[c] - 3'd1;
        end
      end
      if (go) begin
        gap <= 2'd2;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end

      for (int c = 0; c < 4; c++) begin
        if (!enable) begin
          row[c] <= IDLE_ROW;
          phase[c] <= FOLLOW;
        end else if (go && pick == 2'(c)) begin
          row[c] <= after_row[c];
          slot[c] <= camera_slot[c];
          phase[c] <= after_phase[c];
          blank_group[c] <= after_blank[c];
        end
      end
    end
  end

  // Step pipeline
  // Stage k is the step that started k cycles ago. Tag a serves cycles 1 to 3,
  // tag b cycles 4 to 6 and tag c cycle 7.
  logic [7:1] stage;
  logic [1:0] camera_a;
  logic [6:0] group_a;
  logic [8:0] row_a;
  logic [2:0] slot_a;
  logic [5:0][5:0] rotation;
  logic pixels_a;
  logic [31:0] new_pixels;
  logic [35:0][7:0] history_a;
  logic [1:0] camera_b;
  logic [6:0] group_b;
  logic [8:0] row_b;
  logic [1:0] camera_c;
  logic [6:0] group_c;
  logic [8:0] row_c;
  logic read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[6:1], go};
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      camera_a <= pick;
      group_a <= group;
      row_a <= step_row;
      slot_a <= step_slot;
      for (int r = 0; r < 6; r++) begin
        rotation[r] <= 6'(1 << ((32'(step_slot) + r) % 6));
      end
      pixels_a <= pairs;
      new_pixels <= step_pixels;
      history_a <= step_history;
    end
    if (stage[3]) begin
      camera_b <= camera_a;
      group_b <= group_a;
      row_b <= row_a;
    end
    if (stage[6]) begin
      camera_c <= camera_b;
      group_c <= group_b;
      row_c <= row_b;
    end
  end

  // Macro operations
  logic read_line;
  logic write_line;
  logic [1:0] line_macro;
  logic [8:0] line_address;
  logic [63:0] line_mask;
  logic [6:0] read_group;
  logic score_read;
  logic score_write;
  logic read_macro;
  logic write_macro;
  logic [8:0] read_address;
  logic [8:0] write_address;

  // The line word is read whenever a pair step may start: a read whose step
  // does not start, because its offer was withdrawn, changes nothing.
  assign read_line = enable && !hold && gap == 2'd0 && found && pairs;
  assign write_line = stage[1] && pixels_a;
  assign line_macro = 2'(slot_a >> 1);
  assign line_address = stage[1] ? 9'(camera_a) * 9'd82 + 9'(group_a) : step_address;
  assign line_mask = slot_a[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // A score write and read on one macro only meet after a broken row; the write wins
  assign read_group = group_a - 7'd1;
  assign score_write = stage[2] && pending_valid[camera_a];
  assign write_macro = pending_group[camera_a][0];
  assign read_macro = read_group[0];
  assign score_read = stage[2] && group_a != 7'd0 && !(score_write && write_macro == read_macro);
  assign read_address = SCORE_BASE + 9'(camera_a) * 9'd41 + 9'(read_group[6:1]);
  assign write_address = SCORE_BASE + 9'(camera_a) * 9'd41 + 9'(pending_group[camera_a][6:1]);

  logic [2:0][63:0] macro_data;
  logic [2:0][63:0] pin_data;

  for (genvar m = 0; m < 3; m++) begin : g_macro
    logic line_here;
    logic read_here;
    logic write_here;
    logic en;
    logic we;
    logic [8:0] address;
    logic [63:0] wdata;
    logic [63:0] bmask;

    assign line_here = write_line && line_macro == 2'(m);
    assign read_here = score_read && m < 2 && read_macro == 1'(m);
    assign write_here = score_write && m < 2 && write_macro == 1'(m);
    assign en = read_line || line_here || read_here || write_here;
    assign we = line_here || write_here;
    assign address = write_here ? write_address : read_here ? read_address : line_address;
    assign wdata = write_here ? {12'd0, pending_word[camera_a]} : {new_pixels, new_pixels};
    assign bmask = write_here ? '1 : line_mask;

    ldc_sram_512x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (en),
      .we      (we),
      .addr    (address),
      .wdata   (wdata),
      .bmask   (bmask),
      .rdata   (macro_data[m])
    );

    // Read data captured at the macro pins
    always_ff @(posedge clk) begin
      pin_data[m] <= macro_data[m];
    end
  end

  // Window of the step in tag a: columns 4g-6 to 4g+3, rows y-6 to y.
  // The camera's column history is copied with the tag. Its previous step wrote
  // the history at least a cycle before that.
  logic [7:0] window [10][7];
  logic [5:0][31:0] slot_word;

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      slot_word[s] = pin_data[s / 2][32 * (s % 2) +: 32];
    end
  end

  always_comb begin
    for (int c = 0; c < 10; c++) begin
      for (int r = 0; r < 7; r++) begin
        window[c][r] = 8'd0;
      end
    end
    for (int r = 2; r <= 4; r++) begin
      window[0][r] = history_a[history_index(0, r)];
    end
    for (int r = 1; r <= 5; r++) begin
      window[1][r] = history_a[history_index(1, r)];
    end
    for (int c = 2; c < 6; c++) begin
      for (int r = 0; r < 7; r++) begin
        window[c][r] = history_a[history_index(c, r)];
      end
    end
    // window row r is slot (y + r) mod 6, one-hot in rotation[r]
    for (int r = 0; r < 6; r++) begin
      for (int i = 0; i < 4; i++) begin
        for (int s = 0; s < 6; s++) begin
          window[6 + i][r] = window[6 + i][r] | (rotation[r][s] ? slot_word[s][8 * i +: 8] : 8'd0);
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      window[6 + i][6] = new_pixels[8 * i +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      for (int r = 2; r <= 4; r++) begin
        history[camera_a][history_index(0, r)] <= window[4][r];
      end
      for (int r = 1; r <= 5; r++) begin
        history[camera_a][history_index(1, r)] <= window[5][r];
      end
      for (int c = 2; c < 6; c++) begin
        for (int r = 0; r < 7; r++) begin
          history[camera_a][history_index(c, r)] <= window[c + 4][r];
        end
      end
    end
  end

  // Score units: centres 0 and 1 of the group in cycle 2, 2 and 3 in cycle 3
  // Each unit's selects take their own copies of stage[3], one for each eight
  // select bits, so that they do not wait for a buffer tree. Bit 16 selects the
  // centre and the range.
  logic [1:0][16:0] second_pair;
  logic [1:0][11:0] unit_score;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pair <= '0;
    end else begin
      second_pair <= {34{stage[2]}};
    end
  end

  for (genvar u = 0; u < 2; u++) begin : g_unit
    logic [3:0] offset;
    logic [8:0] place;
    logic in_range;
    logic [7:0] centre;
    logic [15:0][7:0] circle;

    assign offset = second_pair[u][16] ? 4'(u + 2) : 4'(u);
    assign place = {group_a, 2'b00} + 9'(offset);
    assign in_range = place >= 9'd6 && place <= 9'd327 && row_a >= 9'd6 && row_a <= LAST_ROW;
    assign centre = second_pair[u][16] ? window[5 + u][3] : window[3 + u][3];

    always_comb begin
      for (int k = 0; k < 16; k++) begin
        circle[k] = second_pair[u][k] ? window[5 + u + CIRCLE_X[k]][3 + CIRCLE_Y[k]]
                                      : window[3 + u + CIRCLE_X[k]][3 + CIRCLE_Y[k]];
      end
    end

    fast9_point u_point (
      .clk       (clk),
      .threshold (threshold),
      .centre    (centre),
      .circle    (circle),
      .in_range  (in_range),
      .score     (unit_score[u])
    );
  end

  logic [3:0][11:0] scores;

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      scores[0] <= unit_score[0];
      scores[1] <= unit_score[1];
    end
    if (stage[5]) begin
      scores[2] <= unit_score[0];
      scores[3] <= unit_score[1];
    end
  end

  // Stored score row of group g-1, row y-4
  logic [51:0] old_word;
  logic old_valid;

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      read_done <= score_read;
    end
    if (stage[4]) begin
      old_word <= pin_data[~group_b[0]][51:0];
      old_valid <= read_done;
    end
  end

  // the select copies follow stage[3]
  assert property (@(posedge clk) disable iff (!rst_n) second_pair == {34{stage[3]}});

  // Suppression of columns 4g-4 to 4g-1
  logic [5:0][11:0] line;
  logic [3:0][11:0] largest;
  logic [3:0] candidate;
  logic [51:0] new_word;

  assign line = {scores, score_left[camera_b]};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [11:0] left;
      logic [11:0] middle;
      logic [11:0] right;
      left = line[i];
      middle = line[i + 1];
      right = line[i + 2];
      largest[i] = left >= middle && left >= right ? left : middle >= right ? middle : right;
      candidate[i] = middle > old_word[13 * i +: 12] && middle > left && middle >= right;
      new_word[13 * i +: 13] = {candidate[i], largest[i]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (stage[6] && camera_b == 2'(c)) begin
          pending_valid[c] <= group_b != 7'd0;
        end else if (score_write && camera_a == 2'(c)) begin
          pending_valid[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage[6]) begin
      pending_word[camera_b] <= new_word;
      pending_group[camera_b] <= group_b - 7'd1;
      score_left[camera_b] <= {scores[3], scores[2]};
    end
  end

  // Reports of row y-4
  // Two neighbours are never both reported, so a group gives at most two records
  // and the emitter finishes it before the next. The masks keep that bound for a
  // score row left over from a broken frame.
  logic [3:0] report;
  logic row_ok;
  logic [3:0] emit;
  logic [3:0][11:0] emit_score;
  logic [1:0] emit_camera;
  logic [8:0] emit_row;
  logic [8:0] emit_column;

  assign row_ok = row_c >= 9'd7 && row_c <= BLANK_ROW;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      report[i] = old_valid && row_ok && old_word[13 * i + 12]
                  && old_word[13 * i +: 12] >= pending_word[camera_c][13 * i +: 12];
    end
    report[1] = report[1] && !report[0];
    report[3] = report[3] && !report[2];
  end

  // Emitter, lowest column first
  logic [1:0] lowest;

  always_comb begin
    lowest = 2'd3;
    for (int i = 3; i >= 0; i--) begin
      if (emit[i]) begin
        lowest = 2'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit <= '0;
    end else if (stage[7]) begin
      emit <= report;
    end else begin
      emit[lowest] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[7]) begin
      for (int i = 0; i < 4; i++) begin
        emit_score[i] <= old_word[13 * i +: 12];
      end
      emit_camera <= camera_c;
      emit_row <= row_c - 9'd4;
      emit_column <= {group_c, 2'b00} - 9'd4;
    end
  end

  assign record_valid = emit != 4'd0;
  assign record_data = {emit_camera, emit_row, emit_column + 9'(lowest), emit_score[lowest]};

endmodule
