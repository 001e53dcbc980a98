// Face walker: orders the output by source footprint.
// Each of the 65 strips keeps a cursor row and the epoch in which that row
// becomes ready, computed from three probes sent through the lanes. Epoch e
// starts once line e has ended; its passes go through the strips in order,
// emit every ready cursor row as segments (a header, then pixel pairs) and
// end with a marker token when a pass emits nothing. A pass moves straight
// to the next strip that has a ready row or whose probes it must wait for.
module face_walker
  import ldc_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  input  logic [4:0]                descending,
  input  logic                      pending,
  output logic                      copy_request,
  input  logic                      datapath_idle,

  input  logic                      frame_start,
  input  logic [9:0]                lines_ended,
  output logic                      frame_open,
  output logic                      frame_active,
  output logic                      frame_done,

  input  logic                      advance,
  output logic [LANES-1:0]          lane_valid,
  output walk_token_t [LANES-1:0]   lane_token,
  input  logic [LANES-1:0]          probe_valid,
  input  coord_token_t [LANES-1:0]  probe_token,

  input  logic                      credit
);

  localparam logic [8:0] LAST_EPOCH = 9'd479;
  localparam logic [6:0] LAST_STRIP = 7'(STRIPS - 1);
  localparam logic [8:0] WINDOW = 9'd22;
  localparam logic [8:0] MARGIN = 9'd1;
  localparam logic [6:0] SEGMENT = 7'd64;
  localparam int         CREDIT_BITS = $clog2(OUTPUT_BEATS + 1);

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,
    COPY,
    INIT,
    EPOCH_WAIT,
    VISIT,
    CURSOR,
    PROBE,
    HEADER,
    PIXELS,
    MARKER
  } state_t;

  typedef struct packed {
    logic [2:0] face;
    logic [8:0] first;
    logic [8:0] width;
    logic [8:0] last_row;
  } strip_t;

  // strip table
  function automatic strip_t strip_geometry(input logic [6:0] number);
    strip_t     result;
    logic [6:0] index;
    logic       half_last;
    if (number == 7'd0) begin
      result.face = 3'd0;
      index = 7'd0;
    end else if (number <= 7'd21) begin
      result.face = 3'd1;
      index = number - 7'd1;
    end else if (number <= 7'd42) begin
      result.face = 3'd2;
      index = number - 7'd22;
    end else if (number <= 7'd53) begin
      result.face = 3'd3;
      index = number - 7'd43;
    end else begin
      result.face = 3'd4;
      index = number - 7'd54;
    end
    half_last = (result.face <= 3'd2) ? (index == 7'd20) : (index == 7'd10);
    result.first = {index[4:0], 4'd0};
    if (result.face == 3'd0) begin
      result.width = 9'd328;
    end else begin
      result.width = half_last ? 9'd8 : 9'd16;
    end
    result.last_row = ((result.face == 3'd1) | (result.face == 3'd2)) ? 9'd167 : 9'd327;
    return result;
  endfunction

  function automatic logic [8:0] first_row(input logic [2:0] face, input logic [8:0] last_row,
                                           input logic [4:0] order);
    return order[face] ? last_row : 9'd0;
  endfunction

  // probe k of a row: first, middle and last pixel
  function automatic walk_token_t probe(input logic [6:0] number, input logic [2:0] face,
                                        input logic [8:0] first, input logic [8:0] width,
                                        input logic [1:0] index, input logic [8:0] row);
    walk_token_t token;
    token = '0;
    token.kind = TOKEN_PROBE;
    token.face = face;
    token.v = row;
    case (index)
      2'd0: token.u = first;
      2'd1: token.u = first + ((width - 9'd1) >> 1);
      default: token.u = first + width - 9'd1;
    endcase
    token.data[8:0] = {number, index};
    return token;
  endfunction

  state_t                 state;
  logic [8:0]             epoch;
  logic [6:0]             strip;
  logic                   emitted;
  logic [6:0]             strips_left;
  logic                   start_seen;
  logic                   first_segment;
  logic                   last_of_frame;
  logic [8:0]             row;
  logic [1:0]             probe_next;
  logic [1:0]             init_index;
  logic [8:0]             column;
  logic [8:0]             remaining;
  logic [5:0]             pixel;
  logic [CREDIT_BITS-1:0] credits;

  // Cursor and footprint file. A strip's progress says whether its probes
  // are still out (WAITING), its cursor row waits for a later epoch (LATE)
  // or is ready (READY), or its rows are done (DONE).
  localparam logic [1:0] WAITING = 2'b00;
  localparam logic [1:0] LATE = 2'b01;
  localparam logic [1:0] READY = 2'b11;
  localparam logic [1:0] DONE = 2'b10;

  logic [8:0]             cursor_row [STRIPS];
  logic [STRIPS-1:0][1:0] progress;
  logic [8:0]             ready_epoch [STRIPS];
  logic [6:0]             scan;

  logic       cursor_write;
  logic [8:0] cursor_value;
  logic       cursor_last;
  logic [8:0] footprint_ready;

  // current strip
  strip_t     geometry;
  logic [6:0] length;
  logic       last_segment;
  logic       last_epoch;
  logic [1:0] current;
  logic       emit;
  logic       pass_on;
  logic       row_is_last;
  logic [8:0] row_after;
  logic       drained;

  assign geometry = strip_geometry(strip);
  assign length = (remaining > 9'(SEGMENT)) ? SEGMENT : remaining[6:0];
  assign last_segment = (remaining <= 9'(SEGMENT));
  assign last_epoch = (epoch == LAST_EPOCH);
  assign current = progress[strip];

  // in epoch 479 every row is ready
  assign emit = (current == READY) | (last_epoch & (current != DONE));
  assign pass_on = (current == DONE) | ((current == LATE) & ~last_epoch);
  assign row_is_last = descending[geometry.face] ? (row == 9'd0) : (row == geometry.last_row);
  assign row_after = descending[geometry.face] ? row - 9'd1 : row + 9'd1;
  assign drained = datapath_idle & (credits == CREDIT_BITS'(OUTPUT_BEATS));

  // init probes, LANES a cycle
  logic [6:0] init_strip [LANES + 1];
  logic [1:0] init_probe [LANES + 1];
  strip_t     init_geometry [LANES];

  always_comb begin
    init_strip[0] = strip;
    init_probe[0] = init_index;
    for (int k = 0; k < LANES; k++) begin
      init_geometry[k] = strip_geometry(init_strip[k]);
      if (init_probe[k] == 2'd2) begin
        init_strip[k + 1] = init_strip[k] + 7'd1;
        init_probe[k + 1] = 2'd0;
      end else begin
        init_strip[k + 1] = init_strip[k];
        init_probe[k + 1] = init_probe[k] + 2'd1;
      end
    end
  end

  // next tokens and state
  state_t                  state_next;
  logic [LANES-1:0]        valid_next;
  walk_token_t [LANES-1:0] token_next;
  logic                    header_issue;
  logic                    pixel_issue;
  logic                    pixel_beat;
  logic [1:0]              reserved;

  // Next strip of the pass: the first READY or WAITING strip after this one
  // (any but DONE in epoch 479), or the strip the scan compares now if that
  // comes first. Past the current group of eight the search lands on the
  // first strip of the group that holds the due strip, one visit short.
  localparam int GROUPS = (STRIPS + 7) / 8;

  logic [GROUPS*8-1:0] due;
  logic [GROUPS-1:0]   later_any;
  logic [7:0]          here_due;
  logic [2:0]          here_first;
  logic [3:0]          later_group;
  logic                due_found;
  logic [6:0]          due_strip;
  logic                found;
  logic [6:0]          found_strip;

  always_comb begin
    due = '0;
    for (int t = 0; t < STRIPS; t++) begin
      due[t] = (progress[t][1] == progress[t][0]) | (last_epoch & ~progress[t][1]);
    end
    for (int g = 0; g < GROUPS; g++) begin
      later_any[g] = (due[8 * g +: 8] != '0) & (4'(g) > strip[6:3]);
    end
    here_due = due[8 * strip[6:3] +: 8];
    for (int i = 0; i < 8; i++) begin
      if (3'(i) <= strip[2:0]) begin
        here_due[i] = 1'b0;
      end
    end
    here_first = '0;
    for (int i = 7; i >= 0; i--) begin
      if (here_due[i]) begin
        here_first = 3'(i);
      end
    end
    later_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (later_any[g]) begin
        later_group = 4'(g);
      end
    end
    due_found = (here_due != '0) | (later_any != '0);
    due_strip = (here_due != '0) ? {strip[6:3], here_first} : {later_group, 3'd0};
  end

  always_comb begin
    found = due_found;
    found_strip = due_strip;
    if (~last_epoch & (scan != 7'(STRIPS)) & (~due_found | (scan < due_strip))) begin
      found = 1'b1;
      found_strip = scan;
    end
  end

  always_comb begin
    state_next = state;
    valid_next = '0;
    token_next = '0;
    header_issue = 1'b0;
    pixel_issue = 1'b0;
    cursor_write = 1'b0;
    cursor_value = row_after;
    cursor_last = row_is_last;
    case (state)
      IDLE: begin
        if (start_seen) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (~pending) begin
          state_next = INIT;
        end else if (drained) begin
          state_next = COPY;
        end
      end
      COPY: begin
        state_next = INIT;
      end
      INIT: begin
        // every strip number passes through the lane 0 position
        cursor_write = 1'b1;
        cursor_value = first_row(geometry.face, geometry.last_row, descending);
        cursor_last = 1'b0;
        for (int k = 0; k < LANES; k++) begin
          if (init_strip[k] <= LAST_STRIP) begin
            valid_next[k] = 1'b1;
            token_next[k] = probe(init_strip[k], init_geometry[k].face, init_geometry[k].first,
                                  init_geometry[k].width, init_probe[k],
                                  first_row(init_geometry[k].face, init_geometry[k].last_row,
                                            descending));
          end
        end
        if (init_strip[LANES] > LAST_STRIP) begin
          state_next = EPOCH_WAIT;
        end
      end
      EPOCH_WAIT: begin
        if (lines_ended > {1'b0, epoch}) begin
          state_next = VISIT;
        end
      end
      VISIT: begin
        if (emit) begin
          state_next = CURSOR;
        end else if (pass_on & ~found & ~emitted) begin
          state_next = MARKER;
        end
      end
      CURSOR: begin
        cursor_write = 1'b1;
        state_next = (row_is_last | last_epoch) ? HEADER : PROBE;
      end
      PROBE: begin
        for (int k = 0; k < LANES; k++) begin
          if (32'(probe_next) + k < 3) begin
            valid_next[k] = 1'b1;
            token_next[k] = probe(strip, geometry.face, geometry.first, geometry.width,
                                  2'(32'(probe_next) + k), row_after);
          end
        end
        if (32'(probe_next) + LANES + LANES > 32'd3) begin
          state_next = HEADER;
        end
      end
      HEADER: begin
        if (credits >= CREDIT_BITS'(2)) begin
          header_issue = 1'b1;
          valid_next[0] = 1'b1;
          token_next[0].kind = TOKEN_HEADER;
          token_next[0].face = geometry.face;
          token_next[0].u = column;
          token_next[0].v = row;
          token_next[0].epoch = epoch;
          token_next[0].data = {geometry.face, row, column, length,
                                first_segment, last_of_frame & last_segment, 2'd0};
          for (int k = 1; k < LANES; k++) begin
            if (32'(probe_next) + k - 1 < 3) begin
              valid_next[k] = 1'b1;
              token_next[k] = probe(strip, geometry.face, geometry.first, geometry.width,
                                    2'(32'(probe_next) + k - 1), row_after);
            end
          end
          state_next = PIXELS;
        end
      end
      PIXELS: begin
        if (~pixel_beat | (credits != '0)) begin
          pixel_issue = 1'b1;
          for (int k = 0; k < LANES; k++) begin
            if (7'(pixel) + 7'(k) < length) begin
              valid_next[k] = 1'b1;
              token_next[k].kind = TOKEN_PIXEL;
              token_next[k].face = geometry.face;
              token_next[k].u = column + 9'(pixel) + 9'(k);
              token_next[k].v = row;
              token_next[k].epoch = epoch;
              token_next[k].data[0] = pixel[0] ^ k[0] | (7'(pixel) + 7'(k) + 7'd1 == length);
            end
          end
          if (7'(pixel) + 7'(LANES) >= length) begin
            state_next = last_segment ? VISIT : HEADER;
          end
        end
      end
      default: begin
        valid_next[0] = 1'b1;
        token_next[0].kind = TOKEN_MARKER;
        token_next[0].epoch = epoch;
        state_next = last_epoch ? IDLE : EPOCH_WAIT;
      end
    endcase
  end

  // walker registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      epoch <= '0;
      strip <= '0;
      emitted <= 1'b0;
      strips_left <= '0;
      first_segment <= 1'b0;
      last_of_frame <= 1'b0;
      row <= '0;
      probe_next <= '0;
      init_index <= '0;
      column <= '0;
      remaining <= '0;
      pixel <= '0;
      lane_valid <= '0;
      lane_token <= '0;
      frame_open <= 1'b0;
      frame_active <= 1'b0;
    end else if (advance) begin
      state <= state_next;
      lane_valid <= valid_next;
      lane_token <= token_next;
      frame_active <= (state_next != IDLE);
      case (state)
        DRAIN: begin
          strip <= '0;
          init_index <= '0;
        end
        INIT: begin
          frame_open <= 1'b1;
          strip <= init_strip[LANES];
          init_index <= init_probe[LANES];
          epoch <= '0;
          strips_left <= 7'(STRIPS);
          first_segment <= 1'b1;
        end
        EPOCH_WAIT: begin
          strip <= '0;
          emitted <= 1'b0;
        end
        VISIT: begin
          if (emit) begin
            row <= cursor_row[strip];
            column <= geometry.first;
            remaining <= geometry.width;
            emitted <= 1'b1;
          end else if (pass_on) begin
            strip <= found ? found_strip : 7'd0;
            if (~found) begin
              emitted <= 1'b0;
            end
          end
        end
        CURSOR: begin
          probe_next <= (row_is_last | last_epoch) ? 2'd3 : 2'd0;
          if (row_is_last) begin
            strips_left <= strips_left - 7'd1;
            last_of_frame <= (strips_left == 7'd1);
          end else begin
            last_of_frame <= 1'b0;
          end
        end
        PROBE: begin
          probe_next <= (32'(probe_next) + LANES >= 32'd3) ? 2'd3 : 2'(32'(probe_next) + LANES);
        end
        HEADER: begin
          if (header_issue) begin
            first_segment <= 1'b0;
            probe_next <= 2'd3;
            pixel <= '0;
          end
        end
        PIXELS: begin
          if (pixel_issue) begin
            pixel <= pixel + 6'(LANES);
          end
          if (pixel_issue & (7'(pixel) + 7'(LANES) >= length)) begin
            column <= column + 9'(SEGMENT);
            remaining <= remaining - 9'(SEGMENT);
            if (last_segment) begin
              strip <= found ? found_strip : 7'd0;
              if (~found) begin
                emitted <= 1'b0;
              end
            end
          end
        end
        MARKER: begin
          epoch <= epoch + 9'd1;
          if (last_epoch) begin
            frame_open <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // status pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_request <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      copy_request <= advance & (state == DRAIN) & (state_next == COPY);
      frame_done <= advance & header_issue & last_of_frame & last_segment;
    end
  end

  // A frame start pulse can meet a stalled walker, so it is held until used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
    end else if (frame_start) begin
      start_seen <= 1'b1;
    end else if (advance & (state == IDLE)) begin
      start_seen <= 1'b0;
    end
  end

  // Output credit, taken for each beat in the cycle it is issued. A header
  // takes two, and a pixel pair one with its first pixel.
  assign pixel_beat = (LANES > 1) | ~pixel[0];
  assign reserved = header_issue ? 2'd2 : {1'b0, pixel_issue & pixel_beat};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(OUTPUT_BEATS);
    end else begin
      credits <= credits + CREDIT_BITS'(credit) - (advance ? CREDIT_BITS'(reserved) : '0);
    end
  end

  // probe collection
  logic [8:0] low_chain [LANES + 1];
  logic [8:0] high_chain [LANES + 1];
  logic       complete_any;
  logic [6:0] complete_strip;
  logic [8:0] complete_low;
  logic [8:0] complete_high;
  logic [8:0] probe_low;
  logic [8:0] probe_high;

  always_comb begin
    low_chain[0] = probe_low;
    high_chain[0] = probe_high;
    complete_any = 1'b0;
    complete_strip = '0;
    complete_low = '0;
    complete_high = '0;
    for (int k = 0; k < LANES; k++) begin
      low_chain[k + 1] = low_chain[k];
      high_chain[k + 1] = high_chain[k];
      if (probe_valid[k]) begin
        if (probe_token[k].data[1:0] == 2'd0) begin
          low_chain[k + 1] = probe_token[k].y0;
          high_chain[k + 1] = probe_token[k].y0;
        end else begin
          if (probe_token[k].y0 < low_chain[k]) begin
            low_chain[k + 1] = probe_token[k].y0;
          end
          if (probe_token[k].y0 > high_chain[k]) begin
            high_chain[k + 1] = probe_token[k].y0;
          end
        end
        if (probe_token[k].data[1:0] == 2'd2) begin
          complete_any = 1'b1;
          complete_strip = probe_token[k].data[8:2];
          complete_low = low_chain[k + 1];
          complete_high = high_chain[k + 1];
        end
      end
    end
  end

  // Footprint [lo, hi] widened by MARGIN, stored as the epoch that readies the row.
  logic       result_valid;
  logic [6:0] result_strip;
  logic [8:0] result_low;
  logic [8:0] result_high;
  logic [8:0] footprint_low;
  logic [8:0] footprint_high;
  logic [9:0] high_sum;
  logic [8:0] low_limit;

  assign footprint_low = (result_low > MARGIN) ? result_low - MARGIN : 9'd0;
  assign high_sum = {1'b0, result_high} + {1'b0, MARGIN} + 10'd1;
  assign footprint_high = (high_sum > {1'b0, LAST_EPOCH}) ? LAST_EPOCH : high_sum[8:0];
  assign low_limit = footprint_low + WINDOW;
  assign footprint_ready = (low_limit < footprint_high) ? low_limit : footprint_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_low <= '0;
      probe_high <= '0;
      result_valid <= 1'b0;
      result_strip <= '0;
      result_low <= '0;
      result_high <= '0;
    end else begin
      probe_low <= low_chain[LANES];
      probe_high <= high_chain[LANES];
      result_valid <= complete_any;
      if (complete_any) begin
        result_strip <= complete_strip;
        result_low <= complete_low;
        result_high <= complete_high;
      end
    end
  end

  // Progress. After every epoch change the scan compares each LATE strip's
  // ready epoch with the new one, a strip a cycle, and an arriving footprint
  // is compared as it is written. The walker starts each epoch behind the
  // scan and never moves past it, so any LATE strip it meets is up to date.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan <= '0;
    end else if (advance & (state == MARKER)) begin
      scan <= '0;
    end else if (scan != 7'(STRIPS)) begin
      scan <= scan + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      progress <= '0;
    end else begin
      // a LATE strip becomes READY by its upper bit, and READY stays so
      if ((scan != 7'(STRIPS)) && progress[scan][0] && (ready_epoch[scan] <= epoch)) begin
        progress[scan][1] <= 1'b1;
      end
      if (result_valid) begin
        progress[result_strip] <= (footprint_ready <= epoch) ? READY : LATE;
      end
      if (advance & cursor_write) begin
        progress[strip] <= cursor_last ? DONE : WAITING;
      end
    end
  end

  // cursor rows and ready epochs
  always_ff @(posedge clk) begin
    if (advance & cursor_write) begin
      cursor_row[strip] <= cursor_value;
    end
    if (result_valid) begin
      ready_epoch[result_strip] <= footprint_ready;
    end
  end

  behind_scan : assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    (state == VISIT) && !last_epoch |-> strip < scan);

endmodule
