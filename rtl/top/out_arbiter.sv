// Output arbiter: one segment buffer per partition link, and round-robin grants of
// complete segments onto pix_. A granted segment leaves as a header beat with the
// camera number and then eight pixels a beat, from registers that load whenever
// the output is empty or taken. The buffer is released as its last beat loads.
// The pixel word of each beat is picked by a one-hot register that follows the
// grant and the beat, and the beat count of the granted header is kept from the
// grant on, since a complete segment holds still until its release.
module out_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             detect_enable,

  input  logic [3:0]       rect_valid,
  output logic [3:0]       rect_ready,
  input  logic [3:0][15:0] rect_data,
  input  logic [3:0]       rect_last,
  input  logic [3:0]       rect_flush,

  output logic [3:0]       pair_valid,
  output logic [3:0][31:0] pair_pixels,
  output logic [3:0][8:0]  pair_column,
  output logic [3:0][8:0]  pair_row,
  output logic [3:0]       pair_frame_start,
  input  logic [3:0]       pair_take,

  output logic             pix_valid,
  input  logic             pix_ready,
  output logic [63:0]      pix_data,
  output logic             pix_header,
  output logic             pix_last
);

  logic [3:0] complete;
  logic [3:0][31:0] header;
  logic [3:0][511:0] pixels;
  logic [3:0] release_segment;

  for (genvar k = 0; k < 4; k++) begin : g_link
    out_segment_buffer u_buffer (
      .clk              (clk),
      .rst_n            (rst_n),
      .test_mode        (test_mode),
      .detect_enable    (detect_enable),
      .rect_valid       (rect_valid[k]),
      .rect_ready       (rect_ready[k]),
      .rect_data        (rect_data[k]),
      .rect_last        (rect_last[k]),
      .rect_flush       (rect_flush[k]),
      .pair_valid       (pair_valid[k]),
      .pair_pixels      (pair_pixels[k]),
      .pair_column      (pair_column[k]),
      .pair_row         (pair_row[k]),
      .pair_frame_start (pair_frame_start[k]),
      .pair_take        (pair_take[k]),
      .complete         (complete[k]),
      .header           (header[k]),
      .pixels           (pixels[k]),
      .release_segment  (release_segment[k])
    );
  end

  // Grant
  logic active;
  logic [1:0] granted;
  logic [3:0] beat;
  logic [1:0] next;
  logic found;

  always_comb begin
    next = granted;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!found && complete[2'(granted + 2'(step))]) begin
        next = 2'(granted + 2'(step));
        found = 1'b1;
      end
    end
  end

  // Beat data
  logic load;
  logic [31:0] segment_header;
  logic [3:0] beats;
  logic [2:0] tail;
  logic final_beat;
  logic [63:0] beat_pixels;
  logic [6:0] next_length;

  // word k * 8 + w holds pixel word w of link k, one-hot at granted * 8 + beat - 1
  logic [3:0][7:0] word_select;

  assign load = !pix_valid || pix_ready;
  assign segment_header = header[granted];
  assign next_length = header[next][10:4];
  assign final_beat = beat == beats;

  // bytes past the segment's end are zero
  always_comb begin
    beat_pixels = '0;
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < 8; w++) begin
        beat_pixels = beat_pixels | (word_select[k][w] ? pixels[k][64 * w +: 64] : 64'd0);
      end
    end
    for (int j = 0; j < 8; j++) begin
      if (final_beat && tail != 3'd0 && 3'(j) >= tail) begin
        beat_pixels[8 * j +: 8] = 8'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      granted <= 2'd3;
      beat <= '0;
      word_select <= 32'h8000_0000;
      beats <= '0;
      tail <= '0;
      pix_valid <= 1'b0;
      pix_data <= '0;
      pix_header <= 1'b0;
      pix_last <= 1'b0;
    end else begin
      if (!active && found) begin
        active <= 1'b1;
        granted <= next;
        beat <= '0;
        word_select <= '0;
        word_select[next][7] <= 1'b1;
        beats <= 4'((next_length + 7'd7) >> 3);
        tail <= next_length[2:0];
      end

      if (load) begin
        pix_valid <= active;
        if (active && beat == 4'd0) begin
          pix_data <= {30'd0, granted, segment_header};
          pix_header <= 1'b1;
          pix_last <= 1'b0;
        end else if (active) begin
          pix_data <= beat_pixels;
          pix_header <= 1'b0;
          pix_last <= final_beat;
        end
        if (active) begin
          beat <= beat + 4'd1;
          word_select <= '0;
          word_select[granted][3'(beat)] <= 1'b1;
        end
        if (active && final_beat) begin
          active <= 1'b0;
        end
      end
    end
  end

  assign release_segment = (active && load && final_beat) ? 4'(1 << granted) : 4'd0;

endmodule
