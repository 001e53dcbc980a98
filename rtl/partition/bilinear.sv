// Bilinear filter behind the line cache. Every bank's read word is captured
// in a register at the bank pins with nothing in front of it. The next stage
// picks the 2x2 bytes of each pixel and interpolates horizontally, the one
// after interpolates vertically, rounds and pads, and pairs the pixels for
// the output. A pixel whose partner was held by a bank conflict waits in the
// output register until the partner arrives.
module bilinear #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   filter_header,
  input  logic [31:0]            filter_data,
  input  logic [LANES-1:0]       filter_pixel,
  input  logic                   filter_pair_end,
  input  logic [LANES-1:0]       filter_pad,
  input  logic [LANES-1:0][9:0]  filter_tap,
  input  logic [LANES-1:0][11:0] filter_fraction,
  input  logic [3:0][63:0]       read_data,
  input  logic [7:0]             padding,
  output logic                   out_valid,
  output logic                   out_header,
  output logic [31:0]            out_data,
  output logic [7:0]             out_pixel0,
  output logic [7:0]             out_pixel1,
  output logic [1:0]             out_count,
  output logic                   busy
);

  // read capture, with the byte and bank choices decoded beside it
  logic [3:0][63:0]       word;
  logic                   capture_header;
  logic [31:0]            capture_data;
  logic [LANES-1:0]       capture_pixel;
  logic                   capture_pair_end;
  logic [LANES-1:0]       capture_pad;
  logic [LANES-1:0][11:0] capture_fraction;
  logic [LANES-1:0][7:0]  capture_left_byte;
  logic [LANES-1:0][7:0]  capture_right_byte;
  logic [LANES-1:0][3:0]  capture_top_left;
  logic [LANES-1:0][3:0]  capture_top_right;
  logic [LANES-1:0][3:0]  capture_bottom_left;
  logic [LANES-1:0][3:0]  capture_bottom_right;

  always_ff @(posedge clk) begin
    word <= read_data;
    capture_data <= filter_data;
    capture_pair_end <= filter_pair_end;
    capture_pad <= filter_pad;
    capture_fraction <= filter_fraction;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_capture
    logic       top_line;
    logic       bottom_line;
    logic [3:0] left;
    logic [3:0] right;

    assign {top_line, bottom_line, left, right} = filter_tap[k];

    // bank {line parity, word parity}, byte by column
    always_ff @(posedge clk) begin
      capture_left_byte[k] <= 8'(1) << left[2:0];
      capture_right_byte[k] <= 8'(1) << right[2:0];
      capture_top_left[k] <= 4'(1) << {top_line, left[3]};
      capture_top_right[k] <= 4'(1) << {top_line, right[3]};
      capture_bottom_left[k] <= 4'(1) << {bottom_line, left[3]};
      capture_bottom_right[k] <= 4'(1) << {bottom_line, right[3]};
    end
  end

  // select and horizontal interpolation
  logic                   across_header;
  logic [31:0]            across_data;
  logic [LANES-1:0]       across_pixel;
  logic                   across_pair_end;
  logic [LANES-1:0]       across_pad;
  logic [LANES-1:0][13:0] across_top;
  logic [LANES-1:0][13:0] across_bottom;
  logic [LANES-1:0][5:0]  across_fy;

  function automatic logic [7:0] pick_byte(input logic [63:0] value, input logic [7:0] choice);
    pick_byte = '0;
    for (int j = 0; j < 8; j++) begin
      pick_byte = pick_byte | (value[8*j +: 8] & {8{choice[j]}});
    end
  endfunction

  function automatic logic [7:0] pick_bank(input logic [3:0][7:0] value, input logic [3:0] choice);
    pick_bank = '0;
    for (int b = 0; b < 4; b++) begin
      pick_bank = pick_bank | (value[b] & {8{choice[b]}});
    end
  endfunction

  for (genvar k = 0; k < LANES; k++) begin : g_across
    logic [3:0][7:0] left_bytes;
    logic [3:0][7:0] right_bytes;
    logic [5:0]      fx;
    logic [6:0]      left_weight;
    logic [7:0]      top_left;
    logic [7:0]      top_right;
    logic [7:0]      bottom_left;
    logic [7:0]      bottom_right;

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign left_bytes[b] = pick_byte(word[b], capture_left_byte[k]);
      assign right_bytes[b] = pick_byte(word[b], capture_right_byte[k]);
    end

    assign top_left = pick_bank(left_bytes, capture_top_left[k]);
    assign top_right = pick_bank(right_bytes, capture_top_right[k]);
    assign bottom_left = pick_bank(left_bytes, capture_bottom_left[k]);
    assign bottom_right = pick_bank(right_bytes, capture_bottom_right[k]);
    assign fx = capture_fraction[k][5:0];
    assign left_weight = 7'd64 - {1'b0, fx};

    always_ff @(posedge clk) begin
      across_top[k] <= 14'({6'd0, top_left} * {7'd0, left_weight}) + 14'({6'd0, top_right} * {8'd0, fx});
      across_bottom[k] <= 14'({6'd0, bottom_left} * {7'd0, left_weight}) + 14'({6'd0, bottom_right} * {8'd0, fx});
      across_fy[k] <= capture_fraction[k][11:6];
    end
  end

  always_ff @(posedge clk) begin
    across_data <= capture_data;
    across_pair_end <= capture_pair_end;
    across_pad <= capture_pad;
  end

  // vertical interpolation, rounding and padding
  logic [LANES-1:0][7:0] result;

  for (genvar k = 0; k < LANES; k++) begin : g_down
    logic [6:0]  top_weight;
    logic [19:0] weighted_top;
    logic [19:0] weighted_bottom;

    assign top_weight = 7'd64 - {1'b0, across_fy[k]};
    assign weighted_top = {6'd0, across_top[k]} * {13'd0, top_weight};
    assign weighted_bottom = {6'd0, across_bottom[k]} * {14'd0, across_fy[k]};
    assign result[k] = across_pad[k] ? padding : 8'((weighted_top + weighted_bottom + 20'd2048) >> 12);
  end

  // pairing: the first pixel of a pair waits here for its partner
  logic       pending;
  logic       any_pixel;
  logic       both;
  logic [7:0] first;

  assign any_pixel = across_pixel != '0;
  assign both = across_pixel == '1 && LANES == 2;
  assign first = across_pixel[0] ? result[0] : result[LANES-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_header <= 1'b0;
      capture_pixel <= '0;
      across_header <= 1'b0;
      across_pixel <= '0;
      pending <= 1'b0;
      out_valid <= 1'b0;
      out_header <= 1'b0;
      out_count <= 2'd0;
    end else begin
      capture_header <= filter_header;
      capture_pixel <= filter_pixel;
      across_header <= capture_header;
      across_pixel <= capture_pixel;
      out_valid <= across_header || (any_pixel && (pending || both || across_pair_end));
      out_header <= across_header;
      if (any_pixel) begin
        pending <= !pending && !both && !across_pair_end;
        out_count <= (pending || both) ? 2'd2 : 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    out_data <= across_data;
    if (any_pixel && !pending) begin
      out_pixel0 <= result[0];
    end
    out_pixel1 <= pending ? first : result[LANES-1];
  end

  assign busy = capture_header || across_header || pending || (capture_pixel != '0) || (across_pixel != '0);

endmodule
