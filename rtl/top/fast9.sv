// FAST-9 corner detector with 3x3 suppression over the four cameras' front faces.
// Each camera gathers a group of eight columns from two pairs, and a step takes one
// group every four cycles: the two macros that hold the group's line slots give six
// line words while the third reads and rewrites one suppression word. Two score
// units take the step's eight centres from a window register, and the suppression
// word of a step is made from the scores of its camera's steps two and three back.
module fast9 (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [7:0]       threshold,
  input  logic             min_score_write,
  input  logic [11:0]      min_score_data,
  output logic [11:0]      min_score,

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

  localparam logic [8:0] IDLE_ROW = 9'd511;
  localparam logic [8:0] LAST_ROW = 9'd327;
  localparam logic [8:0] BLANK_ROW = 9'd328;
  localparam logic [8:0] CLOSE_ROW = 9'd329;
  localparam logic [5:0] LAST_GROUP = 6'd40;
  localparam logic [5:0] CLOSE_GROUP = 6'd2;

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

  function automatic logic [2:0] macro_of(logic [1:0] third);
    return 3'(1 << third);
  endfunction

  function automatic logic [11:0] largest_of(logic [11:0] a, logic [11:0] b, logic [11:0] c);
    return a >= b && a >= c ? a : b >= c ? b : c;
  endfunction

  // Step choice signals
  logic go;
  logic [1:0] pick;
  logic [3:0] choice;
  logic found;
  logic [1:0] gap;
  logic [1:0] last_camera;

  // Group collection
  // A pair at a column 8k + 4 completes the group that the pair at 8k opened. The
  // buffer stays full until the group's step starts.
  logic [3:0] low_valid;
  logic [3:0] full;
  logic [3:0] take;
  logic [3:0][63:0] gathered;
  logic [3:0][5:0] gathered_group;
  logic [3:0][1:0] gathered_third;
  logic [3:0] gathered_restart;

  // Camera state
  logic [3:0][8:0] row;
  logic [3:0][2:0] slot;
  logic [3:0] blank;
  logic [3:0][5:0] blank_group;
  logic [3:0][1:0] blank_third;
  logic [3:0] turn;

  assign take = enable ? pair_valid & ~full : 4'd0;
  assign pair_take = take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid <= '0;
      full <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (!enable) begin
          low_valid[c] <= 1'b0;
          full[c] <= 1'b0;
        end else if (take[c] && !pair_column[c][2]) begin
          low_valid[c] <= 1'b1;
        end else if (take[c]) begin
          full[c] <= low_valid[c];
          low_valid[c] <= 1'b0;
        end else if (go && pick == 2'(c) && !blank[c]) begin
          full[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (take[c] && !pair_column[c][2]) begin
        gathered[c][31:0] <= pair_pixels[c];
        gathered_group[c] <= pair_column[c][8:3];
        gathered_third[c] <= 2'(pair_column[c][8:3] % 6'd3);
        gathered_restart[c] <= pair_frame_start[c] || pair_row[c] == 9'd0;
      end
      if (take[c] && pair_column[c][2]) begin
        gathered[c][63:32] <= pair_pixels[c];
      end
    end
  end

  // Next step of each camera
  logic [3:0][5:0] camera_group;
  logic [3:0][1:0] camera_third;
  logic [3:0][8:0] camera_row;
  logic [3:0][2:0] camera_slot;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      camera_row[c] = row[c];
      camera_slot[c] = slot[c];
      if (blank[c]) begin
        camera_group[c] = blank_group[c];
        camera_third[c] = blank_third[c];
      end else begin
        camera_group[c] = gathered_group[c];
        camera_third[c] = gathered_third[c];
        if (gathered_group[c] == 6'd0 && gathered_restart[c]) begin
          camera_row[c] = '0;
          camera_slot[c] = '0;
        end else if (gathered_group[c] == 6'd0) begin
          camera_row[c] = row[c] == IDLE_ROW ? IDLE_ROW : row[c] + 9'd1;
          camera_slot[c] = slot[c] == 3'd5 ? 3'd0 : slot[c] + 3'd1;
        end
      end
    end
  end

  // Blank rows: row 328 of 41 steps and row 329 of three, with no pixels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= {4{IDLE_ROW}};
      slot <= '0;
      blank <= '0;
      blank_group <= '0;
      blank_third <= '0;
      turn <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (!enable) begin
          row[c] <= IDLE_ROW;
          blank[c] <= 1'b0;
        end else if (go && pick == 2'(c)) begin
          turn[c] <= ~turn[c];
          if (!blank[c]) begin
            row[c] <= camera_row[c];
            slot[c] <= camera_slot[c];
            if (camera_group[c] == LAST_GROUP && camera_row[c] == LAST_ROW) begin
              blank[c] <= 1'b1;
              row[c] <= BLANK_ROW;
              blank_group[c] <= '0;
              blank_third[c] <= '0;
            end
          end else if (row[c] == BLANK_ROW && blank_group[c] == LAST_GROUP) begin
            row[c] <= CLOSE_ROW;
            blank_group[c] <= '0;
            blank_third[c] <= '0;
          end else if (row[c] != BLANK_ROW && blank_group[c] == CLOSE_GROUP) begin
            row[c] <= IDLE_ROW;
            blank[c] <= 1'b0;
          end else begin
            blank_group[c] <= blank_group[c] + 6'd1;
            blank_third[c] <= blank_third[c] == 2'd2 ? 2'd0 : blank_third[c] + 2'd1;
          end
        end
      end
    end
  end

  // Step choice
  // Groups with pixels go before blank-row steps. The round robin picks the camera
  // for the next cycle, so that a step starts from registers.
  logic [3:0] pixel_want;
  logic [3:0] blank_want;
  logic [3:0] want;
  logic [1:0] next_last;
  logic [1:0] next_pick;
  logic next_found;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      pixel_want[c] = !(go && pick == 2'(c)) && full[c] && !blank[c];
      blank_want[c] = !(go && pick == 2'(c)) && blank[c];
    end
    want = pixel_want != 4'd0 ? pixel_want : blank_want;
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

  assign go = enable && !hold && gap == 2'd0 && found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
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
      if (go) begin
        gap <= 2'd3;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
    end
  end

  // Wide selections take the one-hot copy of the choice
  logic [5:0] step_group;
  logic [1:0] step_third;
  logic [8:0] step_row;
  logic [2:0] step_slot;
  logic step_blank;
  logic step_turn;
  logic [63:0] step_pixels;

  always_comb begin
    step_group = '0;
    step_third = '0;
    step_row = '0;
    step_slot = '0;
    step_blank = 1'b0;
    step_turn = 1'b0;
    step_pixels = '0;
    for (int c = 0; c < 4; c++) begin
      if (choice[c]) begin
        step_group = step_group | camera_group[c];
        step_third = step_third | camera_third[c];
        step_row = step_row | camera_row[c];
        step_slot = step_slot | camera_slot[c];
        step_blank = step_blank | blank[c];
        step_turn = step_turn | turn[c];
        step_pixels = step_pixels | gathered[c];
      end
    end
  end

  // Step pipeline
  // Stage k is the step that started k cycles ago. Tag a serves cycles 1 to 4, tag
  // b cycles 5 to 8, and the score tag cycles 7 to 10.
  logic [10:1] stage;
  logic [1:0] camera_a;
  logic [5:0] group_a;
  logic [6:0] base_a;
  logic [2:0] role_s;
  logic [2:0] role_a;
  logic [2:0] role_b;
  logic [8:0] row_a;
  logic turn_a;
  logic pixels_a;
  logic [1:0] write_word;
  logic write_high;
  logic [5:0][5:0] rotation;
  logic [63:0] new_pixels;
  logic edge_word_a;
  logic first_word_a;
  logic report_ok_a;
  logic deferred_ok_a;
  logic [8:0] report_row_a;
  logic [8:0] column_a;
  logic [1:0] camera_b;
  logic [5:0] group_b;
  logic [8:0] row_b;
  logic turn_b;
  logic [1:0] score_camera;
  logic score_turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[9:1], go};
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      camera_a <= pick;
      group_a <= step_group;
      base_a <= 7'(step_group) * 7'd3;
      role_s <= macro_of(step_third);
      role_a <= macro_of(step_third == 2'd2 ? 2'd0 : step_third + 2'd1);
      role_b <= macro_of(step_third == 2'd0 ? 2'd2 : step_third - 2'd1);
      row_a <= step_row;
      turn_a <= step_turn;
      pixels_a <= !step_blank;
      write_word <= step_slot >= 3'd3 ? 2'(step_slot - 3'd3) : 2'(step_slot);
      write_high <= step_slot >= 3'd3;
      for (int r = 0; r < 6; r++) begin
        rotation[r] <= 6'(1 << ((32'(step_slot) + r) % 6));
      end
      new_pixels <= step_pixels;
      edge_word_a <= step_group == 6'd1;
      first_word_a <= step_group == 6'd2;
      if (step_group >= 6'd2) begin
        report_ok_a <= step_row >= 9'd7 && step_row <= BLANK_ROW;
        report_row_a <= step_row - 9'd4;
        column_a <= {step_group, 3'd0} - 9'd20;
      end else begin
        report_ok_a <= step_row >= 9'd8 && step_row <= CLOSE_ROW;
        report_row_a <= step_row - 9'd5;
        column_a <= step_group[0] ? 9'd316 : 9'd308;
      end
      deferred_ok_a <= step_row >= 9'd8 && step_row <= CLOSE_ROW;
    end
    if (stage[4]) begin
      camera_b <= camera_a;
      group_b <= group_a;
      row_b <= row_a;
      turn_b <= turn_a;
    end
    if (stage[6]) begin
      score_camera <= camera_b;
      score_turn <= turn_b;
    end
  end

  // Macro operations
  // Cycle 0 reads address 3k of all three macros and cycle 1 address 3k + 1. In
  // cycle 2 the line macros read 3k + 2 and the score macro writes back its first
  // half, and in cycle 3 the new row and the second half are written.
  logic [8:0] go_address;
  logic [51:0] word_half;
  logic [2:0][63:0] macro_data;
  logic [2:0][63:0] pin_data;
  logic [63:0] pin_a;
  logic [63:0] pin_b;
  logic [63:0] pin_s;

  assign go_address = {pick, 7'(step_group) * 7'd3};

  for (genvar m = 0; m < 3; m++) begin : g_macro
    logic score_here;
    logic line_here;
    logic later;
    logic en;
    logic we;
    logic [1:0] offset;
    logic [8:0] address;
    logic [63:0] wdata;

    assign score_here = role_s[m];
    assign line_here = pixels_a && (write_high ? role_b[m] : role_a[m]);
    assign later = stage[1] || stage[2] || stage[3];
    assign en = go || stage[1] || stage[2] || (stage[3] && (score_here || line_here));
    assign we = (stage[2] && score_here) || (stage[3] && (score_here || line_here));
    assign offset = stage[3] ? (score_here ? 2'd1 : write_word) : stage[2] ? (score_here ? 2'd0 : 2'd2) : 2'd1;
    assign address = later ? {camera_a, base_a + 7'(offset)} : go_address;
    assign wdata = score_here ? {12'd0, word_half} : new_pixels;

    ldc_sram_512x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (en),
      .we      (we),
      .addr    (address),
      .wdata   (wdata),
      .bmask   ('1),
      .rdata   (macro_data[m])
    );

    // Read data captured at the macro pins
    always_ff @(posedge clk) begin
      pin_data[m] <= macro_data[m];
    end
  end

  always_comb begin
    pin_a = '0;
    pin_b = '0;
    pin_s = '0;
    for (int m = 0; m < 3; m++) begin
      pin_a = pin_a | (role_a[m] ? pin_data[m] : 64'd0);
      pin_b = pin_b | (role_b[m] ? pin_data[m] : 64'd0);
      pin_s = pin_s | (role_s[m] ? pin_data[m] : 64'd0);
    end
  end

  // Window of the step, loaded in cycle 4: columns 8k-6 to 8k+7, rows y-6 to y
  // Slots 0 and 3 are kept from cycle 2 and slots 1 and 4 from cycle 3. Slots 2 and
  // 5 stand at the pins in cycle 4. Window row r is slot (y + r) mod 6.
  logic [1:0][63:0] early_a;
  logic [1:0][63:0] early_b;
  logic [5:0][63:0] slot_word;
  logic [5:0][63:0] stored_row;
  logic [6:0][63:0] window_lines;
  logic [35:0][7:0] window_history;
  logic [3:0][35:0][7:0] history;
  logic [7:0] window [14][7];

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      early_a[0] <= pin_a;
      early_b[0] <= pin_b;
    end
    if (stage[3]) begin
      early_a[1] <= pin_a;
      early_b[1] <= pin_b;
    end
  end

  always_comb begin
    slot_word[0] = early_a[0];
    slot_word[1] = early_a[1];
    slot_word[2] = pin_a;
    slot_word[3] = early_b[0];
    slot_word[4] = early_b[1];
    slot_word[5] = pin_b;
    for (int r = 0; r < 6; r++) begin
      stored_row[r] = '0;
      for (int s = 0; s < 6; s++) begin
        stored_row[r] = stored_row[r] | (rotation[r][s] ? slot_word[s] : 64'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      window_lines <= {new_pixels, stored_row};
      window_history <= history[camera_a];
    end
  end

  always_comb begin
    for (int c = 0; c < 14; c++) begin
      for (int r = 0; r < 7; r++) begin
        window[c][r] = 8'd0;
      end
    end
    for (int r = 2; r <= 4; r++) begin
      window[0][r] = window_history[history_index(0, r)];
    end
    for (int r = 1; r <= 5; r++) begin
      window[1][r] = window_history[history_index(1, r)];
    end
    for (int c = 2; c < 6; c++) begin
      for (int r = 0; r < 7; r++) begin
        window[c][r] = window_history[history_index(c, r)];
      end
    end
    for (int c = 6; c < 14; c++) begin
      for (int r = 0; r < 7; r++) begin
        window[c][r] = window_lines[r][8 * (c - 6) +: 8];
      end
    end
  end

  // Columns 8k+2 to 8k+7 become the history of the camera's next step
  always_ff @(posedge clk) begin
    if (stage[5]) begin
      for (int r = 2; r <= 4; r++) begin
        history[camera_b][history_index(0, r)] <= window[8][r];
      end
      for (int r = 1; r <= 5; r++) begin
        history[camera_b][history_index(1, r)] <= window[9][r];
      end
      for (int c = 2; c < 6; c++) begin
        for (int r = 0; r < 7; r++) begin
          history[camera_b][history_index(c, r)] <= window[c + 8][r];
        end
      end
    end
  end

  // Score units: in cycle 5 + p, unit u takes the centre in window column 3 + 2p + u
  // Each unit's selects take their own one-hot copies of stages 5 to 8, one for each
  // eight circle points and one for the centre, so that they do not wait for a
  // buffer tree.
  logic [1:0][2:0][3:0] pass_select;
  logic [1:0][11:0] unit_score;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_select <= '0;
    end else begin
      pass_select <= {6{stage[7:4]}};
    end
  end

  for (genvar u = 0; u < 2; u++) begin : g_unit
    logic [3:0] offset;
    logic [8:0] place;
    logic in_range;
    logic [7:0] centre;
    logic [15:0][7:0] circle;

    always_comb begin
      offset = '0;
      centre = '0;
      for (int p = 0; p < 4; p++) begin
        if (pass_select[u][2][p]) begin
          offset = offset | 4'(2 * p + u);
          centre = centre | window[3 + 2 * p + u][3];
        end
      end
      for (int k = 0; k < 16; k++) begin
        circle[k] = '0;
        for (int p = 0; p < 4; p++) begin
          if (pass_select[u][k / 8][p]) begin
            circle[k] = circle[k] | window[3 + 2 * p + u + CIRCLE_X[k]][3 + CIRCLE_Y[k]];
          end
        end
      end
    end

    // centre column plus 3, so that the range test stays unsigned
    assign place = {group_b, 3'd0} + 9'(offset);
    assign in_range = place >= 9'd6 && place <= 9'd327 && row_b >= 9'd6 && row_b <= LAST_ROW;

    fast9_point u_point (
      .clk       (clk),
      .threshold (threshold),
      .centre    (centre),
      .circle    (circle),
      .in_range  (in_range),
      .score     (unit_score[u])
    );
  end

  // the select copies follow stages 5 to 8
  assert property (@(posedge clk) disable iff (!rst_n || test_mode) pass_select == {6{stage[8:5]}});

  // Pending scores of each camera's last two steps
  // Entry e of a step holds the score at column 8k - 5 + e: entries 0 and 1 are
  // copied from the camera's step before, entries 2 to 9 are the step's own
  // centres. A step reads the entries of its turn, which its camera's step two back
  // wrote.
  logic [3:0][1:0][9:0][11:0] pending;

  always_ff @(posedge clk) begin
    if (stage[7]) begin
      pending[score_camera][score_turn][1:0] <= pending[score_camera][~score_turn][9:8];
    end
    for (int p = 0; p < 4; p++) begin
      if (stage[7 + p]) begin
        pending[score_camera][score_turn][2 + 2 * p] <= unit_score[0];
        pending[score_camera][score_turn][3 + 2 * p] <= unit_score[1];
      end
    end
  end

  // Suppression word, first half in cycle 2 and second half in cycle 3
  // Column x keeps M, the largest score of x - 1 to x + 1 in its row, and C, set
  // where the score beats the three above (the old M) and the left neighbour and
  // ties or beats the right one. An old candidate is reported when its M is at
  // least the new M of its column.
  logic [7:0] pending_select;
  logic [6:0] second_half;
  logic [9:0][11:0] near;
  logic [5:0][11:0] span;
  logic [3:0] found_half;
  logic [3:0][11:0] old_largest;

  // The half select takes its own copies of stage 3, one for each entry and one
  // for the reports, since stage 3 also drives the macros and the emitter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half <= '0;
    end else begin
      second_half <= {7{stage[2]}};
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      pending_select <= 8'(1 << {pick, step_turn});
    end
  end

  always_comb begin
    near = '0;
    for (int c = 0; c < 4; c++) begin
      for (int t = 0; t < 2; t++) begin
        near = near | (pending_select[2 * c + t] ? pending[c][t] : 120'd0);
      end
    end
    for (int e = 0; e < 6; e++) begin
      span[e] = second_half[e] ? near[e + 4] : near[e];
    end
  end

  // the select copies follow stage 3
  assert property (@(posedge clk) disable iff (!rst_n || test_mode) second_half == {7{stage[3]}});

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [11:0] left;
      logic [11:0] middle;
      logic [11:0] right;
      logic [11:0] largest;
      logic candidate;
      left = span[i];
      middle = span[i + 1];
      right = span[i + 2];
      largest = largest_of(left, middle, right);
      old_largest[i] = pin_s[13 * i +: 12];
      candidate = middle > old_largest[i] && middle > left && middle >= right;
      word_half[13 * i +: 13] = {candidate, largest};
      found_half[i] = pin_s[13 * i + 12] && old_largest[i] >= largest;
    end
  end

  // Reports of the step
  // Two neighbours are never both reported, so eight columns give at most four
  // records. The masks keep that bound for a word left over from a broken frame.
  // In the step of word 0 only column 3 is a centre.
  logic [3:0] report_low;
  logic [3:0] report_now;
  logic [3:0] column_ok;
  logic [3:0][11:0] low_score;

  always_comb begin
    logic blocked;
    column_ok = !first_word_a ? 4'b1111 : second_half[6] ? 4'b1000 : 4'b0000;
    blocked = second_half[6] && report_low[3];
    for (int i = 0; i < 4; i++) begin
      report_now[i] = found_half[i] && column_ok[i] && report_ok_a && !blocked;
      blocked = report_now[i];
    end
  end

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      report_low <= report_now;
      low_score <= old_largest;
    end
  end

  // Column 324
  // The 41 words of a row cover columns -4 to 323, so the camera keeps M and C of
  // column 324 in registers and updates them in the step of word 40. Its record
  // would be a fifth in that step: it waits for the camera's next step (word 0 of
  // the next row), where it goes ahead of column 3.
  logic [3:0][11:0] edge_largest;
  logic [3:0] edge_candidate;
  logic [3:0] deferred;
  logic [3:0][11:0] deferred_score;
  logic [11:0] edge_new;
  logic edge_report;

  assign edge_new = near[8] >= near[9] ? near[8] : near[9];
  assign edge_report = edge_candidate[camera_a] && edge_largest[camera_a] >= edge_new && report_ok_a;

  always_ff @(posedge clk) begin
    if (stage[3] && edge_word_a) begin
      edge_largest[camera_a] <= edge_new;
      edge_candidate[camera_a] <= near[9] > edge_largest[camera_a] && near[9] > near[8];
      deferred_score[camera_a] <= edge_largest[camera_a];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deferred <= '0;
    end else if (stage[3] && edge_word_a) begin
      deferred[camera_a] <= edge_report;
    end else if (stage[3] && first_word_a) begin
      deferred[camera_a] <= 1'b0;
    end
  end

  // Minimum score
  // The register port's strobe follows its held write data by a cycle, and the
  // data stays held until the access is acknowledged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      min_score <= '0;
    end else if (min_score_write) begin
      min_score <= min_score_data;
    end
  end

  // Emitter, lowest bit first: bit 0 is the waiting column 324 of the row before,
  // bits 1 to 8 the step's columns. It holds at most four records and finishes them
  // before the next step loads it. A record below MIN_SCORE is not loaded, after
  // suppression has used it.
  logic [8:0] reported;
  logic [8:0][11:0] reported_score;
  logic [8:0] kept;
  logic [8:0] emit;
  logic [8:0][11:0] emit_score;
  logic [1:0] emit_camera;
  logic [8:0] emit_row;
  logic [8:0] emit_column;
  logic [3:0] lowest;

  always_comb begin
    lowest = 4'd8;
    for (int i = 8; i >= 0; i--) begin
      if (emit[i]) begin
        lowest = 4'(i);
      end
    end
  end

  assign reported = {report_now, report_low, first_word_a && deferred_ok_a && deferred[camera_a]};
  assign reported_score = {old_largest, low_score, deferred_score[camera_a]};

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      kept[i] = reported[i] && reported_score[i] >= min_score;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit <= '0;
    end else if (stage[3]) begin
      emit <= kept;
    end else begin
      emit[lowest] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      emit_score <= reported_score;
      emit_camera <= camera_a;
      emit_row <= report_row_a;
      emit_column <= column_a;
    end
  end

  // a new step's records never meet more than the last record of the step before
  assert property (@(posedge clk) disable iff (!rst_n || test_mode) stage[3] |-> $countones(emit) <= 1);

  assign record_valid = emit != 9'd0;
  assign record_data = lowest == 4'd0
                       ? {emit_camera, emit_row - 9'd1, 9'd324, emit_score[0]}
                       : {emit_camera, emit_row, emit_column + 9'(lowest) - 9'd1, emit_score[lowest]};

endmodule
