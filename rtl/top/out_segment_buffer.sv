// One partition's side of the output arbiter. The link lands in a two-entry queue
// at the top band, with ready driven from a register, and the queue feeds a buffer
// of one segment: two header beats and up to 32 pixel beats. Front-face pixel beats
// leave the queue in pairs, only when the corner detector takes them, while the
// detector is enabled. A flush drops the queue and a segment not yet complete.
module out_segment_buffer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          detect_enable,

  input  logic          rect_valid,
  output logic          rect_ready,
  input  logic [15:0]   rect_data,
  input  logic          rect_last,
  input  logic          rect_flush,

  output logic          pair_valid,
  output logic [31:0]   pair_pixels,
  output logic [8:0]    pair_column,
  output logic [8:0]    pair_row,
  output logic          pair_frame_start,
  input  logic          pair_take,

  output logic          complete,
  output logic [31:0]   header,
  output logic [511:0]  pixels,
  input  logic          release_segment
);

  // Link queue, entry 0 at the head
  logic [1:0][15:0] entry_data;
  logic [1:0] entry_last;
  logic [1:0] count;
  logic flush;
  logic push;
  logic pop_single;
  logic [1:0] popped;
  logic [1:0] remaining;
  logic [1:0] next_count;

  // Segment state
  logic [5:0] beat;
  logic [4:0] slot;
  logic head_pixel;
  logic detecting;
  logic pair_start;
  logic writable;
  logic [8:0] column;
  logic closing;

  assign push = rect_valid && rect_ready;

  assign writable = !complete && !flush && count != 2'd0;
  assign head_pixel = beat >= 6'd2;
  assign slot = 5'(beat - 6'd2);
  assign detecting = detect_enable && header[31:29] == 3'd0;
  assign column = header[19:11] + {3'd0, slot, 1'b0};
  assign pair_start = !column[1] && !entry_last[0];

  assign pair_valid = writable && head_pixel && detecting && pair_start && count == 2'd2;
  assign pop_single = writable && !(head_pixel && detecting && pair_start);
  assign popped = pair_take ? 2'd2 : {1'b0, pop_single};
  assign remaining = count - popped;
  assign next_count = remaining + {1'b0, push};
  assign closing = pair_take ? entry_last[1] : pop_single && entry_last[0];

  assign pair_pixels = {entry_data[1], entry_data[0]};
  assign pair_column = column;
  assign pair_row = header[28:20];
  assign pair_frame_start = header[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      rect_ready <= 1'b0;
      flush <= 1'b0;
      beat <= '0;
      complete <= 1'b0;
    end else begin
      flush <= rect_flush;

      // Room for one more beat whatever the next pop
      if (flush) begin
        count <= '0;
        rect_ready <= 1'b1;
      end else begin
        count <= next_count;
        rect_ready <= next_count != 2'd2;
      end

      if (flush && !complete) begin
        beat <= '0;
      end else if (closing) begin
        beat <= '0;
      end else begin
        beat <= beat + {4'd0, popped};
      end

      if (closing) begin
        complete <= 1'b1;
      end else if (release_segment) begin
        complete <= 1'b0;
      end
    end
  end

  // Queue entries
  always_ff @(posedge clk) begin
    if (popped == 2'd1) begin
      entry_data[0] <= entry_data[1];
      entry_last[0] <= entry_last[1];
    end
    if (push) begin
      entry_data[remaining[0]] <= rect_data;
      entry_last[remaining[0]] <= rect_last;
    end
  end

  // Header and pixel slots
  always_ff @(posedge clk) begin
    if (pop_single && beat == 6'd0) begin
      header[15:0] <= entry_data[0];
    end
    if (pop_single && beat == 6'd1) begin
      header[31:16] <= entry_data[0];
    end
    for (int i = 0; i < 32; i++) begin
      if (pop_single && head_pixel && slot == 5'(i)) begin
        pixels[16 * i +: 16] <= entry_data[0];
      end
      if (pair_take && slot == 5'(i & 30)) begin
        pixels[16 * i +: 16] <= entry_data[i & 1];
      end
    end
  end

  // the detector takes only a pair that is offered
  assert property (@(posedge clk) disable iff (test_mode) pair_take |-> pair_valid);

endmodule
